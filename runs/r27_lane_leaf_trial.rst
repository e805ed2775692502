r27: lane output flops on their forwarded clock's leaf (tree stage trial)
=========================================================================

The third attempt at release 1.1's aim on lane 0's window margin (15.0 ps at
SS and 23.4 ps at FF in r25, against release 1.0's 16.2 and 24.4 ps).

Cause, on r25's final layout
----------------------------

The clock check (``check_clocks.tcl``) was run on r25's final layout and
extraction at SS and FF with a listing of each lane output added to it: the
output's late and early distance from its forwarded clock and the credit for
the clock path that the output's flop shares with that clock (the timer's
common path pessimism removal). The listing (``CLOCK_LANE_OUTPUTS=1``) and
the change below are in the flow since the commit after release 1.1;
neither is in release 1.1's flow. Each lane's forwarded clock leaves
through the lane's clock gate, which the tree stage's post hook puts on the
leaf net that drives most of the lane's output flops; the flops on any
other leaf share only the level above it with the forwarded clock and get
less credit, on both sides of the window:

.. list-table:: r25's final layout, outputs grouped by their common path credit
   :header-rows: 1

   * - lane, corner
     - on the gate's leaf: outputs, earliest / latest (ps)
     - on another leaf: outputs, earliest / latest (ps)
     - credit, gate's leaf / other leaf (ps)
   * - 0, SS
     - 16, -13.4 / +20.7
     - 1 (``data[15]``), -16.1 / +25.0
     - 24.9 / 18.7
   * - 0, FF
     - 16, -6.3 / +14.9
     - 1, -8.8 / +16.6
     - 14.2 / 9.8
   * - 1, SS
     - 11, -21.6 / +13.8
     - 6 (``data[0..4]``, ``hs_req``), -16.8 / +27.2
     - 23.4 / 18.7
   * - 1, FF
     - 11, -8.1 / +11.6
     - 6, -1.4 / +24.1
     - 12.7 / 9.8
   * - 2, SS
     - 10, -10.5 / +19.4
     - 7, -15.9 / +21.2
     - 23.5 / 18.9
   * - 3, SS
     - 10, -10.7 / +21.4
     - 7, -19.4 / +20.2
     - 24.0 / 18.9

Lane 0's latest output, the one that sets its margin, is ``data[15]``, the
only flop of lane 0 on lane 1's leaf (``clknet_3_6__leaf_lane_clk_regs``);
without it the lane's outputs lie within -13.4 / +20.7 ps at SS (19.3 ps of
margin) and -6.3 / +14.9 ps at FF (25.1 ps). The stock tree builder
clusters the 100 ``lane_clk`` sinks by place, and each lane's 17 flops,
placed beside the lane's pins, fall on two leaves in every lane. The
pin path cells, which r25's record named as the same fixed cells, are not
the cause.

Change
------

The specification puts each lane's output flops, its forwarded clock's
enable flop and gate and the delay on one leaf of the ``lane_clk`` tree
(specification, "Lane outputs"); the post hook (``clock_tree_repair.tcl``,
"forwarded lane clocks") only moved the gate onto the leaf of most of the
lane's flops. The change tried also moves the lane's output flops that sit
on other leaves onto the gate's leaf net, and stops if a lane then has
other than 17 flops on it (FLW-0983; that stop has not been seen on a bad
input). No cell is added; the leaf buffers are BUFx24, and the lane leaves
then drive 18 to 20 pins.

Trial
-----

A copy of r25's build up to ``3_place`` (synthesis and placement of the
release 1.1 flow, byte for byte those of r25) taken through the tree stage
and global route with the change, on 4 threads (20:43 to 21:15 UTC). The
post hook's lines:

::

   [INFO FLW-0935] lane 0 gate on clknet_3_7__leaf_lane_clk_regs, 1 of its 17 output flops moved onto it
   [INFO FLW-0935] lane 1 gate on clknet_3_6__leaf_lane_clk_regs, 6 of its 17 output flops moved onto it
   [INFO FLW-0935] lane 2 gate on clknet_3_1__leaf_lane_clk_regs, 7 of its 17 output flops moved onto it
   [INFO FLW-0935] lane 3 gate on clknet_3_3__leaf_lane_clk_regs, 7 of its 17 output flops moved onto it
   [INFO FLW-0946] 5 leaf nets with a register clock slew over 50 ps, 14 leaf buffer copies added

The long-leaf step split none of the lane leaves (the same 5 nets and 14
copies as in r25). The windows were measured with the clock check on each
global route database, with wires estimated from placement (the stage's
database carries no extraction), before the ECO stage's SLVT pin cells and
the lane clock step, so they are estimates for comparing the two:

.. list-table:: Lane windows at global route, estimate, earliest / latest (ps), and spread
   :header-rows: 1

   * - lane
     - r25, SS
     - trial, SS
     - r25, FF
     - trial, FF
   * - 0
     - -22.5 / +25.6, 48.1
     - -8.8 / +25.7, 34.5
     - -18.1 / +15.8, 33.9
     - -4.5 / +15.9, 20.4
   * - 1
     - -8.4 / +45.5, 53.9
     - -7.7 / +26.6, 34.3
     - -4.1 / +34.0, 38.1
     - -3.4 / +15.4, 18.8
   * - 2
     - -12.0 / +27.7, 39.7
     - -6.8 / +25.3, 32.1
     - -6.8 / +16.4, 23.2
     - -3.1 / +15.0, 18.1
   * - 3
     - -15.7 / +27.8, 43.5
     - -7.9 / +26.7, 34.6
     - -9.8 / +17.2, 27.0
     - -4.0 / +16.2, 20.2

Every lane's spread narrows, lane 0's by 13.6 ps at SS and 13.5 ps at FF,
and every output of a lane now gets the same credit. The rest of the
stage is as in r25: 3,414 resizer hold cells (r25: 3,413), 224 + 1 hold
chains at global route (r25: 209), worst setup +8.68 ps and hold +7.85 ps
on the global route's estimate after its repairs (r25: +8.46 and +7.05
ps), ``lane_clk`` insertion 156.1 / 172.4 / 192.3 ps (min, mean, max) at
SS on the estimate (r25: 158.0 / 172.7 / 192.3 ps); the ``core_clk``
figures are unchanged.

Detailed route
--------------

The trial's detailed route first ran on 6 threads from 22:47 and was ended
at 23:36 by a memory guard that kept r26, the release run beside it, from
running out of memory (2 GB left). It was started again at 23:50 on 8
threads, after r26's sign-off, and ended with no violation (32,216 in the
first iteration, 0 after the last; r26: 32,415 and 0). The route stage's
first repair round then read, on the extraction:

::

   [INFO FLW-0959] worst setup slack 30.52 ps, worst hold slack 4.59 ps, 26 slew misses
   [INFO FLW-0958] route repair round 1: 139 cells changed, 654 nets without wires after the global route, detailed route in the router's session

(r26: +31.75 ps, +4.52 ps, 42 slew misses; 127 cells and 620 nets), and
after it, at 01:33 UTC:

::

   [INFO FLW-0959] worst setup slack 30.48 ps, worst hold slack 7.39 ps, 0 slew misses
   [INFO FLW-0957] route repair round 2: no setup, hold or slew miss, nothing to change

(r26: +22.45 ps, +7.97 ps). The clock check was run on each build's routed database before that round
(``5_2_route_eco1.odb`` with its extraction, ``5_2_route_eco1.spef``), at
SS and FF, with ``CLOCK_LANE_OUTPUTS=1``. Both are before the ECO stage's
SLVT pin cells and the lane clock step, so the windows still sit late;
the spread is what the change moves:

.. list-table:: Lane windows on the routed extraction before the first repair round, earliest / latest (ps), and spread
   :header-rows: 1

   * - lane
     - r26, SS
     - trial, SS
     - r26, FF
     - trial, FF
   * - 0
     - -11.8 / +30.3, 42.1
     - -10.0 / +24.9, 34.9
     - -7.4 / +18.2, 25.6
     - -5.3 / +15.8, 21.1
   * - 1
     - -9.3 / +39.1, 48.4
     - -8.3 / +27.6, 35.9
     - -4.3 / +27.9, 32.2
     - -3.4 / +16.1, 19.5
   * - 2
     - -11.5 / +26.7, 38.2
     - -6.8 / +25.5, 32.3
     - -6.5 / +15.7, 22.2
     - -3.3 / +15.3, 18.6
   * - 3
     - -15.0 / +26.7, 41.7
     - -6.9 / +27.6, 34.5
     - -9.5 / +16.6, 26.1
     - -3.3 / +17.0, 20.3

Every output of a lane now gets one credit (lane 0: 25.0 ps at SS, 14.3 ps
at FF), and lane 0's ``data[15]`` lies at -10.0 / +21.4 ps at SS, inside
the rest of its lane. The ``core_clk`` tree is as before (insertion 323.4
against 322.6 ps and skew 75.3 against 74.6 ps at SS, 72.7 against 73.2
ps at FF), and ``lane_clk`` insertion 178.2 against 178.0 ps at SS.

After the threshold voltage stage
---------------------------------

The trial went on through the ECO stage and the threshold voltage stage
(``FLW-0976``: 91,538 R, 11,127 L, 1,246 SL cells; worst setup +23.72 ps and
hold +7.06 ps at FF after the swap) to the lane clock step, which measured
every lane's window with the clock check on the four threshold combinations
of its forwarded clock branch (``lane_clock_vt.txt``, 02:12 UTC) and chose
the own thresholds (L, L) for all four lanes. Those windows, with each
lane's margin as the aim counts it (40 ps less the larger distance), against
r26's final layout:

.. list-table:: Lane windows after the lane clock step, earliest / latest (ps), and the clock check's margin
   :header-rows: 1

   * - lane
     - r26, SS
     - trial, SS
     - r26, FF
     - trial, FF
     - release 1.0's margin, SS / FF
   * - 0
     - -16.1 / +25.0, 15.0
     - -14.4 / +19.5, 20.5
     - -8.8 / +16.6, 23.4
     - -6.8 / +14.1, 25.9
     - 16.2 / 24.4
   * - 1
     - -21.6 / +27.2, 12.8
     - -12.6 / +21.8, 18.2
     - -8.1 / +24.1, 15.9
     - -4.9 / +14.3, 25.7
     - 4.0 / 12.9
   * - 2
     - -15.9 / +21.2, 18.8
     - -11.2 / +20.0, 20.0
     - -8.0 / +14.0, 26.0
     - -4.7 / +13.6, 26.4
     - 17.9 / 25.8
   * - 3
     - -19.4 / +21.4, 18.6
     - -11.2 / +22.3, 17.7
     - -11.0 / +14.9, 25.1
     - -4.8 / +15.3, 24.7
     - 17.5 / 25.0

Lane 0 now clears release 1.0's margin at both corners (20.5 and 25.9
ps), and lanes 1 and 2 as well; lane 3 falls 0.3 ps short at FF (24.7
against 25.0 ps). Lane 3's window sits late: the step chooses by the
constraints' margins (sign-off's output setup and hold slack, with the 10
ps hold uncertainty), on which (L, L) gives 16.7 ps at SS against 11.9 ps
for (R, L), while (R, L) would give the clock check's margin 21.9 / 26.5
ps. The two criteria disagree on lane 3; which one the next release uses,
or whether lane 3's latest outputs can come earlier, is open. The trial's
final stage ended at 02:16 UTC, and ``make check-clocks`` on its final
layout (``CLOCK_LANE_OUTPUTS=1``, 02:19) passed with the same windows at
both corners, ``core_clk`` insertion 323.2 / 216.8 ps and skew 75.3 / 72.6
ps at SS / FF (r26: 322.3 / 217.2 and 74.5 / 73.1 ps). The other own
checks, the views and sign-off did not run on the trial in this session. A release with the
change needs a candidate run, for the views that sign-off's ``rebuilt``
check compares, and then a release run.
