r09: `make signoff` continued on r08's build with the extracted ECO stage
==========================================================================

Run r08's ECO stage read the global routes' parasitics, buffered every data
wire over 40 um, and its detailed route stopped on DRT-1231. For this run
the ECO stage was changed (6e23fe6, 1da759b) and ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` was run again in r08's clone, pulled to 1da759b.
The stages' stamps hold the hash of their inputs, and nothing up to the
detailed route had changed, so make took synthesis to the filled routed
database from r08 as they were and began at the ECO stage.

Changes to the ECO stage:

- the routed database is extracted first, in a session of its own
  (``eco_extract.tcl``, OpenRCX with the platform's rules), and the stage
  reads that SPEF for each corner, over the global-route estimate that it
  keeps for the nets it changes;
- slew and load are repaired with margins (10%) on those parasitics, in
  place of the 40 um wire cap, which had buffered 505 nets in r08;
- the detailed route gets the flow's own route settings.

The ECO stage's own lines (times are the router's own):

::

   worst slack max -125.38     (extracted parasitics, both corners)
   worst slack min -55.80
   tns max -7226.11
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0094] Found 69 endpoints with setup violations.
   [INFO RSZ-0051] Resized 301 instances: 234 up, 0 up match, 0 down, 67 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0952] 2117 hold endpoints fail, 2117 mended with buffer chains
   [INFO FLW-0951] 2526 cells added or resized

   round 1
   [INFO DRT-0199]   Number of violations = 5888.      (first iteration, 39 min, 38.5 GB)
   [INFO DRT-0199]   Number of violations = 3382.      (second iteration, 41 min)
   [ERROR DRT-1231] Pin gen_slice\[0\].u_slice.gen_substream\[0\].u_packer.write_data\[13\]_reg/SE does not have access point
   [WARNING FLW-0953] ECO detailed route round 1 stopped on 1 pins without access point, 1 nets freed

   round 2
   [INFO DRT-0199]   Number of violations = 9283.      (first iteration)
   [INFO DRT-0199]   Number of violations = 6766.      (second iteration)
   [ERROR DRT-1231] Pin gen_slice\[2\].u_slice.gen_substream\[3\].u_balance_fifo.slot_data\[125\]_reg/SI does not have access point
   [WARNING FLW-0953] ECO detailed route round 2 stopped on 1 pins without access point, 1 nets freed

With the extracted parasitics the stage changed 2,526 cells against r08's
3,464: one slew buffer against 511, and 2,117 hold endpoints against 2,281.
The worst setup that the stage reads (-125 ps, ``phy_lane1_data[2]``) is at
the lane pins, whose generated clocks mix the two corners loaded here;
sign-off reads them one corner at a time and passes them. The stage resized
301 cells while a lane pin stayed its worst endpoint; the ECO stage now
repairs neither setup nor hold at the lane pins (011685f).

Round 1 stopped in the third iteration on the same pin as r08's, the test
enable of slice 0's packer flop ``write_data[13]``, with 2,526 cells changed
instead of 3,464. Round 2, with that net's wires destroyed, stopped in its
third iteration too, at half of it, on a scan input of slice 2's balance
FIFO. Both rounds stop in the third iteration, the last one in which the
router treats the existing wires as given (its incremental mode) before it
rips up nets to mend violations.

Before round 3 had finished its first iteration, the run was stopped, 3 h
32 min in: a third round and the final stage, sign-off and the own checks
could not have followed within the session. ``make signoff`` therefore did
not finish for the second time, and again at the ECO stage's detailed route.

Pin access before the route
---------------------------

To see whether the pins that the router stops on can be found before the
route, the ECO stage was run again to the point before its detailed route,
in a session of its own on 4 threads, followed by the router's
``pin_access`` and a count of the signal pins without a preferred access
point in the database (the diagnosis ``flow/scripts/diag_pin_access.tcl``;
the lines below are from its first form, which printed every pin of the
failing flop):

::

   probe: SE net net12440 pref 1 all 1       (write_data[13]_reg, the pin of both r08 and r09 round 1)
   probe: 0 of 407099 signal pins without a preferred access point

Every signal pin has an access point after pin access, the failing one
included. The stop does not come from pin access; it comes later, when the
router rips up a net that it had kept. So these pins cannot be listed
beforehand this way, and each further round costs a full pass of the
router's first iterations (about 1 h 30 min on this block).

Fixed wires, a trial
--------------------

If the router stopped only where it rips up a net that the ECO had not
touched, fixing those nets would avoid the stop. The ECO stage of 011685f
(no repair at the lane pins) was run on r08's routed database in a session
of its own on 8 threads, with one change before its detailed route: every
net that kept its wires was given the wire type FIXED, so that the router
cannot rip it up, and only one round was allowed. The script was a copy of
``eco.tcl`` with that loop added; it was not committed, since it is not a
stage of the flow.

::

   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0952] 2117 hold endpoints fail, 2117 mended with buffer chains
   [INFO FLW-0951] 2361 cells added or resized
   [INFO FLW-0960] experiment: 116365 routed nets fixed
   [INFO DRT-0199]   Number of violations = 4996.      (first iteration, 39 min)
   [INFO DRT-0199]   Number of violations = 3244.      (second iteration, 36 min)
   [ERROR DRT-1231] Pin gen_slice\[0\].u_slice.gen_substream\[0\].u_packer.write_data\[13\]_reg/SE does not have access point

Without setup repair at the lane pins the stage resized one cell instead of
301. The router stopped again on the same pin, 4 minutes into its third
iteration, with every other wire fixed. So the stop does not come from
ripping up a net that the ECO left alone: the pin's net is one that the
router routes anew here (whether it is the net that the slew repair
buffered was not read). The same pin stopped the ECOs of r08 and r09, with
different edits, each time in the third iteration, the last one of the
router's incremental mode; r08's full detailed route, which starts with no
wires, routed it without a stop. Getting past it is the next run's first
task: with hold mended before the detailed route (r10), the ECO stage
should change tens of cells instead of thousands, and the stop depends on
whether a rerouted net meets such a pin.
