r11: ``make signoff`` from a clean clone, hold mended before the detailed route
================================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
e44f60c, with ``build`` a link to an empty folder. The clone was pulled to
d817793 during the tree stage; that commit changes only the ECO stage's
script (what it frees after DRT-1231), which no stage before the ECO reads,
and the ECO stage's stamp is taken when make reaches it. So every stage ran
from the files of d817793. The RTL is the frozen RTL (d8c885f).

Stage times (ORFS's own lines; log times are of this machine):

::

   synthesis                1:21      (16:48 to 16:50)
   floorplan, placement    about 8 min (to 16:58)
   clock tree              11:48      (to 17:09)
   global route            32:07      (to 17:41)
   detailed route        2:36:41      (to 20:18), peak 37.8 GB
   fill, extraction, ECO repairs       (20:18 to 20:35)
   ECO detailed route      stopped on DRT-1231 after 1 h 15 min (21:48),
                           round 2 stopped by hand at 22:04

The tree and global route stages gave the same figures as the trial r10 on
r08's placement, line for line: the placement of the frozen RTL repeats.

::

   (clock tree)
   [INFO FLW-0936] 471 clock nets get a tree, 45 gates drive their registers directly
   [INFO RSZ-0046] Found 15592 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16863 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0939] pass 1: 4585 hold endpoints under the margin after repair, 4577 mended with buffer chains
   [INFO FLW-0939] pass 2: 1289 hold endpoints under the margin after repair, 1281 mended with buffer chains
   [INFO FLW-0939] pass 3: 216 hold endpoints under the margin after repair, 208 mended with buffer chains

   (global route)
   Total          4467743       1122269           25.12%             0 /  0 /  0
   [INFO FLW-0940] global route, pass 1: 2576 hold endpoints under the margin, 2571 mended with buffer chains
   [INFO FLW-0940] global route, pass 2: 905 hold endpoints under the margin, 900 mended with buffer chains
   [INFO FLW-0940] global route, pass 3: 272 hold endpoints under the margin, 267 mended with buffer chains
   [INFO FLW-0941] global route: 4608 hold buffers added
   worst slack min 5.06
   worst slack max -118.87     (flow session, both corners, lane pins)

   (detailed route, from no wires)
   [INFO DRT-0199]   Number of violations = 34727.     (first iteration, 37 min)
   [INFO DRT-0199]   Number of violations = 3864.      (second, 57 min)
   [INFO DRT-0199]   Number of violations = 2678.      (third)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 652779 um.
   Total number of vias = 1253689.

The ECO stage, on the routed database's own extraction (both corners, the
lane pins left out as before):

::

   worst slack max -118.73     (before the lane pins are set aside)
   worst slack min -6.35
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
         0* ...  -20.048 ... _173423_/ENA
     final ...    1.865 ... _173410_/ENA
   [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
   [INFO FLW-0952] 5 hold endpoints fail, 5 mended with buffer chains
   [INFO FLW-0951] 16 cells added or resized

With hold mended before the detailed route, the ECO changed 16 cells,
against 2,526 in r09 and 3,464 in r08: 5 hold endpoints (worst -6.35 ps)
against 2,117. The clock gate enable that missed setup by 30.5 ps at SS in
r08's sign-off read -20.0 ps here and was repaired to +1.9 ps in the flow's
session.

The ECO stage's detailed route, on the existing wires, stopped as in r08
and r09, at the start of its third iteration, although only 16 cells had
changed:

::

   [INFO DRT-0199]   Number of violations = 3566.      (first iteration, 37 min)
   Metal Spacing     1582   1733      2                (M1, M2, M3 after the second)
   [INFO DRT-0199]   Number of violations = 3327.      (second iteration)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin gen_slice\[2\].u_slice.u_size_fifo.storage\[28\]\[19\]_reg/SE does not have access point
   [WARNING FLW-0953] ECO detailed route round 1 stopped on 1 pins without access point, 5 nets freed

The router read the routed database, which its own route had left with no
violation, as having thousands of metal spacing violations on M1 and M2
(no M1 wire is drawn), and each round of the route on existing wires costs
about 1 h 20 min on this die whatever the size of the edit. Round 2 was
stopped by hand at 22:04, since the final stage, sign-off and the own checks
could not have followed in this session. So ``make signoff`` again did not
run to its end. Following this run the ECO stage routes from no wires
(5d66c8f), as the routes of r06, r08 and r11 from no wires ended clean; that
costs a full detailed route, about 2 h 40 min.

Sign-off of the routed database before the ECO
----------------------------------------------

As for r08, the filled routed database before the ECO (``5_3_fillcell.odb``)
was copied to ``5_route.odb`` and taken through ORFS's ``do-finish do-gds``,
then the whole sign-off run (``signoff run signoff/whanganui_ssm.toml``),
``--record`` in a second run of its own, and the own checks, all in r11's
clone:

::

   FAIL  electrical   13 of 14 items passed     (only the stale pending row fails)
   OPEN  slack        32 of 39 items passed
   OPEN  clocks       17 of 22 items passed
   FAIL  record       15 of 18 items passed     (against r08's record: cell area, hold, wire length)
   SIGNOFF FAIL whanganui_ssm (not signed off): 25 passed; failed: electrical, record; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

   setup/func/SS   -0.020048 ns, read_entry[1]_reg/QN to _173423_/ENA; 5 of 37212 endpoints miss
   hold/func/SS    -0.003735 ns, to u_config.cfg_chunk_size[5]_reg/SI; 1 of 37191 endpoints miss
   hold/func/FF    -0.006352 ns, to gen_slice[2].u_slice.u_input_stage.busy_reg/SI; 6 of 37191 endpoints miss
   slew/func/TT    70.478 ps (at most 60), gen_slice[2].u_slice.u_input_stage.busy_reg/CLK; 1 of 17763 pins over
   port_skew/func/SS/core_clk  0.071798 ns (at most 0.0588), u_lane_fifo.gen_entry[6].entry_q[50]_reg/CLK; 3 of 527 port registers over
   slew at FF      0.3049 ns worst, 0 pins over 0.32 ns

Against r08's run of the same kind:

- setup at SS: -20.0 ps on 5 endpoints (the worst a clock gate's enable), against
  -30.5 ps on 1; +6.4 ps at TT and +9.0 ps at FF;
- hold: -3.7 ps at SS on 1 endpoint and -6.4 ps at FF on 6, against -48.2 ps
  on 498 and -55.1 ps on 2,038;
- clock pin slew: 70.5 ps at TT on 1 pin, against 104.1 ps on 109;
- electrical: no pin over the slew limit at FF, against 15; the pending row
  is stale and is removed;
- a new miss: the skew of ``core_clk`` over the lane FIFO's port registers,
  71.8 ps at SS against 58.8 ps, on 3 of 527 registers;
- 129,384 cells, 17,213 um2 of cells, 63.5% utilization, 652,779 um of wire
  and 1,253,689 vias, against 117,915 cells and 61.4%.

Own checks on the same final layout
-----------------------------------

``make check-clocks`` (one corner a session):

::

   clocks slow func: core_clk insertion       min 352.7 mean 404.5 max 522.7 ps over 17491 register clock pins, limit 350 ps  FAIL
   clocks slow func: core_clk skew            170.0 ps global, max minus min late arrival over all 17491 register clock pins, limit 80 ps  FAIL
   clocks slow func: register file clocks     min 345.3 max 412.9 ps, spread 67.6 ps over 30 pins of 15 macros, insertion limit 350 ps  FAIL
   clocks slow func: lane_clk insertion       min 179.0 mean 189.8 max 200.8 ps over 100 register clock pins, limit 350 ps  PASS
   clocks slow func: lane 0 window            min -29.2 max +24.0 ps over 17 outputs, common path credit 28.3 to 28.3 ps, limit +/-40 ps  PASS
   clocks slow func: lane 1 window            min -14.9 max +37.7 ps over 17 outputs, common path credit 22.4 to 26.8 ps, limit +/-40 ps  PASS
   clocks slow func: lane 2 window            min -21.8 max +19.1 ps over 17 outputs, common path credit 21.7 to 26.3 ps, limit +/-40 ps  PASS
   clocks slow func: lane 3 window            min -19.9 max +19.8 ps over 17 outputs, common path credit 21.7 to 26.9 ps, limit +/-40 ps  PASS
   clocks slow func: forwarded clock spread   29.5 ps, late arrivals 305.7 278.4 276.2 279.5 ps at phy_lane0_clk to phy_lane3_clk, limit 150 ps  PASS
   clocks fast func: core_clk insertion       min 214.4 mean 257.3 max 347.7 ps over 17491 register clock pins, limit 350 ps  PASS
   clocks fast func: core_clk skew            133.3 ps global, max minus min late arrival over all 17491 register clock pins, limit 80 ps  FAIL
   clocks fast func: register file clocks     min 214.4 max 279.2 ps, spread 64.8 ps over 30 pins of 15 macros, insertion limit 350 ps  PASS
   clocks fast func: lane_clk insertion       min 107.6 mean 118.3 max 128.5 ps over 100 register clock pins, limit 350 ps  PASS
   clocks fast func: lane 0 window            min -13.3 max +17.0 ps over 17 outputs, common path credit 16.4 to 16.4 ps, limit +/-40 ps  PASS
   clocks fast func: lane 1 window            min -6.0 max +30.0 ps over 17 outputs, common path credit 12.4 to 15.1 ps, limit +/-40 ps  PASS
   clocks fast func: lane 2 window            min -10.7 max +13.6 ps over 17 outputs, common path credit 11.7 to 14.7 ps, limit +/-40 ps  PASS
   clocks fast func: lane 3 window            min -10.5 max +14.0 ps over 17 outputs, common path credit 11.7 to 15.2 ps, limit +/-40 ps  PASS
   clocks fast func: forwarded clock spread   21.5 ps, late arrivals 184.0 163.3 162.5 167.5 ps at phy_lane0_clk to phy_lane3_clk, limit 150 ps  PASS

The latest ``core_clk`` register is u_packet_unit.accumulator[2]_reg at
522.7 ps (SS), 65 ps later than r08's latest; the earliest at 352.7 ps, 7.6
ps later than r08's. The lane windows keep 2.3 ps of margin at SS.

The other own checks, in the order of ``make signoff``:

::

   idle to workload ratio 14.12% (limit 15%)        (make idle-power; 1.194 of 8.456 mW at TT)
   IDLE POWER PASS
   SCAN-SHIFT PASS                                  (make scan-shift; ten chains, 17,757 flops)
   RESET-X PASS                                     (make reset-x)
   slvt check: 7519 of 129384 cells SLVT, 5.81%, limit 28%
   slvt check passed

The idle ratio keeps 0.88 points of margin (0.72 in r08).

The run with ``--record`` (same inputs, its own output folder) wrote
``runs/signoff.csv`` from these figures and ended with the same verdict, the
record not compared:

::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL whanganui_ssm (not signed off): 25 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

What this shows:

- hold mended before the detailed route leaves the ECO a few cells (16),
  and the routed database before it misses hold by 6.4 ps at most, against
  55.1 ps in r08;
- the ECO's route on existing wires stops on DRT-1231 whatever the edit's
  size, so the ECO stage must route from no wires (5d66c8f), at the cost of
  a full detailed route; with it, ``make signoff`` from a clean checkout
  on 8 threads would take about 7 h 30 min, estimated from r11's stage
  times (53 min to global route, 2 h 37 min for each detailed route, about
  1 h for the final stage, sign-off and the own checks);
- the new trees under direct-driving gates and the register files' leaf
  buffers took the clock pins over 60 ps at TT from 109 to 1, but the
  ``core_clk`` arrivals spread wider (skew 170.0 ps at SS against 112.6)
  and the skew over the lane FIFO's port registers now misses.
