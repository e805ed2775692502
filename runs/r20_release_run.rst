r20: the release run with the lane scan branches buffered
=========================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
13707a7 (r19's flow with the SLVT lane pin cells of the ECO stage and a
buffer on each lane output flop's scan branch at the tree stage), with
build/ an empty folder, started 2026-12-26 14:36:55 UTC. While it routed,
the clone was moved on to 3784e93, which changed only records, documents
and ``signoff/pending`` (the lane window rows of r19 taken out); no stage's
inputs changed, so sign-off read the pending list of 3784e93.

Tree stage (7:25) and global route (15:01):

::

   [INFO FLW-0946] 4 leaf nets with a register clock slew over 50 ps, 15 leaf buffer copies added
   [INFO FLW-0938] 445 leaf nets padded, 548 delay buffers. core_clk arrivals 289.7 / 294.3 / 323.5 / 355.8 / 364.7 ps (min, 1%, median, 99%, max)
   [INFO FLW-0971] 68 lane output flops, 68 scan branches buffered beside their flop
   [INFO FLW-0944] 85 clock trunk nets at double spacing
   [INFO RSZ-0046] Found 3709 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7722 hold buffers.
   [INFO FLW-0940] global route, pass 1: 950 hold endpoints under the margin, 920 mended with buffer chains
   [INFO FLW-0940] global route, pass 2: 62 hold endpoints under the margin, 32 mended with buffer chains
   [INFO FLW-0940] global route, pass 3: 31 hold endpoints under the margin, 1 mended with buffer chains
   [INFO FLW-0941] global route: 1087 cells added or resized
   worst slack min -4.01
   worst slack max 10.91

Route stage (1:51:06), after a detailed route with 0 violations:

::

   [INFO FLW-0959] worst setup slack 27.11 ps, worst hold slack -13.10 ps, 143 slew misses
   [INFO FLW-0952] 741 hold endpoints under 8 ps, 719 mended with buffer chains
   [INFO FLW-0951] 730 cells added or resized
   [INFO FLW-0958] route repair round 1: 730 cells changed, 1522 nets without wires, detailed route in the router's session
   [INFO FLW-0959] worst setup slack 27.08 ps, worst hold slack 0.26 ps, 0 slew misses
   [INFO FLW-0957] route repair round 2: no setup, hold or slew miss, nothing to change

ECO stage:

::

   [INFO FLW-0962] 136 lane pin cells, 68 set to SLVT, all dont_touch
   [INFO FLW-0959] worst setup slack 27.08 ps, worst hold slack 0.26 ps, 0 slew misses
   [INFO FLW-0954] no setup, hold or slew miss on the extraction: nothing to repair

Sign-off, first pass: slack passed for the first time, and the grid check
failed on the new buffers:

::

   PASS  slack        39 of 39 items passed, 319 s
   FAIL  grid         6 of 7 items passed, 54 s
           fail pins: 136 supply pins are on no net of their kind (global_connect ties cells that were added late): lane_scan_branch13479/VDD, lane_scan_branch13479/VSS, lane_scan_branch13478/VDD, lane_scan_branch13478/VSS, lane_scan_branch13477/VDD and 131 more

Every other check that had reported by then passed (lock, placement, size,
structure, bench, design, crossings, coverage, equiv, macros, mutants, lvs,
parasitics, electrical, corners). OpenROAD's ``global_connect`` leaves the
supply pins of dont_touch cells open, and the lane scan branch buffers are
dont_touch from their start; their rails reach them, so LVS passed. The
run was stopped at 17:12 UTC, in sign-off. Fix (eeba24e): the ECO stage ties
every open supply pin to its supply (FLW 972; 136 on r20's final
database), clearing dont_touch around the connection, which the database
refuses otherwise.

Second pass, from the ECO stage
-------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the same clone and
build, pulled to eeba24e (only the ECO stage's script changed, so make
redid the ECO stage, the final stage, sign-off and the own checks), started
17:12:57 UTC.

::

   [INFO FLW-0962] 136 lane pin cells, 68 set to SLVT, all dont_touch
   [INFO FLW-0954] no setup, hold or slew miss on the extraction: nothing to repair
   [INFO FLW-0972] 136 open supply pins tied to their supply
   PASS  grid         7 of 7 items passed, 58 s
   PASS  slack        39 of 39 items passed, 334 s
   SIGNOFF PASS whanganui_ssm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off: SIGNOFF PASS, 28 checks passed (lock, placement, size, structure,
grid, bench, design, crossings, coverage, equiv, macros, mutants, lvs,
electrical, parasitics, corners, slack, power, gatesim, drc, ir, routing,
rtl, constrained, clocks, exceptions, sdc, goals). Its figures: 109,838
cells, 638,612 um of wire, 1,154,775 vias, 0 router and 0 DRC violations,
IR drop 0.95% (6.7 mV), 52.3 mW. Worst slacks in ``func``: register setup
+27.1 ps at SS (a balance FIFO read pointer to a gate copy's enable), hold
+14.5 ps at SS and +0.26 ps at FF (a packer register to a balance FIFO
slot); lane pins: output setup +3.0 ps at SS (lane 1's hs_req), +11.9 ps at
FF, output hold +12.4 ps at SS and +20.7 ps at FF. ``runs/signoff.csv`` is
this run's record.

The own clock check at SS:

::

   clocks slow func: core_clk insertion       min 262.7 mean 294.7 max 336.4 ps over 17491 register clock pins, limit 350 ps  PASS
   clocks slow func: core_clk skew            73.7 ps global, max minus min late arrival over all 17491 register clock pins, limit 80 ps  PASS
   clocks slow func: register file clocks     min 280.9 max 323.5 ps, spread 42.5 ps over 30 pins of 15 macros, insertion limit 350 ps  PASS
   clocks slow func: lane_clk insertion       min 159.6 mean 175.4 max 187.9 ps over 100 register clock pins, limit 350 ps  PASS
   clocks slow func: lane 0 window            min -14.3 max +23.8 ps over 17 outputs, common path credit 27.6 to 27.6 ps, limit +/-40 ps  PASS
   clocks slow func: lane 1 window            min -9.8 max +36.0 ps over 17 outputs, common path credit 21.7 to 26.1 ps, limit +/-40 ps  PASS
   clocks slow func: lane 2 window            min -16.5 max +22.1 ps over 17 outputs, common path credit 19.5 to 24.1 ps, limit +/-40 ps  PASS
   clocks slow func: lane 3 window            min -17.6 max +22.5 ps over 17 outputs, common path credit 19.5 to 24.8 ps, limit +/-40 ps  PASS
   clocks slow func: forwarded clock spread   29.5 ps, late arrivals 279.8 264.4 250.4 258.7 ps at phy_lane0_clk to phy_lane3_clk, limit 150 ps  PASS

Lanes 2 and 3 came down by about 21 ps of late data against r19 (+43.1 and
+42.8 ps to +22.1 and +22.5 ps); lane 1's worst, now its hs_req, by 8.8 ps,
which leaves it 4.0 ps under the window's edge.

The own checks at FF and the rest, on the same layout (``make signoff``
ended with exit 0 at 17:52:41 UTC):

::

   clocks fast func: core_clk insertion       min 164.2 mean 193.1 max 233.6 ps over 17491 register clock pins, limit 350 ps  PASS
   clocks fast func: core_clk skew            69.4 ps global, max minus min late arrival over all 17491 register clock pins, limit 80 ps  PASS
   clocks fast func: lane 1 window            min -3.5 max +27.1 ps over 17 outputs, common path credit 12.5 to 15.2 ps, limit +/-40 ps  PASS
   clocks fast func: lane 3 window            min -9.3 max +15.0 ps over 17 outputs, common path credit 10.6 to 14.1 ps, limit +/-40 ps  PASS
   idle to workload ratio 14.61% (limit 15%)
   IDLE POWER PASS
   check_scan: passed, 17757 scan flops on 10 chains, as the chain file gives them
   SCAN-SHIFT PASS
   RESET-X PASS
   slvt check: 6198 of 109838 cells SLVT, 5.64%, limit 28%
   OUTLINE PASS

``make check-outline``, ``make release-excerpts`` and ``make picture
PICTURE_STAGE=6_final`` then wrote ``runs/release_*.rst`` and
``runs/6_final.png`` from this layout. Not done on it yet: the hand-off
views (``make views``), and an uninterrupted clean run of eeba24e.
