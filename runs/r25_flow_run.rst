r25: the release 1.1 flow from a clean checkout
===============================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of 8c92e52, the first
commit with the power levers of r24, in a fresh clone with an empty build
folder, on a machine with 15 cores and 47 GB.

Start and restart
-----------------

The run started at 10:21:09 UTC on 2026-12-27 and stopped in the tree stage
at 10:49:31:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'gen_lane\[1\].u_cluster.u_clock_gate.u_icg/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net12516

The tree stage's slew and load repair wanted a buffer ahead of lane 1's
forwarded clock gate on the scan enable net, and the gate is dont_touch so
that timing repair leaves the lane windows alone. r23 and the trials of r24
had not met it, because r25's placement differs from r23's: its global
placement ran 880 iterations to r23's 661 and ended at an HPWL of 401.3
against 400.0 (millions of database units), with synthesis byte-equal to
r23's apart from the source paths. The one input of the stages before it
that changed is the R libraries, read at both corners since 8c92e52 (their
cells barred). The first difference is in the floorplan stage's timing
repair, which resized 473 cells (273 up, 200 to another threshold) where
r23's resized 472 (272 up, 200), with the same worst slack (-47.271 ps)
and total negative slack; the placement follows from there. Which of the
R libraries' effects makes the resizer take the one more step was not
found. 9d68bca releases the lane gates for that repair alone, with
their clock outputs held, and the run went on from the tree stage at
10:53:16 with 9d68bca (synthesis and placement kept, as their inputs had
not changed).

Tree stage and global route
---------------------------

::

   [INFO FLW-0947] 475 buffers of the ungated gated trees sized against a median arrival of 325.9 ps in 47 estimates: 30 BUFx24_ASAP7_75t_L to BUFx2_ASAP7_75t_L, 18 BUFx24_ASAP7_75t_L to BUFx3_ASAP7_75t_L, 183 BUFx24_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, ...
   [INFO FLW-0938] 338 leaf nets padded, 336 delay buffers. core_clk arrivals 280.5 / 286.6 / 315.8 / 348.6 / 352.2 ps (min, 1%, median, 99%, max)
   [INFO FLW-0948] 4 lane clock gates released for the slew and load repair, held again
   [INFO RSZ-0032] Inserted 3413 hold buffers.
   [INFO FLW-0940] global route, pass 1: 210 hold endpoints under the margin, 209 mended with buffer chains
   [INFO FLW-0941] global route: 422 cells added or resized

The global route stage read hold -14.80 ps and setup -54.96 ps on the
global routes before its repairs, and +7.05 ps and +8.46 ps after them,
with no overflow (24.46% of the resources used).

.. list-table:: Cells and hold cells by stage (counted in each database)
   :header-rows: 1

   * - stage
     - r21 (release 1.0)
     - r25
   * - tree stage: cells, resizer hold cells
     - 108,078; 7,722 BUFx2
     - 103,433; 3,413 HB4xp67
   * - global route: cells, chain cells
     - 109,108; 959 HB1xp67
     - 103,759; 209 HB4xp67
   * - final layout: cells, chain cells
     - 109,838; 1,679 HB1xp67
     - not reached

``make stage-power`` on r25's ``4_cts.odb`` with r23's bench activities
(99.2% of the pins annotated): workload 7.434 mW, idle 0.863 mW (11.60%);
r23's tree stage on the same reading: 9.007 and 1.369 mW.

Route stage
-----------

The detailed route started at 11:39 and wrote ``5_2_route_eco1.odb`` at
13:12:57 with no violation (32,415 in the first iteration, 0 after the
sixth; r23: 32,025 and 0). The repair rounds then read, on the extraction:

::

   [INFO FLW-0959] worst setup slack 31.75 ps, worst hold slack 4.52 ps, 42 slew misses
   [INFO FLW-0952] 112 hold endpoints under 8 ps, 112 mended with buffer chains
   [INFO FLW-0958] route repair round 1: 120 cells changed, 580 nets without wires after the global route, detailed route in the router's session
   [INFO FLW-0959] worst setup slack 22.64 ps, worst hold slack 7.40 ps, 4 slew misses
   [INFO FLW-0952] 3 hold endpoints under 8 ps, 3 mended with buffer chains
   [INFO FLW-0958] route repair round 2: 3 cells changed, 13 nets without wires after the global route, detailed route in the router's session

r23's first round changed 728 cells and routed 3,118 nets again. The
first round's detailed route ended with no violation (2 after the fourth
iteration, 0 after the fifth). The second round's detailed route was under
way at the session's stop (14:40 UTC), which ended the run.

Second restart: a test_mode net that no stage repaired
------------------------------------------------------

Round 1's slew and load repair left 4 of the 42 slew misses, and round 2's
repaired none of them (``Nets repaired 0``), so round 2 ran only because
of those 4 pins and its 3 hold chains were on endpoints at +7.40 ps and
more. A session on ``5_2_route_eco2.odb`` with its extraction (the ECO
stage's constraints) read the 4 misses, all at SS on one net:

::

   Pin                                    Limit    Slew   Slack
   _097104_/A1                           320.00  459.49 -139.49 (VIOLATED)
   _105534_/A1                           320.00  457.10 -137.10 (VIOLATED)
   _150156_/A1                           320.00  446.67 -126.67 (VIOLATED)
   _097102_/Y                            320.00  446.50 -126.50 (VIOLATED)

``_097102_`` is an INVx1 after the port buffer of ``test_mode``
(``scan_port_buf_20``), and it drives three AO21 inputs at 28.7 to 142.1
um in x and 151.5 to 222.2 um in y, 184 um of half-perimeter, unbuffered
since the placement (the same net in r23's placement spans 139 um, and
stayed unbuffered to its final layout). The flow's constraints hold
``test_mode`` at 0, and the resizer repairs no net that a case analysis
holds constant, while the slew check counts its pins. With the case
analysis lifted for the repair alone, the same repair on that database
buffered the two nets of the cone (5 buffers, 2 cells resized) and left
no slew miss. Left as they were, the pins would have started every later
repair round and the ECO stage's repairs, where any change ends in a
detailed route from no wires (2 h 31 min in r12). Whether sign-off counts
the slew of a net that its modes hold constant was not tried.

6b1fcb5 lifts the case analysis on ``test_mode`` around the slew and load
repair of the route stage's rounds and of the ECO stage, and sets it again
before the timing repairs. A resume of the run at 14:52, with no change,
had been stopped 9 minutes into its detailed route for this fix. The run
was restarted with it from the global route (15:01:56), the first stage that reads the changed script: global
route gave the same guides as before (``route.guide`` byte-equal; the
database differs in bytes, as between r20 and r21), and the detailed route
started at 15:13.

Detailed route and repair rounds after the restart from the global route
------------------------------------------------------------------------

The detailed route ended with no violation (32,415 in the first iteration,
3,583, 2,159, 50, 1, 1 and 0 after the next ones, as in the route before the restart),
and ``5_2_route_eco1.odb`` is byte-equal to that route's, so the
detailed route repeats exactly from the same global routes. The rounds:

::

   [INFO FLW-0959] worst setup slack 31.75 ps, worst hold slack 4.52 ps, 42 slew misses
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 13 buffers in 9 nets.
   [INFO FLW-0952] 112 hold endpoints under 8 ps, 112 mended with buffer chains
   [INFO FLW-0958] route repair round 1: 127 cells changed, 620 nets without wires after the global route, detailed route in the router's session
   [INFO FLW-0959] worst setup slack 22.45 ps, worst hold slack 7.97 ps, 0 slew misses
   [INFO FLW-0957] route repair round 2: no setup, hold or slew miss, nothing to change

Round 1 changed 7 cells more than before the restart (the two test_mode
nets), its route ended with no violation, and round 2 found nothing to
repair, so the stage ended at 16:56, 1 h 43 min after the detailed route's
start (before the restart, the second round alone took about 50 minutes).

Restart at the filler step: filler cells of the R threshold
-----------------------------------------------------------

The filler step then stopped:

::

   [ERROR DPL-0050] No fillers found for RVTN.

The layout held 15 R cells: 5 NOR2x1p5_ASAP7_75t_R since the floorplan
stage (6 there; none in the synthesized netlist), and 10 cells of the
route stage's round 1 (8 BUFx24, a BUFx6f and the INVx2 that the
test_mode net's driver became). The flow's floorplan script and its
detailed route session set no dont_use list, so their repairs take R
cells, and the cells that the platform bars (NOR2x1p5 matches
``*x1p*``) as well; r23 read no R library and so had none. The platform's
filler list holds the L and SL fillers only. f11f377 gives the filler step
and the ECO stage's filler pass the filler and decap cells of all three
thresholds (``flow/fill.mk``), and makes the filler step a target of its
own after the detailed route, so the run went on from the filler step at
17:08 with the routed database kept. The filler step placed 124,244
filler instances. The ECO stage found nothing to repair:

::

   [INFO FLW-0962] 136 lane pin cells, 68 set to SLVT, all dont_touch
   [INFO FLW-0959] worst setup slack 22.45 ps, worst hold slack 7.97 ps, 0 slew misses
   [INFO FLW-0954] no setup, hold or slew miss on the extraction: nothing to repair

Threshold voltage stage
-----------------------

::

   [INFO FLW-0975] 5_4_eco.odb, slow: worst setup 5.23 ps, worst hold 10.62 ps, setup tns 0.00 ps, 0 slew, 0 capacitance misses
   [INFO FLW-0977] 100292 swap candidates; left alone: 216 dont_touch, 3361 on clock networks, 0 without a higher-threshold twin
   [INFO FLW-0981] retry: 10987 tried, 2644 swapped, 8358 stepped back
   [INFO FLW-0978] setup at SS: 92432 cells swapped (800 SL to L, 4128 SL to R, 87504 L to R)
   [INFO FLW-0975] swapped, slow: worst setup 5.25 ps, worst hold 10.60 ps, setup tns 0.00 ps, 0 slew, 0 capacitance misses
   [INFO FLW-0975] 5_4_eco.odb, fast: worst setup 12.86 ps, worst hold 7.97 ps, setup tns 0.00 ps, 0 slew, 0 capacitance misses
   [INFO FLW-0975] swap list applied, fast: worst setup 12.87 ps, worst hold 7.02 ps, setup tns 0.00 ps, 0 slew, 0 capacitance misses
   [INFO FLW-0976] swapped: 91647 R, 10954 L, 1283 SL cells

The hold step at FF sent no cell back: the worst hold fell from +7.97 to
+7.02 ps, above the stage's 5 ps floor. The 16 R cells before the stage
are the ones of the filler step's note (15) and the test_mode driver's.
The lane output flops and their pin cells kept their types (the swap list
names none of them; the four lanes' clock enable flops went to R).

Final stage, views and sign-off
-------------------------------

The final stage merged the GDS with no orphan cell. ``view-files`` (the
side-by-side version of 4b7c253, which the run read as a new ``make``
session) passed its checks: the four hand-off constraint files, the chain
file (17,757 scan flops on 10 chains), the east-edge pin order and the
views' consistency. ``signoff run --record``:

::

   FAIL  rebuilt      0 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=15313 wire_length_um=6.3328e+05 power_mw=50.324 period_ns=1.176 setup_slack_ns=0.005236 hold_slack_ns=0.007022 ...
   SIGNOFF FAIL whanganui_ssm (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` compared the views kept then, r23's, with r25's, as expected
for a run that changes the layout; every other check passed, DRC (74 of
368 windows) and LVS with R cells beside L and SL fillers included. The
worst slacks of sign-off: register setup +20.0 ps at SS, lane pin output
setup +5.2 ps at SS (lane 1's HS request; r23: +3.0 ps), hold +20.95 ps at
SS and +7.02 ps at FF (r23: +13.5 and +0.26 ps); IR drop 0.95% (VSS),
0.91% (VDD).

The own checks ran side by side (``make own-checks``, 5 min 11 s): clocks,
idle power, scan chains, scan shift, four-state reset and SLVT share
passed; the manifest check failed on the same cause as ``rebuilt`` (11 of
11 views differ from r23's manifest). That check left no status file,
because the recipe's shell (``-e``) ended its subshell before it wrote one;
the missing status counted as a failure, as it should, and 4c0453b writes
the status from an ``if``.

Figures against the aims of release 1.1
---------------------------------------

.. list-table::
   :header-rows: 1

   * - aim
     - release 1.0 (r21)
     - r25
   * - idle to full-load standard-cell power at most 12.0%
     - 14.61%
     - 9.31% (idle power check)
   * - idle standard-cell power under 1.294 mW
     - 1.2942 mW
     - 0.6282 mW
   * - workload standard-cell power at most 8.0 mW
     - 8.8612 mW
     - 6.7447 mW
   * - hold cells and chain cells at most half of release 1.0's (4,700)
     - 9,401 (7,722 resizer hold buffers, 1,679 chain cells)
     - 3,734 (3,413 and 321)
   * - cells on the final layout at most 105,000
     - 109,838
     - 103,884
   * - each lane's window margin at SS and FF not below release 1.0's
     - SS 16.2 / 4.0 / 17.9 / 17.5 ps, FF 24.4 / 12.9 / 25.8 / 25.0 ps
       (lanes 0 to 3)
     - SS 15.0 / 6.2 / 18.8 / 18.6 ps, FF 23.4 / 13.9 / 26.0 / 25.1 ps:
       missed on lane 0 by 1.2 ps at SS and 1.0 ps at FF, met on lanes 1
       to 3 (after the last restart, below: lane 1 12.8 ps at SS and 15.9
       ps at FF, the others the same)
   * - hold not negative at SS and FF
     - +13.5 / +0.26 ps
     - +20.95 / +7.02 ps (sign-off)
   * - core_clk insertion at most 350 ps, skew at most 80 ps, both corners
     - 335.2 / 232.5 ps, 73.7 / 67.7 ps
     - 322.3 / 217.2 ps, 74.5 / 73.1 ps
   * - SLVT at most 28%
     - 5.64%
     - 1.24%
   * - IR drop at most 3%
     - 0.95%
     - 0.95%
   * - the same outline and pins
     - 150.336 x 225.720 um
     - the same (``make check-outline`` passed; east-edge pin order passed)
   * - SIGNOFF PASS from one clean ``make signoff`` with ``--record``
     - r21
     - not yet: r25 is not one clean run, and its ``rebuilt`` check
       compared r23's views

A lane's margin is 40 ps less the larger of its earliest and latest
output's distance from its forwarded clock (``make check-clocks``). Lane
0's latest output came at +25.0 ps at SS (r21: +23.8 ps) and +16.6 ps at
FF (r21: +15.6 ps). The lane output flops and pin cells are the same cells
in both layouts, SDFHx1 and SLVT pin cells, dont_touch, so the 1.0 to 1.2
ps come from the placement and wires around them, which differ from r23's
from the floorplan stage's repair on (see "Start and restart"). No stage of
the flow times the lane pins, and the window's centre is set by the fixed
delay of each forwarded clock branch, so nothing in the flow holds a lane
to its release 1.0 margin. This is the first attempt at the aim.

Power breakdown of r25's final layout (``r25_power_breakdown.rst``, the
generator of release 1.0's breakdown, on the same reading), idle, r25
against r21 (``release_power_breakdown.rst``): the ungated core_clk tree
0.2041 against 0.5735 mW, the lane_clk and apb_clk trees 0.0584 against
0.0589 mW, latency padding 0.0683 against 0.1453 mW, register clock pins
0.0645 against 0.0675 mW, registers 0.1626 against 0.2102 mW; leakage
0.0604 against 0.2627 mW (R 0.0145, L 0.0269, SL 0.0190 mW; r21: L
0.1724, SL 0.0903 mW). The ungated trees are now 42% of idle power
(r21: 49%).

Stage times
-----------

From the databases' times of writing (the machine also ran the probes of
this record, at most 4 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, placement (first start)
     - about 12 min
   * - tree stage (from the restart with 9d68bca)
     - about 23 min
   * - global route (restart from it)
     - 10 min 45 s
   * - detailed route and its repair rounds (after that restart)
     - 1 h 43 min
   * - filler step and ECO stage (restart from the filler step)
     - about 4 min
   * - threshold voltage stage
     - 34 min
   * - final stage
     - 4 min
   * - hand-off views and their checks
     - about 6 min
   * - ``signoff run``
     - about 17 min
   * - own checks
     - 5 min 11 s

Together about 3 h 40 min, which a clean run of the same inputs should
take, under the 5 hours set for a clean build; r25 itself is no such
measure, as it was restarted five times.

Restarts at the lane clock step: each lane's forwarded clock threshold
----------------------------------------------------------------------

Lane 0's margin was the one aim missed (above). Every lane's window sits
late (centres of +1.0 to +10.1 ps at SS), and the forwarded clock's fixed
branch (an HB1xp67 and the pin's BUFx4, both LVT) has an RVT twin of each
cell with the same outline and pins, which only delays the clock. Measured
on r25's final layout with the two cells of every lane swapped in a copy
of the database (``flow/scripts/diag_lane_clock_swap.tcl``) and ``make
check-clocks CLOCK_DB=...``, lane 0 reached 16.7 / 25.3 ps with its delay
cell in RVT and lane 1 12.9 / 17.5 ps with its pin buffer in RVT. 19b0239
made that choice a step of the flow after the threshold voltage stage
(``flow/scripts/lane_clock_vt.py``): it builds the four combinations for
all lanes at once (a branch drives only its own pin), measures each lane's
window at SS and at FF with the clock check itself, and keeps for each
lane the combination whose smaller margin is largest. It was seen to stop
on constraints that give no window (``gives the windows of lanes [], not 0
to 3``). The run went on from that step at 18:43 (the ECO and threshold
voltage stages kept, as their inputs had not changed), and its sign-off
passed 28 checks (``rebuilt`` failed against the views kept, as before),
but its output hold on lane 1 read +2.9 ps at SS
(``gen_lane[1].u_cluster.data[15]_reg/QN to phy_lane1_data[15]``; before
the step the lane pins' worst slack was the +5.2 ps output setup of lane
1's HS request, and the worst output hold +10.6 ps). The constraints give
the forwarded clocks 10 ps of hold uncertainty and 1 ps of setup
uncertainty, which the clock check's window does not count, so a centred
window gave away hold margin where it was thin.

017917d makes the step count the constraints' uncertainty (read from
``func.sdc``): a lane's margin is sign-off's output setup and hold slack at
its pins, 39 ps less the latest output's distance after the clock and 30 ps
less the earliest output's before it. The run went on again from the step
(19:20); its table (``lane_clock_vt.txt`` of the results, margins in ps):

::

   lane delay cell  ss_min  ss_max ss_margin  ff_min  ff_max ff_margin chosen
      0     L    L   -16.1   +25.0      13.9    -8.8   +16.6      21.2 yes
      0     L    R   -29.2   +13.3       0.8   -12.9   +13.0      17.1
      0     R    L   -23.3   +19.0       6.7   -11.1   +14.7      18.9
      0     R    R   -36.7    +7.1      -6.7   -15.2   +11.1      14.8
      1     L    L   -13.7   +33.8       5.2    -5.8   +26.1      12.9
      1     L    R   -27.1   +21.9       2.9    -9.9   +22.5      16.5
      1     R    L   -21.6   +27.2       8.4    -8.1   +24.1      14.9 yes
      1     R    R   -35.3   +15.1      -5.3   -12.4   +20.4      17.6
      2     L    L   -15.9   +21.2      14.1    -8.0   +14.0      22.0 yes
      2     L    R   -28.9    +9.7       1.1   -12.0   +10.5      18.0
      2     R    L   -22.7   +15.6       7.3   -10.1   +12.2      19.9
      2     R    R   -35.9    +3.9      -5.9   -14.2    +8.7      15.8
      3     L    L   -19.4   +21.4      10.6   -11.0   +14.9      19.0 yes
      3     L    R   -32.4    +9.8      -2.4   -15.0   +11.4      15.0
      3     R    L   -26.3   +15.7       3.7   -13.1   +13.1      16.9
      3     R    R   -39.5    +4.0      -9.5   -17.2    +9.5      12.8

Only lane 1 changes: its delay cell goes to RVT, and its worst pin slack
from +5.2 to +8.4 ps at SS; its window margin (the clock check's, which
the aim counts) from 6.2 to 12.8 ps at SS and from 13.9 to 15.9 ps at FF.
Lane 0 keeps its cells: the only combination that lifts its window margin
above release 1.0's 16.2 ps (RVT delay cell, 16.7 ps) takes its pin hold
slack from +13.9 to +6.7 ps, so the aim on lane 0 stays missed, by 1.2 ps
at SS (15.0 against 16.2 ps) and 1.0 ps at FF (23.4 against 24.4 ps), after
two attempts: the flow as it was, and the forwarded clock's threshold by
the constraints' margins.

Figures after the last restart
------------------------------

From the lane clock step on (19:20), the final stage, views, sign-off and
own checks ran again. ``signoff run --record``: ``SIGNOFF FAIL
whanganui_ssm (not signed off): 28 passed; failed: rebuilt`` (the views
kept then were those of the restart from the filler step), with setup +11.8 ps (lane 1's
HS request at SS), hold +7.02 ps (FF), and at the lane pins an output hold
of +8.4 ps at SS (lane 1). The own checks passed but the manifest check,
on the same cause; their figures: lane windows -16.1 / +25.0, -21.6 /
+27.2, -15.9 / +21.2 and -19.4 / +21.4 ps at SS and -8.8 / +16.6, -8.1 /
+24.1, -8.0 / +14.0 and -11.0 / +14.9 ps at FF (lanes 0 to 3), idle power
6.7447 / 0.6282 mW (9.31%), SLVT 1.24%, the core_clk tree as before. The
views of this last restart and its ``signoff.csv`` are the ones kept for release
1.1, and ``r25_power_breakdown.rst`` and ``views_excerpt.rst`` are
written from it. Of the figures in the aims table above only lane 1's
window margin and the lane pins' slacks changed.

Sign-off with r25's views kept
------------------------------

With the views and ``signoff.csv`` of the last restart kept (7d209c9), a
whole ``signoff run signoff/whanganui_ssm.toml --out build/signoff/recheck``
on r25's build (19:57 to 20:16 UTC) ended ``SIGNOFF PASS whanganui_ssm: 30
passed``, its ``rebuilt`` check (8 of 8 views) and ``record`` check (18 of
18 figures) included. The same was seen earlier with the views of the
restart from the filler step (18:22 to 18:39, 30 passed). Neither is a
release's sign-off: r25 is not one clean run.
