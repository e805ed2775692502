r21: the release run
====================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
6cb450c, with build/ an empty folder, started 2026-12-26 18:04:48 UTC and
ended 20:58:40 UTC: 2 h 53 min 52 s, uninterrupted, on 8 threads. Its log
ends with the last own check passing and holds no make error line (the
exit status itself was not captured, as the run was started in the
background without it; make reports a failing recipe with such a line). Its flow is that of r20 (the lane scan branches buffered at the
tree stage since 13707a7, the supply tie of the ECO stage since eeba24e);
the commits after eeba24e changed records, documents and
``signoff/pending`` only. This run made every figure of the README's
targets table that comes from the layout, and the release views.

Stage times, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - time
   * - synthesis
     - 18:06:12
     - 1 min 24 s
   * - floorplan
     - 18:07:03
     - 51 s
   * - placement
     - 18:12:58
     - 5 min 55 s
   * - clock tree
     - 18:19:57
     - 6 min 59 s
   * - global route
     - 18:34:44
     - 14 min 47 s
   * - detailed route with its repair rounds, fill
     - 20:21:46
     - 1 h 47 min 2 s
   * - ECO stage
     - 20:24:43
     - 2 min 57 s
   * - final (fill, report, GDS merge)
     - 20:28:43
     - 4 min 0 s
   * - ``signoff run``
     - 20:46:13
     - 17 min 30 s
   * - own checks (clocks at SS and FF, idle power, scan chains, scan
       shift, reset-x, SLVT share)
     - 20:58:40
     - 12 min 27 s

Tree stage and global route (the same counts as in r20):

::

   [INFO FLW-0938] 445 leaf nets padded, 548 delay buffers. core_clk arrivals 289.7 / 294.3 / 323.5 / 355.8 / 364.7 ps (min, 1%, median, 99%, max)
   [INFO FLW-0971] 68 lane output flops, 68 scan branches buffered beside their flop
   [INFO RSZ-0032] Inserted 7722 hold buffers.
   [INFO FLW-0940] global route, pass 1: 950 hold endpoints under the margin, 920 mended with buffer chains
   [INFO FLW-0940] global route, pass 2: 62 hold endpoints under the margin, 32 mended with buffer chains
   [INFO FLW-0940] global route, pass 3: 31 hold endpoints under the margin, 1 mended with buffer chains
   [INFO FLW-0941] global route: 1087 cells added or resized

Route stage (detailed route 0 violations) and ECO stage:

::

   [INFO FLW-0959] worst setup slack 27.11 ps, worst hold slack -13.10 ps, 143 slew misses
   [INFO FLW-0952] 741 hold endpoints under 8 ps, 719 mended with buffer chains
   [INFO FLW-0958] route repair round 1: 730 cells changed, 1514 nets without wires, detailed route in the router's session
   [INFO FLW-0959] worst setup slack 27.08 ps, worst hold slack 0.26 ps, 0 slew misses
   [INFO FLW-0957] route repair round 2: no setup, hold or slew miss, nothing to change
   [INFO FLW-0962] 136 lane pin cells, 68 set to SLVT, all dont_touch
   [INFO FLW-0954] no setup, hold or slew miss on the extraction: nothing to repair
   [INFO FLW-0972] 136 open supply pins tied to their supply

The repair round rerouted 1,514 nets (1,522 in r20); the detailed router's
result is not bit-equal between the two runs, and the final figures differ
by about a picosecond in places (below).

Sign-off
--------

::

   SIGNOFF PASS whanganui_ssm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 checks: lock, placement, size, structure, grid, design, bench,
coverage, crossings, equiv, mutants, macros, lvs, electrical, parasitics,
corners, slack (39 of 39), power, gatesim (24 of 24), drc, ir, routing, rtl,
exceptions, constrained, clocks, sdc, goals. Figures: 109,838 cells,
638,612 um of wire, 1,154,779 vias, 0 router and 0 DRC violations, IR drop
0.95% (6.7 mV), 52.3 mW, utilization 58.9%. Worst slacks: register setup
+27.1 ps at SS (a balance FIFO read pointer to a gate copy's enable);
register hold +13.5 ps at SS (a size FIFO slot to the input stage's scan
input) and +0.26 ps at FF (a packer register to a balance FIFO); lane pins:
output setup +3.0 ps at SS (lane 1's hs_req), +11.9 ps at FF, output hold
+12.4 ps at SS and +20.7 ps at FF; ``shift`` hold +13.5 ps at SS and +0.26
ps at FF. ``runs/signoff.csv`` was written again by this run's
``--record`` and is byte-equal to r20's.

Own checks
----------

::

   clocks slow func: core_clk insertion       min 261.5 mean 293.4 max 335.2 ps over 17491 register clock pins, limit 350 ps  PASS
   clocks slow func: core_clk skew            73.7 ps global, max minus min late arrival over all 17491 register clock pins, limit 80 ps  PASS
   clocks slow func: register file clocks     min 279.7 max 322.3 ps, spread 42.6 ps over 30 pins of 15 macros, insertion limit 350 ps  PASS
   clocks slow func: lane_clk insertion       min 159.6 mean 175.4 max 187.9 ps over 100 register clock pins, limit 350 ps  PASS
   clocks slow func: lane 1 window            min -9.8 max +36.0 ps over 17 outputs, common path credit 21.7 to 26.1 ps, limit +/-40 ps  PASS
   clocks slow func: lane 3 window            min -17.6 max +22.5 ps over 17 outputs, common path credit 19.5 to 24.8 ps, limit +/-40 ps  PASS
   clocks slow func: forwarded clock spread   29.5 ps, late arrivals 279.8 264.4 250.4 258.7 ps at phy_lane0_clk to phy_lane3_clk, limit 150 ps  PASS
   clocks fast func: core_clk insertion       min 164.8 mean 192.0 max 232.5 ps over 17491 register clock pins, limit 350 ps  PASS
   clocks fast func: core_clk skew            67.7 ps global, max minus min late arrival over all 17491 register clock pins, limit 80 ps  PASS
   clocks fast func: register file clocks     min 177.3 max 215.1 ps, spread 37.8 ps over 30 pins of 15 macros, insertion limit 350 ps  PASS
   clocks fast func: lane_clk insertion       min 98.5 mean 112.0 max 124.8 ps over 100 register clock pins, limit 350 ps  PASS
   clocks fast func: lane 1 window            min -3.5 max +27.1 ps over 17 outputs, common path credit 12.5 to 15.2 ps, limit +/-40 ps  PASS
   clocks fast func: forwarded clock spread   25.9 ps, late arrivals 174.4 159.5 148.5 156.0 ps at phy_lane0_clk to phy_lane3_clk, limit 150 ps  PASS
   idle to workload ratio 14.61% (limit 15%)
   IDLE POWER PASS
   check_scan: passed, 17757 scan flops on 10 chains, as the chain file gives them
   SCAN-SHIFT PASS
   RESET-X PASS
   slvt check: 6198 of 109838 cells SLVT, 5.64%, limit 28%

Every lane window at both corners is in ``runs/release_lane_skew.rst``
(SS -17.6 to +36.0 ps, FF -9.3 to +27.1 ps, all passing; lane 1 keeps 4.0
ps at SS). Against r20: core_clk insertion 1.2 ps lower at SS (335.2 for
336.4 ps) and 1.1 ps lower at FF, skew equal at SS and 1.7 ps lower at FF
(67.7 for 69.4 ps), the register file pins 1.1 to 1.2 ps earlier, register
and ``shift`` hold at SS 1.0 ps lower (+13.5 for +14.5 ps), 1,154,779 vias
for 1,154,775. The lane windows, ``lane_clk``, the forwarded clocks, the
idle ratio, the cell and SLVT counts, the IR drop, and sign-off's register
setup (within 0.01 ps), lane pin and FF hold slacks are equal to r20's at
the resolution reported.

After the run
-------------

In the same clone and build: ``make check-outline`` (OUTLINE PASS, the die
equals the outline fixed at RTL freeze), ``make release-excerpts
RELEASE_RUN="r21, ..."`` (``runs/release_lane_skew.rst``,
``runs/release_idle_power.rst``, ``runs/release_outline.rst``) and ``make
picture PICTURE_STAGE=6_final`` (``runs/6_final.png``, byte-equal to
r20's). ``runs/release_paths.rst``, sign-off's worst setup and hold paths
of ``func`` at SS and FF, was written later from the same build by
``flow/scripts/release_excerpts.py`` after it was extended to read sign-off's
timing reports; its three other files came out byte-equal. The clone was then pulled to ac81d79, which changed only the
hand-off constraint writer, its check and the views excerpt (no stage's
inputs), and ``make view-files VIEW_SOURCE="the final layout of r21
(6cb450c)"`` built the hand-off views and passed every view check:

::

   HANDOFF SDC PASS whanganui_ssm_func_slow.sdc
   HANDOFF SDC PASS whanganui_ssm_shift_slow.sdc
   HANDOFF SDC PASS whanganui_ssm_func_fast.sdc
   HANDOFF SDC PASS whanganui_ssm_shift_fast.sdc
   PIN ORDER PASS: 74 east-edge pins in the order of pin_order_east.txt
   VIEWS CONSISTENT: 694 signal pins with the same directions in whanganui_ssm.lef, whanganui_ssm_slow.lib, whanganui_ssm_fast.lib, whanganui_ssm.v, and 2 supply pins (VDD, VSS) in the LEF and the Liberty models

No register clock pin is without a rising clock edge in OpenSTA in any of
the four hand-off constraint files, and the hand-off ``shift`` constraints
read hold +13.451 ps at SS and +0.263 ps at FF in OpenSTA, the same figures
as sign-off's ``shift`` hold on this layout. ``make views-excerpt`` wrote
``runs/views_excerpt.rst``, and ``make pin-table`` with ``VIEW_DB`` set to
this run's final database rewrote the east-edge pin table of the
integration notes.

The views were then built once more in the same clone, pulled to 52d28c5,
whose ``make views`` also writes the hand-off scan chain file and checks it
against the chains traced on the final layout (``check_scan: passed, 17757
scan flops on 10 chains, as the chain file gives them``). Every other file's
size and every check figure in the excerpt came out as before, and ``runs/views_excerpt.rst`` is from
this second build.
