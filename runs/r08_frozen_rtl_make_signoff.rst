r08: frozen RTL routed, `make signoff` from a clean checkout
============================================================

The frozen RTL (commit d8c885f) was taken from a clean clone of commit
eefe24a to GDS by one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``,
with ``build/`` linked to an empty folder: synthesis, floorplan, placement,
the designed clock tree, global route, detailed route, the ECO stage on the
routed database, fill, the final report and GDS, then the whole
``signoff run`` (written to ``runs/signoff.csv`` by ``--record``) and the own
checks on the final layout.

Flow changes since r07, each from a figure of run r06's whole sign-off run:

- every scan and test port gets a buffer of its own after stitching, since
  the chains were joined to the ports after the flow had buffered them
  (``electrical``: scan_in[4], scan_in[5], scan_in[8], scan_out[0] and
  scan_out[1] met logic directly);
- the clock gates that drive their registers directly are ICGx8DC, not
  ICGx3 (``clocks``: 4,594 of the 4,637 clock pins over 60 ps at TT were on
  such gates, 25 registers each, up to 93 ps); on r07's placement, the
  estimate fell from 698 pins over to none on these gates;
- the tree stage repairs slew and capacitance with a margin (20% and 10%)
  and caps data wires at 40 um, and the ECO stage repairs again at 40 um: the
  test-enable net that read 0.387 ns at SS had its buffer 50 um from its far
  loads, its 99 ps output slew became 371 ps at the last clock gate in the
  extracted layout, and the global-route estimate showed no miss on it;
- the ECO stage runs the detailed route again, after destroying the net's
  wires, when the router stops on a pin without an access point (DRT-1231).

ECO trial on r06's routed database
----------------------------------

Before this run the ECO script was tried on r06's routed and filled
database (trial RTL), with the flow of f77189f on 6 threads:

::

   worst slack max -70.55     (global-route parasitics, both corners)
   worst slack min -119.73
   [INFO RSZ-0094] Found 287 endpoints with setup violations.
   [INFO RSZ-0051] Resized 323 instances: 203 up, 0 up match, 0 down, 120 VT
   [INFO FLW-0952] 2445 hold endpoints fail, 2398 mended with buffer chains
   [INFO FLW-0951] 3082 cells added or resized
   [ERROR DRT-1231] Pin gen_slice\[2\].u_slice.gen_substream\[3\].u_packer.write_data\[61\]_reg/SE does not have access point
   [WARNING FLW-0953] ECO detailed route round 1 stopped on 1 pins without access point, 1 nets freed

The first try, without the second round, stopped on the same DRT-1231. With
it, the second round passed pin access and reached 40% of its first
iteration (2,523 violations open, 34 GB) before it was stopped, to free the
memory for this run's detailed route. Its end result was not seen.

Stages
------

Times are the flow's own elapsed times on 8 threads. Timing at the tree and
global-route stages is the flow's, on estimated parasitics at SS (setup) and
over both corners (hold).

::

   floorplan: 17757 flops, cell area 13891.6 um2 with scan flops, macro area 3651.6 um2
   floorplan: core 148.176 x 223.560 um, die 150.336 x 225.720 um
   floorplan: utilization 52.96%, width to height 0.6660
   scan_stitch: 10 chains, 14210 steps between gated branches, 0 test enables connected
   scan_stitch: 21 scan and test ports buffered
   [INFO FLW-0936] 441 clock nets get a tree, 75 gates drive their registers directly
   [INFO FLW-0938] 347 leaf nets padded, 441 delay buffers. core_clk arrivals
                   388.9 / 396.7 / 425.4 / 471.5 / 488.6 ps (min, 1%, median, 99%, max)
   [INFO RSZ-0038] Inserted 2255 buffers in 1929 nets.
   [INFO RSZ-0032] Inserted 16829 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -110.72
   worst slack min -57.84
   Total          4467458       1100522           24.63%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 830291 um
   Total wire length = 630668 um.
   Total number of vias = 1182338.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2 min
     - 96,937 cells (as r07)
   * - floorplan, placement
     - 9 min
     - 52.96% utilization at the floorplan; the scan and test ports buffered
   * - clock tree and its repair
     - 15 min
     - insertion 389 to 489 ps at SS (estimate); 2,255 buffers for slew and
       wires over 40 um; 16,829 hold buffers; setup -110.7 ps, hold
       -57.8 ps left
   * - global route
     - 14 min
     - no overflow, 24.63% of resources, 830,291 um
   * - detailed route
     - 2 h 55 min, 36.5 GB
     - 0 violations, 630,668 um, 1,182,338 vias; 61% utilization
       (20,344 um2)

The ECO stage then read the routed and filled database:

::

   worst slack max -128.97     (global-route parasitics, both corners)
   worst slack min -60.08
   tns max -8699.13
   [INFO RSZ-0037] Found 505 long wires.
   [INFO RSZ-0038] Inserted 511 buffers in 505 nets.
   [INFO RSZ-0094] Found 143 endpoints with setup violations.
   [INFO RSZ-0051] Resized 404 instances: 255 up, 0 up match, 0 down, 149 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0952] 2281 hold endpoints fail, 2281 mended with buffer chains
   [INFO FLW-0951] 3464 cells added or resized
   [INFO DRT-0199]   Number of violations = 13159.     (end of the first iteration, 41 min)

   [INFO DRT-0199]   Number of violations = 3615.      (end of the second iteration)
   [ERROR DRT-1231] Pin gen_slice\[0\].u_slice.gen_substream\[0\].u_packer.write_data\[13\]_reg/SE does not have access point
   [WARNING FLW-0953] ECO detailed route round 1 stopped on 1 pins without access point, 1 nets freed

The ECO's detailed route was a second full pass over the die: its first
iteration took 41 minutes, as long as that of the detailed route itself,
since the 3,464 changed cells and 511 wire buffers lie all over the block.
In its third iteration, 1 h 29 min in, it stopped on a pin without an access
point, again the test enable of a packer's write-data flop, as in the trial
on r06. The second round freed that net and started the route again from
the database, which would have taken another one and a half hours or more;
it was stopped 5 h 33 min into the run, since the final stage and the
sign-off run could not have followed it in the time left. So
``make signoff`` did not finish: its ECO stage failed to complete.

What this shows, for the next run:

- an ECO that touches cells over the whole die costs a full detailed route,
  and the second round on DRT-1231 a second one. Hold should be mended
  before the detailed route (at the tree and at global route), so that the
  ECO edits only tens of cells, and the pins that lost their access should
  be found before the route starts rather than from a failed route;
- the 40 um wire cap, with the estimate's optimism on long routed wires,
  also added 511 buffers at this stage, after the 2,255 of the tree stage.

Final layout before the ECO
---------------------------

So that the frozen RTL's layout gets its figures, the routed and filled
database before the ECO (``5_3_fillcell.odb``) was taken through the
flow's own final stage and GDS by ORFS's ``do-5_route do-5_route.sdc
do-finish do-gds``, outside ``make``, and the whole sign-off run and the own
checks were run on it from the clone's root.

Own checks on that final layout (``make check-clocks``, ``idle-power``,
``scan-shift``, ``reset-x`` and ``check-slvt``, with the final SPEF):

::

   clocks slow func: core_clk insertion       min 345.1 mean 392.4 max 457.7 ps over 17491 register clock pins, limit 350 ps  FAIL
   clocks slow func: core_clk skew            112.6 ps global, max minus min late arrival over all 17491 register clock pins, limit 80 ps  FAIL
   clocks slow func: register file clocks     min 344.4 max 399.1 ps, spread 54.7 ps over 30 pins of 15 macros, insertion limit 350 ps  FAIL
   clocks slow func: lane_clk insertion       min 176.8 mean 206.1 max 226.0 ps over 100 register clock pins, limit 350 ps  PASS
   clocks slow func: lane 0 window            min -22.7 max +26.2 ps over 17 outputs, common path credit 31.8 to 31.8 ps, limit +/-40 ps  PASS
   clocks slow func: lane 1 window            min -15.4 max +38.3 ps over 17 outputs, common path credit 25.8 to 30.3 ps, limit +/-40 ps  PASS
   clocks slow func: lane 2 window            min -20.6 max +17.5 ps over 17 outputs, common path credit 22.7 to 27.3 ps, limit +/-40 ps  PASS
   clocks slow func: lane 3 window            min -18.6 max +21.8 ps over 17 outputs, common path credit 22.7 to 28.0 ps, limit +/-40 ps  PASS
   clocks slow func: forwarded clock spread   41.0 ps, late arrivals 324.0 303.6 283.0 287.8 ps at phy_lane0_clk to phy_lane3_clk, limit 150 ps  PASS
   clocks fast func: core_clk insertion       min 208.7 mean 245.8 max 287.0 ps over 17491 register clock pins, limit 350 ps  PASS
   clocks fast func: core_clk skew            78.4 ps global, max minus min late arrival over all 17491 register clock pins, limit 80 ps  PASS
   clocks fast func: lane 1 window            min -6.3 max +30.4 ps over 17 outputs, common path credit 15.2 to 18.0 ps, limit +/-40 ps  PASS
   clocks fast func: forwarded clock spread   34.0 ps, late arrivals 203.2 185.2 169.2 174.6 ps at phy_lane0_clk to phy_lane3_clk, limit 150 ps  PASS
   workload       5.6281     2.3758     0.2723     8.2762       100.0%
   idle           0.6523     0.2140     0.3152     1.1815       100.0%
   idle to workload ratio 14.28% (limit 15%)
   SCAN-SHIFT PASS      (ten chains, 17,757 flops)
   RESET-X PASS
   slvt check: 7556 of 117915 cells SLVT, 6.41%, limit 28%

Against r06, the routed lane windows now pass in all four lanes at both
corners (the buffered delay of 5789b5b; lane 1's outlier output of r07 ended
at +38.3 ps, 1.7 ps inside), and the idle ratio passes routed and extracted
(14.28%, 0.72 points of margin). ``core_clk`` insertion and skew still miss
at SS for the reason in r06 (two gate levels in series), and pass at FF.

Whole sign-off run on that layout
---------------------------------

``signoff run signoff/whanganui_ssm.toml --out build/signoff/full --record``
from the clone's root, 25 minutes, which wrote ``runs/signoff.csv``:

::

   OPEN  electrical   11 of 13 items passed, 489 s
           fail slew/func/FF: 15 pins over; worst _109439_/A2 0.3335 ns (at most 0.32), _109479_/A2 0.3334 ns (at most 0.32)
   OPEN  slack        32 of 39 items passed, 499 s
           fail setup/func/SS: -0.030484 ns (at least 0), gen_slice[0].u_slice.gen_substream[1].u_balance_fifo.read_entry[1]_reg/QN to _173423_/ENA; 1 of 37212 endpoints miss, by 0.03048 ns in all
           fail hold/func/SS: -0.048243 ns (at least 0), u_config.irq_write_value[1]_reg/QN to u_config.apb_irq_enable[3]_reg/SI; 498 of 37191 endpoints miss, by 4.632 ns in all
           fail hold/func/FF: -0.055127 ns (at least 0), gen_slice[2].u_slice.gen_substream[3].u_balance_fifo.slot_entry[5]_reg/QN to gen_slice[2].u_slice.gen_substream[3].u_packer.write_entry[4]_reg/SI; 2038 of 37191 endpoints miss, by 17.88 ns in all
   PASS  ir           2 of 2 items passed, 1026 s
   PASS  routing      6 of 6 items passed, 1193 s
   FAIL  rtl          7 of 8 items passed, 1370 s
           fail pending/*: nothing fails under the pending row whanganui_ssm:rtl: remove the row
   OPEN  clocks       20 of 22 items passed, 1521 s
           fail slew/func/TT: 104.14 ps (at most 60), gen_slice[0].u_slice.u_chunk_writer.fill[1]_reg/CLK; 109 of 17763 pins over
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row whanganui_ssm:record: remove the row
   SIGNOFF FAIL whanganui_ssm (not signed off): 24 passed; failed: rtl, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict is FAIL only because rtl and record now pass their own items
while the pending list still held rows for them; both rows are removed. With
them gone, what fails is on the pending list: slack, clocks and electrical.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (trial netlist, routed)
     - r08 (frozen RTL, routed, before the ECO)
   * - setup at SS / TT / FF
     - -56.3 / +51.7 / +40.2 ps
     - -30.5 / +5.9 / +8.6 ps
   * - hold at SS / TT / FF
     - -109.1 / -91.4 / -82.0 ps
     - -48.2 / -52.7 / -55.1 ps (2,038 endpoints at FF)
   * - clock pin slew at TT
     - 101.6 ps, 4,631 pins over 60 ps
     - 104.1 ps, 109 pins over
   * - electrical
     - 58 to 63 test-enable pins at 0.387 ns; five scan ports unbuffered
     - 15 pins at 0.3335 ns at FF only; every port buffered
   * - cells, utilization
     - 113,985, 59.8%
     - 117,915, 61.4%
   * - wire, vias
     - 613,320 um, 1,133,814
     - 630,668 um, 1,182,338
   * - power (workload, TT), IR drop
     - 58.2 mW, 1.02%
     - 51.7 mW (44.3 in the register files), 1.05% (7.4 mV)
   * - DRC, LVS
     - 0, pass
     - 0, pass

The port buffers and the larger direct clock gates removed the misses they
were made for: 109 clock pins remain over the slew limit, against 4,631
(their drivers were not read in this run), and the test-enable slews are
gone. The worst setup path
ends on a clock gate's enable, where the gate's own setup time comes on top;
hold is now mostly the ECO's work that did not finish.
