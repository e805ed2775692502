Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 5% derate, locked uncertainties) with the parasitics of the stage
reached; hold is at the fast corner. Records of each run are beside this
table. ``signoff.csv`` is generated, not written by hand: ``signoff run
signoff/whanganui_ssm.toml --record`` wrote it from the whole run of r12
(the routed frozen RTL after its ECO stage, in ``make signoff``), and
sign-off's record check compares later runs with it. ``views_excerpt.rst`` is
generated as well: ``make views-excerpt`` wrote it from the hand-off views
that ``make views`` built from r12's final layout.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - r01 first synthesis, 4 slices
     - 0812be6 (parent)
     - synthesis
     - -64.5 (ideal clocks, no wires)
     - -5,600
     - not read
     - n/a
     - n/a
     - 126,479 cells
   * - r02 trial placement, 4 slices
     - 0812be6 (parent)
     - detailed placement
     - -96.5 (``core_clk``)
     - -231,686 (all groups)
     - not read
     - 1.59% of tiles at global placement
     - n/a
     - die 171.8 x 257.6 um, 53.2% utilization
   * - r03 placement, 3 slices
     - e2449fe
     - detailed placement
     - +28.5 (``core_clk``), -103.1 (lane outputs, ideal clocks)
     - -4,024 (lane outputs only)
     - -9.7 (ideal clocks)
     - not read
     - n/a
     - die 150.6 x 225.7 um, 53.16% utilization
   * - r04 stock clock tree trial
     - e2449fe
     - clock tree
     - -150.7 (gate enables)
     - -1,207
     - -296.3
     - n/a
     - n/a
     - 9,799 hold buffers added
   * - r05 clock tree scripts, not completed
     - 9e59875
     - clock tree, stopped in hold repair
     - -77.9 (lane window)
     - not read
     - -71.9 (flow session)
     - n/a
     - n/a
     - 10,431 hold buffers when stopped
   * - r06 designed clock tree, first routed layout
     - b44bf7e, ae5418c (RTL 1c4ba9d)
     - GDS and a whole sign-off run (FAIL)
     - -56.3 (routed, SS)
     - -1,156
     - -109 at SS, -82 at FF (routed, sign-off)
     - 0 (24.07% of resources used)
     - 0 (router and DRC)
     - die 33,638 um2, 113,985 cells, 59.8% utilization
   * - r07 frozen RTL, clock tree
     - ee0060d (RTL d8c885f)
     - clock tree
     - -99.0 (flow session, lane pins)
     - not read
     - -80.9 (flow session)
     - n/a
     - n/a
     - 115,304 cells after the tree, 16,619 hold buffers
   * - r08 frozen RTL, ``make signoff`` from a clean checkout
     - eefe24a (RTL d8c885f)
     - detailed route with 0 violations; the ECO stage's route stopped
       (DRT-1231) and was not completed; final layout, GDS and a whole
       sign-off run (FAIL on two stale pending rows; slack, clocks and
       electrical open) on the routed database before the ECO
     - -30.5 (routed, SS, sign-off)
     - -30.5 (1 endpoint)
     - -48.2 at SS, -55.1 at FF (routed, sign-off)
     - 0 (24.63% of resources used)
     - 0 (router and DRC)
     - die 33,934 um2, 117,915 cells, 61.4% utilization
   * - r09 ``make signoff`` continued on r08's build, ECO stage on
       extracted parasitics
     - 1da759b (RTL d8c885f)
     - ECO stage: 2,526 cells changed; its detailed route stopped on
       DRT-1231 in the third iteration of rounds 1 and 2 (two different
       pins); stopped in round 3, not completed
     - -125.4 (ECO session, lane pins, both corners)
     - -7,226 (ECO session)
     - -55.8 (ECO session, extracted, 2,117 endpoints)
     - n/a (routed database of r08)
     - 3,382 open when round 1 stopped
     - as r08
   * - r10 hold mended before the detailed route, trial on r08's placement
     - 6bf6439, 92604d3, 3a043f7 (RTL d8c885f)
     - global route
     - -118.9 (flow session, both corners)
     - not read
     - +5.1 at global route with 3a043f7 (-3.8 with 92604d3; flow
       session), 2,275 endpoints under 0 for r08 there
     - 0 (25.12% of resources used)
     - n/a
     - 129,399 instances at global route (fill and taps not counted), 11,335
       chain buffers beside about 17,000 of the resizer
   * - r11 ``make signoff`` from a clean clone, hold mended before the
       detailed route
     - d817793 (RTL d8c885f)
     - detailed route from no wires clean; ECO stage (16 cells changed)
       stopped on DRT-1231 in its route on existing wires, not completed;
       the routed database before the ECO taken to the final layout, the
       whole sign-off run and the own checks
     - -20.0 at SS (sign-off, 5 endpoints)
     - -44.3 at SS (sign-off)
     - -3.7 at SS (1 endpoint), -6.4 at FF (6) (sign-off)
     - 0 (25.12% of resources used)
     - 0 (router and DRC)
     - die 33,934 um2, 129,384 cells, 63.5% utilization
   * - r12 ``make signoff`` to its end: r11's build, the ECO stage routed
       from no wires, the final stage, the whole sign-off run and the own
       checks
     - ac78d53 (RTL d8c885f)
     - final layout, whole sign-off run (SIGNOFF OPEN), own checks
     - -2.2 at SS (sign-off, 1 endpoint)
     - -2.2 at SS (sign-off)
     - -1.1 at SS (1 endpoint), -3.8 at FF (2) (sign-off)
     - 0 (25.12% of resources used)
     - 0 (router after the ECO route, and DRC)
     - die 33,934 um2, 129,394 cells, 63.5% utilization
   * - r13 first-level gates beside the pin and cloned gates, trial on
       r11's placement (tree stage, then a global route read by the clock
       path diagnosis)
     - 5972307 (RTL d8c885f)
     - global route (no hold mending)
     - -111.4 (flow session, both corners, lane pins as in r11)
     - not read
     - +3.4 after the tree stage (flow session; -15.5 in r11)
     - 0 (24.39% of resources used)
     - n/a
     - 122,368 instances after the tree stage (130,192 in r11);
       ``core_clk`` insertion at SS 363.7 ps (placement estimate), 365.2 ps
       (global routes), skew 80.0 ps
   * - r14 the rebuilt tree stage from a clean clone, stopped at global
       route in one session; in the next, the detailed route with the route
       stage's repair rounds in the router's session, then the final stage,
       the whole sign-off run and the own checks (no ECO stage)
     - 26e99cb, 1daadbf, then 6b995aa (RTL d8c885f)
     - final layout, whole sign-off run
     - +1.4 (sign-off, every corner and mode)
     - 0
     - +0.8 (sign-off); 1,564 chain buffers in the repair rounds
     - 0 (24.40% of resources used)
     - 0 (router and DRC), 636,371 um, 1,203,502 vias
     - 120,595 cells; SIGNOFF FAIL from 3 unclocked flops (fixed in 8d093f8)
       and clock pin slew on 11 pins; ``core_clk`` insertion 347.2 ps at SS,
       skew 82.1 ps at SS and 77.3 ps at FF
   * - r15 hold slack shift per endpoint on r11's build (tree stage and
       global route estimates against the routed extraction)
     - 24f3d9e, 54aa455 (RTL d8c885f)
     - measurement on r11's databases
     - n/a
     - n/a
     - 8 ps margin at about the first percentile of the global routes'
       shift (175 of 23,656 endpoints near it fall by more than 8 ps at FF)
     - n/a
     - n/a
     - n/a
   * - r15 scan chains ordered by the tree's leaves, on r14's placement
     - 68e1bcd (RTL d8c885f)
     - global route
     - -105.3 (flow session, both corners, lane pins)
     - not read
     - -3.4 at global route (flow session; 36 endpoints under the 8 ps
       margin, none a scan input)
     - 0 (24.58% of resources used)
     - n/a
     - 114,230 instances at global route (124,431 before); 7,653 resizer
       hold buffers and no chain buffers at the tree stage, 810 chain
       buffers at global route
   * - r16 tree stage and global route with the trunk rule, the lane pins
       set aside for setup, setup repair at global route and a point for
       every gate copy, on r14's placement
     - 8d093f8 (RTL d8c885f)
     - global route
     - +6.2 (flow session, both corners, lane pins aside; -50.8 in r14)
     - not read
     - -2.8 at global route (66 endpoints under the 8 ps margin)
     - 0 (24.66% of resources used)
     - n/a
     - 7,696 resizer hold buffers at the tree stage, no chains there, 1,122
       endpoints mended at global route; no clock gate without a clock
   * - r17 the merged flow of 638b94b on r14's placement (r14's build
       continued), stopped in the detailed route
     - 638b94b (RTL d8c885f)
     - detailed route, stopped in its ninth iteration
     - +7.5 at global route (flow session, lane pins aside)
     - not read
     - -3.2 at global route (57 endpoints under the margin)
     - 0 (24.64% of resources used)
     - 585 rect-only violations on M5 left by the double-width trunk rule,
       no legal width in the kit
     - 7,764 resizer hold buffers at the tree stage, no chains there
   * - r18 tree stage and global route with a 20 ps latency padding window
       (30 ps in the flow), on r14's placement
     - e7fce90 (RTL d8c885f), CLOCK_PAD_WINDOW=20
     - global route
     - +10.3 at global route (flow session, lane pins aside; +10.9 at 30 ps)
     - not read
     - -3.9 at global route (-3.6 at 30 ps)
     - 0 (24.67% of resources used)
     - n/a
     - tree estimate spread 65.5 ps (75.0 at 30 ps); 1,107 padding cells
       (607 at 30 ps), 111 of them on ungated branches (85); not adopted
   * - r19 the release run: ``make signoff`` from a clean checkout, 2 h 53 min
       on 8 threads; then its ECO stage again with the lane pin cells in SLVT
     - 8b06d3e (RTL d8c885f); ECO stage of 421eb7a
     - sign-off: SIGNOFF FAIL on slack only (lane 1 to 3's data over their
       window at SS)
     - -5.8 at the lane pins (output setup, 3 endpoints; -11.9 before the
       ECO stage); register setup +24.8
     - -13.7 at the lane pins (-36.4 before the ECO stage)
     - +0.46 (FF), +10.5 (SS)
     - 0 (24.64% of resources used)
     - 0 (detailed route and both repair rounds), DRC and LVS pass
     - 109,787 cells; 7,764 resizer hold buffers at the tree stage, 960
       endpoints mended at global route, 688 in the route stage's first
       round; core_clk insertion 336.3 ps and skew 72.5 ps at SS (67.5 ps at
       FF) pass
