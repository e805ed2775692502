r24: power levers judged at the tree stage
==========================================

Release 1.0's power breakdown (``release_power_breakdown.rst``, read in
``r21_power_breakdown.rst``) put the idle standard-cell power in the ungated
``core_clk`` tree (0.57 of 1.29 mW), the latency pads (0.15 mW) and leakage
(0.26 mW, all L and SL), and the workload's largest parts in the clock
buffers below the gates (2.69 of 8.86 mW) and the registers (1.91 mW). The
tree drove every level with BUFx24: in r23's final layout all 510 tree
buffers are BUFx24, at a mean fanout of 10.4, and the ungated tree that
reaches 122 registers has 45 of them. The 7,722 resizer hold buffers are all
BUFx2. These trials judge the levers for those parts at the tree stage, on
the stage's power estimate and arrivals, before any full run.

Method
------

Each trial is a copy of r23's build up to ``3_place`` (so synthesis and
placement are r23's, byte for byte) with the flow of 6203a27 and the
changes named (d to h also read the R libraries, with R cells barred, as
8c92e52 does), taken through the tree stage (``make cts``) and, for two of
them, through global route, on 4 threads each. The power is ``make
stage-power`` (``power/stage_groups.tcl``) on each ``4_cts.odb``: the idle
power check's TT libraries, the stage's constraints, wires estimated from
placement, and r23's workload and idle bench activities (``workload.saif``,
``idle.saif``), whose register and port names the stage shares; 99.0 to
100.0% of the pins are annotated, the rest take propagated activity. It is a
gauge for comparing trials: on r23 itself the estimate reads 9.007 / 1.369
mW at the tree stage, against 8.861 / 1.294 mW on the final layout with its
extraction. Arrivals are the post hook's line ``FLW-0938`` (``core_clk``
register clock pins on the estimate at SS, after the latency pads), hold
cells are counted in each ``4_cts.odb``.

Trials
------

.. list-table:: Tree stage, r23's placement (power in mW at TT, estimate)
   :header-rows: 1

   * - trial
     - change
     - ``core_clk`` arrivals, min / median / max (ps)
     - latency pad cells
     - resizer hold cells
     - workload
     - idle
     - ratio
   * - r23
     - none (release 1.0.1)
     - 289.7 / 323.5 / 364.7
     - 607
     - 7,722 BUFx2
     - 9.007
     - 1.369
     - 15.20%
   * - a
     - hold repair may take HB1xp67 to HB4xp67
     - 289.7 / 323.5 / 364.7
     - 607
     - 3,423 HB4xp67
     - 8.931
     - 1.359
     - 15.22%
   * - b
     - a, and the builder's leaf buffer BUFx12
     - 286.5 / 324.0 / 371.4
     - 919
     - 3,589
     - 8.705
     - 1.533
     - 17.62%
   * - c
     - a, leaf buffer BUFx8, no dummy loads
     - 277.6 / 329.2 / 382.6
     - 1,063
     - 3,997
     - 8.326
     - 1.470
     - 17.66%
   * - d
     - a, ungated tree sized to slew and arrival
     - 289.0 / 323.5 / 364.7
     - 605
     - 3,467
     - 8.557
     - 0.996
     - 11.64%
   * - e
     - a, ungated and gated trees sized
     - 279.5 / 312.4 / 352.3
     - 350
     - 3,535
     - 7.537
     - 0.976
     - 12.95%
   * - f
     - d, no dummy loads
     - 284.7 / 320.0 / 361.5
     - 659
     - 3,401
     - 8.377
     - 1.062
     - 12.68%
   * - g
     - e, latency pads sized too (8c92e52)
     - 279.5 / 312.4 / 352.3
     - 350
     - 3,518
     - 7.478
     - 0.953
     - 12.74%
   * - h
     - g, no dummy loads
     - 270.3 / 308.9 / 348.8
     - 373
     - 3,386
     - 7.160
     - 0.911
     - 12.73%

Reading
-------

Hold cells (a). The resizer takes the buffer of the most hold delay per
area. With the kit's delay cells barred by the platform's ``*xp*`` pattern
it took BUFx2 (13.3 ps at FF into 1 fF, area 0.0729); freed for the hold
repair alone, it takes HB4xp67 (35.5 ps, area 0.1021), and each ps of hold
costs the same setup at SS with either (61.8 against 22.2 ps). The tree
stage's hold cells fell from 7,722 to 3,423 for the same margin of 8 ps.
Taken to global route, trial a mended 295 endpoints with HB4xp67 chains
(r23: 959 with HB1xp67) and left 104,151 cells (r23: 109,108). Its power
changes little (0.08 mW of workload), since the hold cells carry little.

Leaf buffers (b, c). A smaller leaf buffer for the whole builder lowers the
tree's workload power, but spreads the arrivals (the latest register 7 and
18 ps later), and the latency pads that then balance the early leaves,
many of them on the ungated tree, raise idle power by 0.17 and 0.11 mW.
Rejected.

Tree sizing (d, e, g). The post hook sizes each buffer of the ungated tree,
and in e and g of the trees below the first-level gates, the deepest first,
to the smallest of BUFx2, BUFx3, BUFx4, BUFx6f, BUFx8, BUFx12, BUFx16f and
BUFx24 that keeps every slew of its output net under 40 ps and lets no
register or register file clock pin below it arrive later than the median
register or its own arrival before sizing, whichever is later. A first
version with the slew rule alone put BUFx2 on the ungated tree's long
one-fanout levels and took its latest register to 522.7 ps; a second judged
each resize on the estimate left from before it, since a resized cell's nets
lose their estimated wires until the next estimate, and read one leaf 150
ps early (330.3 against 453.5 ps on a test of r23's tree). The version
kept tries one size for all buffers of a depth, estimates, and moves each
failing buffer one size up. On the ungated tree (d) 43 buffers became 13
BUFx2, 10 BUFx3, 3 BUFx4, 11 BUFx6f and 2 BUFx12 in 38 estimates, and its
idle power fell from 0.714 to 0.286 mW with no register later. With the
gated trees too (e) 298 of 480 buffers became smaller: the smaller input
loads made the levels above faster, every quantile of the arrivals came
10 to 12 ps earlier, the latency pads fell from 607 to 350 cells, and the
workload estimate from 8.93 to 7.54 mW. Sizing the pads that drive
registers again after padding (g: 36 BUFx12 pads to BUFx2 to BUFx6f) took
0.06 mW more of the workload and 0.02 mW of idle.

Dummy loads (f, h). Without the builder's dummy loads the workload falls
another 0.32 mW (h against g), but the arrivals spread from 72.8 to 78.5
ps against the skew limit of 80 ps, and r23's routed skew (73.1 ps) came
1.9 ps under its estimate's spread. Not taken into the flow; the margin
under the skew limit was judged worth more than 0.3 mW.

Threshold voltage. The swap of the study on r21 became a flow stage after
the ECO stage (``flow/scripts/vt_swap.tcl``, ``make vt-swap``), with the R
libraries of every family read at both corners, the R LEF and GDS read by
the flow, and R cells barred until that stage. Its judgement uses the
flow's constraints (``scan_en`` free, so that shift paths are timed too)
and one corner a session, and reads no library of sign-off's. Run on r23's
``5_4_eco.odb`` (with the R LEF added), it swapped 98,316 cells (846 SL to
L, 3,987 SL to R, 93,483 L to R) in 45 minutes on 2 threads; worst slacks
before and after, SS: setup +3.05 / +3.05 ps (the lane pins), hold +12.39
ps; FF: setup +11.89 / +11.90 ps, hold +0.26 / +10.20 ps; no slew or
capacitance miss. The idle power check with the R libraries read measured
8.5067 / 1.0928 mW (12.85%) on it, as the study did on r21. The same
reading with only the R buffers' library, as the check read before, failed
(``75854 standard cells have no power model, first _094419_
(XNOR2x2_ASAP7_75t_R)``), and read with every R library on r21's and r23's
final layouts it gives their figures unchanged (8.8612 / 1.2942 mW and
8.8609 / 1.2942 mW, 14.61%).

The swapped database then went through the flow's final stage (fill, final
report, and the GDS merge with the R GDS: ``No orphan cells in the final
layout``) and two own checks on its netlist: ``make scan-shift`` (the kit's
R models added to the Icarus cells: ``SCAN-SHIFT PASS``) and ``make
idle-power`` with the bench rebuilt on that netlist (``cells_R.v`` added to
the Verilator build; new bench activities): 8.5067 / 1.0928 mW, 12.85%,
``IDLE POWER PASS``. Sign-off was not run on it then: a run beside r25's
detailed route risked the memory that the route needs. It ran later that
day (``signoff run --only`` in two parts, 2026-12-27 17:09 and 17:16 UTC,
with that worktree's configuration, own output folders): placement, LVS,
DRC (74 of 368 windows, the tool's default draw), structure, equivalence,
electrical, slack, gate-level simulation, power and clocks all passed on
the swapped layout, whose L and SL fillers stand beside R cells; sign-off's
figures there were setup +3.04 ps and hold +10.20 ps (the stage's own
readings: +3.05 and +10.20 ps) and 51.967 mW at its power corner (r23:
52.2995). The other checks were not run on it.

Global route of g. On the global routes' estimate the stage read hold
-12.38 ps and setup -41.07 ps before its repairs (r23: -13.94 and -48.08
ps), mended 237 hold endpoints with 222 HB4xp67 cells in three passes
(r23: 950 endpoints, 959 HB1xp67 cells), changed 379 cells (r23: 1,087),
and ended at hold -0.52 ps and setup +10.02 ps (r23: -4.01 and +10.91 ps),
with no overflow (24.47% of the resources used, r23: 24.65%) and 103,941
cells (r23: 109,108).

The tool's lines, r23 (tree stage and global route):

::

   [INFO FLW-0938] 445 leaf nets padded, 548 delay buffers. core_clk arrivals 289.7 / 294.3 / 323.5 / 355.8 / 364.7 ps (min, 1%, median, 99%, max)
   [INFO RSZ-0032] Inserted 7722 hold buffers.
   [INFO FLW-0940] global route, pass 1: 950 hold endpoints under the margin, 920 mended with buffer chains
   [INFO FLW-0941] global route: 1087 cells added or resized

and g:

::

   [INFO FLW-0947] 480 buffers of the ungated gated trees sized against a median arrival of 323.5 ps in 47 estimates: 29 BUFx24_ASAP7_75t_L to BUFx2_ASAP7_75t_L, 197 BUFx24_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, 16 BUFx24_ASAP7_75t_L to BUFx3_ASAP7_75t_L, 17 BUFx24_ASAP7_75t_L to BUFx4_ASAP7_75t_L, 14 BUFx24_ASAP7_75t_L to BUFx12_ASAP7_75t_L, 21 BUFx24_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, 4 BUFx24_ASAP7_75t_L to BUFx8_ASAP7_75t_L
   [INFO FLW-0938] 298 leaf nets padded, 314 delay buffers. core_clk arrivals 279.5 / 283.2 / 312.4 / 347.5 / 352.3 ps (min, 1%, median, 99%, max)
   [INFO FLW-0947] 36 latency pads sized against a median arrival of 312.4 ps in 4 estimates: 5 BUFx12_ASAP7_75t_L to BUFx2_ASAP7_75t_L, 15 BUFx12_ASAP7_75t_L to BUFx4_ASAP7_75t_L, 15 BUFx12_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, 1 BUFx12_ASAP7_75t_L to BUFx3_ASAP7_75t_L
   [INFO RSZ-0032] Inserted 2835 hold buffers.
   [INFO FLW-0940] global route, pass 1: 237 hold endpoints under the margin, 221 mended with buffer chains
   [INFO FLW-0941] global route: 379 cells added or resized

The resizer's own count (2,835 in g, 1,885 in a) is under the hold cells
that its repair leaves in the database (3,518 and 3,423, all HB4xp67, none
from elsewhere); in r23 the two agree (7,722). The tables count the
database.

Taken into 8c92e52: a, g and the threshold voltage stage. The full run of
that commit is r25.
