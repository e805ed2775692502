r28: the layout run of the RTL change 8022bd1
=============================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
8022bd1 (the RTL change after freeze for the five defects at the ports, the
idle power check at SS and the reset bypass comment), with build/ an empty
folder, started 2026-12-28 08:09:31 UTC and stopped at 11:21:05 UTC
(3 h 11 min 33 s, ``/usr/bin/time``: peak resident memory 38.2 GB, in the
detailed route) with make's exit status 2, in the ECO stage. Testbench
simulations shared the machine during its first hour. It reached no
sign-off; the figures below are the flow's own, read from its logs.

Stages
------

From the databases' times of writing and the logs' elapsed times:

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures
   * - synthesis
     - 08:11
     - 97,529 cells (``synth_stat.txt``; the frozen RTL gave 96,922 in r26)
   * - floorplan, placement
     - 08:18:18
     - global placement 4 min 38 s
   * - clock tree
     - 08:31:51
     - 13 min 32 s; ``core_clk`` arrivals 287.6 / 291.9 / 320.7 / 353.5 /
       361.0 ps (min, 1%, median, 99%, max) on the estimate, 257 leaf nets
       padded; lane 1 to 3 gates got 7 of their 17 output flops moved onto
       their leaf, lane 0's gate none (FLW-0935)
   * - global route
     - 08:41:55
     - 10 min 5 s; 0 overflow; setup -58.04 ps before its repairs (a clock
       gate enable), +8.75 ps after; hold -13.48 ps before, 276 and 51
       endpoints under the margin in two passes, 225 mended with chains,
       454 cells added or resized, hold -1.80 ps after
   * - detailed route
     - 09:38:55
     - 0 violations after the router's iterations; 644,649 um
   * - route stage, repair round 1
     - 10:12:51
     - extraction: setup +31.64 ps, hold -0.66 ps, 26 slew misses; 7
       buffers on 6 nets by the slew repair, 120 of 125 hold endpoints
       under 8 ps mended with chains, 128 cells changed
   * - round 2
     - 10:45:07
     - setup +31.65 ps, hold +6.26 ps, **22 slew misses**; the slew repair
       found one net and changed nothing; 5 of 10 hold endpoints mended
   * - round 3
     - 11:17:52
     - setup +31.65 ps, hold +5.95 ps, 22 slew misses; again nothing for
       the slew; 1 of 6 hold endpoints mended
   * - fill
     - 11:18:15
     -
   * - ECO
     - stopped 11:21:05
     - setup +31.65 ps, hold +6.26 ps, 22 slew misses; the stage's repair
       stopped on ``[ERROR EST-0104] inconsistent parasitics state``
       (``eco.tcl`` line 110)

The 22 slew misses
------------------

Read on the filled database with its extraction (``report_check_types
-max_slew -violators``, with ``test_mode`` held and free: 22 either way),
every one is a ``C`` input of a NAND3x1 on one net, ``net10431``: a
BUFx24 placement buffer at (115, 95) um that drives 65 loads (64 NAND3 and
an AO21, 79.5 to 97.4 fF, 22.5 fF of it wire) of a balance FIFO's write
select in slice 1, substream 3. The slews read 321.6 to 333.8 ps against the
320 ps limit, at the fast corner. The driver's own output slew is 24.0 ps at
SS; the wires add 96 ps of delay on the way to the pins about 30 um south of
it, and the slew there reads 289 ps at SS. The resizer's slew repair counted
the net in rounds 2 and 3 and changed nothing, since a larger driver does
not shorten the wire; the three rounds therefore ended with the same misses,
and the ECO stage, the first of any run to find a miss on the filled
database, stopped in its repair.

The ECO stage's stop: its lane pin step swaps 68 pin cells to SLVT after
the extraction is read. Read after the swap (a trial on r28's filled
database), the same repair ran without EST-0104.

What changed for the next run (0c15071)
---------------------------------------

- ``flow/scripts/slew_split.tcl``: after the resizer's repairs, each signal
  net that still misses the slew limit at load pins gets one BUFx12f in
  front of its far loads (those at least half as far from the driver as its
  farthest missing pin), placed at their centroid. On r28's filled database
  it put 37 of the 65 loads behind one buffer at (121.6, 79.5) um, and the
  estimate then read no slew miss (the trial's legalization stopped on the
  fillers, which the route stage does not have). It runs in the route
  stage's repair rounds and in the ECO stage; it reads the pins from the
  checker's report and stops on an unparsed line or a count that differs
  from the checker's.
- ``eco.tcl`` reads the parasitics after the lane pin swap, and removes the
  fillers before it legalizes repaired cells (filler placement follows).
- The route stage is redone from r28's global route: run r29.

What did not run
----------------

The ECO and threshold voltage stages' outputs, the lane clock step, the
final stage, the views, sign-off and every own check. No figure of r28's is
a sign-off figure.
