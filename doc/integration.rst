Integration notes
=================

Whanganui-SSM is delivered as one hard block, ``whanganui_ssm``, with its GDS,
LEF, Liberty views at the slow and fast corners, the scan-inserted netlist,
SPEF, and the constraints of both modes. The SoC holds two copies, one for the
main panel and one for the cover panel. The copies share nothing.

Placement in the SoC
--------------------

The block is a rectangle 2:3 wide to tall. The encoders abut its west edge,
the APB fabric and the display timing controller reach its north edge, and the
D-PHY abuts its east edge, 60 um away. The east-edge pin order is the flow's
committed order file, lane 0 at the north. Signals use M1 to M7. M8 and M9
carry the supplies, and the SoC feeds the block at its M9 pins.

Power feed
----------

The block's supply pins are its M9 straps (a VDD and a VSS strap, each 1.6 um
wide, every 21.6 um), and the SoC's top grid lands on every one of them
along its length. The static IR-drop figure of the block is therefore taken
with each M9 strap as a feed point, which is signoff's default for a block
with pins on its top supply layer, and covers the drop from M9 down to the
cell rails. The SoC's own drop, from its bumps to these straps, is added at
the top level and must fit the share of the supply that the SoC leaves to it
beside the block's 3%.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - source
     - notes
   * - ``core_clk``
     - display PLL, 850 MHz
     - west edge middle; insertion at most 350 ps
   * - ``lane_clk``
     - D-PHY word clock, 187.5 MHz
     - east edge; insertion at most 350 ps from the pin
   * - ``apb_clk``
     - peripheral fabric, 100 MHz
     - north edge
   * - ``phy_lane<n>_clk``
     - generated in the block
     - one per lane, edge-aligned with its data within 40 ps

The three input clocks are asynchronous to each other. Each reset is
asynchronous, active low, and must last at least its stated minimum with its
clock running (64 ``core_clk``, 8 ``lane_clk`` and 8 ``apb_clk`` cycles). The
resets can be applied in any order and alone.

Software sequence
-----------------

1. Write ``FORMAT``, ``PIC_SIZE``, ``SLICE_SIZE`` and ``BPP``, and read
   ``DERIVED`` to check the chunk size and groups per line.
2. Write 1 to ``CTRL.commit``. A rejected commit returns PSLVERR.
3. Enable the wanted interrupts in ``IRQ_ENABLE``.
4. The display timing controller sends ``disp_frame_start``, at which the
   commit is taken (``commit_done``), and then one ``disp_line_start`` per
   active line. The encoders may send a frame's first group after its frame
   start.
5. To change the geometry, write the registers and commit again. The change
   takes effect at the first frame start after the current frame has sent all
   its packets.

After a core reset the block is unconfigured, and software must commit again.

Test
----

In functional use ``scan_en`` and ``test_mode`` are tied to 0 by the SoC's
test controller. The block has ten scan chains (eight on ``core_clk``, one on
``lane_clk`` and one on ``apb_clk``), which shift at 100 MHz with every clock
port driven by the scan clock.
