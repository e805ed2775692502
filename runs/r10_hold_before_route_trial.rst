r10: hold mended before the detailed route, trial on r08's placement
=====================================================================

Run r08 left 2,281 hold endpoints to its ECO stage, whose detailed route then
cost a full pass over the die. This trial reran the tree stage and the global
route stage of the flow, changed as below, on r08's placed database
(``3_place.odb`` of the frozen RTL, copied into a work folder of its own),
through ORFS's ``do-cts`` and ``do-5_1_grt`` on 4 threads, beside r09's ECO
stage. It stopped at global route; it was not routed in detail.

Changes, each from a figure of r08:

- tree stage (6bf6439): the endpoints that the resizer's hold repair leaves
  under the margin (8 ps) get chains of HB1xp67 buffers in front of their own
  pins, in up to three passes. The resizer buffers at the driver, and stops
  where the driver also feeds a path short of setup slack: in r08 it ended at
  -57.8 ps, on scan inputs fed by flops on critical functional paths;
- tree stage (6bf6439): a clock gate that drives its registers directly gets
  a tree when they spread over more than 20 um (30 um before). An own read of
  r08's final layout at TT (``flow/scripts/clock_pin_drivers.tcl``, with
  sign-off's TT parasitics of that layout) found 114 clock pins over 60 ps
  (sign-off counts 109); 96 of them sat on nine such gates, 25 registers each,
  spread over 27 to 30 um;
- global route stage (92604d3): the same chains, with the global routes'
  parasitics, before the detailed route; the new cells alone are legalized
  and routed incrementally.

The ideal-clock hold slack of the scan inputs was read first, on r08's
placement: 14,931 scan inputs have less than 20 ps of hold slack and one is
negative. A scan input's own path (clock to QN, then the wire) gives about
8 ps, so any capture clock later than its launch by more than that, and the
8 ps margin, needs a buffer; this is why the resizer inserts about one
buffer per scan input.

Figures, from the stages' own lines:

::

   [INFO FLW-0936] 471 clock nets get a tree, 45 gates drive their registers directly
   [INFO RSZ-0046] Found 15759 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 17188 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -60.47
   [INFO FLW-0939] pass 1: 4663 hold endpoints under the margin after repair, 4654 mended with buffer chains
   [INFO FLW-0939] pass 2: 1298 hold endpoints under the margin after repair, 1289 mended with buffer chains
   [INFO FLW-0939] pass 3: 218 hold endpoints under the margin after repair, 209 mended with buffer chains
   worst slack min -15.45
   Elapsed time: 14:39.52

   (global route)
   Total          4467738       1123009           25.14%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 849923 um
   worst slack min -96.98
   [INFO FLW-0940] global route, pass 1: 2791 hold endpoints under the margin, 2735 mended with buffer chains
   [INFO FLW-0940] global route, pass 2: 1043 hold endpoints under the margin, 985 mended with buffer chains
   [INFO FLW-0940] global route, pass 3: 375 hold endpoints under the margin, 317 mended with buffer chains
   [INFO FLW-0941] global route: 4966 hold buffers added
   worst slack min -3.77
   worst slack max -120.44
   Elapsed time: 55:23.92

Read in a session of its own on the tree stage's database (placement
parasitics, clock wires at M5's resistance as in the stage), 2 endpoints
missed hold after legalizing, the worst -14.5 ps (two packer data inputs
whose setup slack kept their chains short). The same read on r08's tree
stage gave 2,275 endpoints at global route (worst -60.1 ps).

At global route the trial showed 1,190 endpoints under 0, worst -97 ps: the
scan inputs of the lane FIFO's entries. Their clock leaf, below the entry's
own gate (a tree in both runs), got one more latency pad than in r08 (a
BUFx2 ahead of its BUFx12 pad; the median that the pads aim at rose from
425.2 to 427.1 ps), and with the global routes its registers' clock read
107 ps later than r08's. How much of that the new pad and its wire take was
not read. The tree stage's chains had been sized on the placement estimate;
the global route stage's chains mended these, at a cost of 35 minutes more.

What this shows:

- hold can be met before the detailed route: -3.8 ps left at global route,
  against 2,275 endpoints and -60.1 ps for r08, so the ECO stage should have
  tens of cells to place, not thousands. This is not yet shown on a routed
  layout;
- the price is 11,799 chain buffers (6,833 at the tree stage, 4,966 at
  global route; 688 um2 of HB1xp67) on top of the resizer's 17,188, against
  16,829 and 2,281 endpoints left in r08: 130,165 instances at global route
  (fill and taps not counted) against 117,930 for r08. Stitching the chains
  by clock leaf after the tree, so that most scan steps stay on one leaf,
  may give fewer; with about 8 ps of own slack per scan input against the
  8 ps margin, how many it would save is not known, and it is not done;
- the latency pads are sized on the placement estimate, and a leaf with one
  pad more read 107 ps later at global route. What that does to the skew
  at SS, already over its limit, is read only on a routed layout, which this
  trial did not reach.

Register file clock pins (3a043f7)
----------------------------------

Of the 114 clock pins over 60 ps in the own TT read of r08 (the diagnosis
``flow/scripts/clock_pin_drivers.tcl`` on r08's final layout before the ECO,
with sign-off's TT parasitics of that layout), the 18 that
were not on the nine direct gates sat on three leaves that also carried a
register file's two clock pins (12 pins; 25 fF a clock pin in the macro's
Liberty view, as much as forty flops) and on three buffers of ``core_clk``'s
root tree (6 pins). Each register file's pins
now get a leaf buffer of their own, beside the chosen leaf's buffer and fed
from the same net. The tree stage was run again on the same placement with
this change (``do-cts``, 4 threads, 15 min; hold passes 4,577, 1,281 and 208,
as before), and the clock pins were read at TT with the placement estimate
(clock wires at M5's resistance) in a session of their own, by the same
diagnosis with a 45 ps threshold:

::

   tree stage of 92604d3:  over 45 ps: 25, worst 106.7 at _173364_/CLK
   tree stage of 3a043f7:  over 45 ps: 11, worst 106.7 at _173364_/CLK

The worst pin is unchanged: it is the clock pin of a first-level gate on
``core_clk``'s root tree. The two level-1 buffers of that tree drive the
first-level gates where placement put them, from x = 3 um to x = 139 um,
so each drives up to 140 um of wire. The specification puts those gates
beside the west pin; placing them there would shorten these wires and
lengthen their enable paths, whose worst already misses setup at SS by
30.5 ps (r08). This is not done.

The global route stage was then run on that tree (``do-5_1_grt``, 4 threads,
45 min), with the hold chains of 92604d3:

::

   Total          4467743       1122269           25.12%             0 /  0 /  0
   worst slack min -100.18
   [INFO FLW-0940] global route, pass 1: 2576 hold endpoints under the margin, 2571 mended with buffer chains
   [INFO FLW-0940] global route, pass 2: 905 hold endpoints under the margin, 900 mended with buffer chains
   [INFO FLW-0940] global route, pass 3: 272 hold endpoints under the margin, 267 mended with buffer chains
   [INFO FLW-0941] global route: 4608 hold buffers added
   worst slack min 5.06
   worst slack max -118.87

Hold is met at global route on the flow's own estimate, at both corners,
with 4,608 buffers at this stage and 11,335 chain buffers in all (129,399
instances, fill and taps not counted). This is the flow of 3a043f7, the one that
the next ``make signoff`` runs.
