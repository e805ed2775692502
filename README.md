# Whanganui-SSM

Whanganui-SSM is the DSC substream multiplexer and DSI packetizer of a phone
display host. It takes coded groups from three DSC slice encoders at 850 MHz,
multiplexes each slice's substreams into mux words in the order that the
receiver's decoder requests them (VESA DSC 1.2, section 6.8), cuts each
slice's stream into one chunk per line, joins the chunks of a line into one
DSI long packet with header ECC and CRC-16, and stripes the packet over four
D-PHY lanes at 187.5 MHz. Software sets the picture and slice geometry over
APB. It is one flat hard block in ASAP7, with 15 SRAMs, four clocks and two
modes (`func` and scan `shift`).

![routed layout, run r23](runs/6_final.png)

The picture is the final layout of the frozen RTL from run r23: three
slice bands, slice 0 at the north, each with its four balance FIFOs as two
facing pairs and its chunk buffer at the east end, the encoder pins on the
west edge and the PHY lanes on the east edge.

**Status: SIGNOFF PASS on run r23; release 1.0.1 is commit e35014b.** The RTL is frozen at
commit d8c885f (see RTL freeze below). Run r23 is one uninterrupted `make
signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout of 6203a27
with an empty build folder (2026-12-27, 4 h 6 min 6 s on 8 threads of a machine
with 15 cores and 47 GB, shared with other jobs for most of the run): it
ended `SIGNOFF PASS whanganui_ssm: 28 passed`, every own check passed and
make exited with status 0. Every layout figure in the table below, the
release excerpts, the picture, the east-edge pin table of the integration
notes and the hand-off views come from r23 (runs/r23_release_run.rst).
Each release is named by its commit in the release notes, with its run,
verdict and figures. From 6203a27 to the commit of release 1.0.1 only
records, documents, the views kept in `views/` with their manifest, the
sign-off configuration's `rebuilt` entries, the own checks of `make
signoff` and the power breakdown changed, none of them an input of a flow
stage. A whole `signoff run` on r23's build with the release commit's
configuration passed with its `rebuilt` check (runs/r23_release_run.rst).
Nothing is signed off beyond what `signoff run` judged; the open items are
listed below.

**Release 1.1 (power and area recovery) is not released yet.** Its flow
ran as r25 (runs/r25_flow_run.rst), whose hand-off views are the ones now
kept in `views/` and whose figures are in `runs/signoff.csv`; release
1.0.1's views are at its commit. r25 was restarted five times, so it is
not the clean run that signs a release off: its `signoff run` passed 28
checks and failed only `rebuilt`, which compared the views kept before it;
with its own views and record kept, a whole `signoff run` on its build
ended `SIGNOFF PASS whanganui_ssm: 30 passed`. The release run is one
clean `make signoff SIGNOFF_ARGS=--record` of the release commit, which
must reproduce r25's views byte for byte.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| `core_clk` setup at SS | 1.176 ns | frozen RTL, final layout: +27.1 ps worst register setup at SS (a balance FIFO read pointer to a gate copy's enable), met | r23, 6203a27 |
| hold at SS and FF | no negative slack | frozen RTL, final layout: +13.5 ps at SS, +0.26 ps at FF (sign-off, `func` and `shift`), met | r23, 6203a27 |
| `shift` setup at SS, after placement | 10 ns | +540.1 ps | r03, e2449fe |
| `core_clk` insertion | at most 350 ps | frozen RTL, final layout: 335.9 ps at SS (mean 294.4), 233.2 ps at FF, register file pins 281.0 to 322.7 ps at SS, met; the tree stage's estimate was 364.7 ps. r14: 347.2 ps | r23, 6203a27; r14, 6b995aa |
| `core_clk` skew | at most 80 ps | frozen RTL, final layout: 73.1 ps at SS, 68.6 ps at FF, met; r14: 82.1 ps at SS | r23, 6203a27; r14, 6b995aa |
| `lane_clk` insertion | at most 350 ps | frozen RTL, final layout: 187.9 ps at SS, 124.8 ps at FF | r23, 6203a27 |
| lane outputs against their forwarded clock | +/-40 ps at SS and FF | frozen RTL, final layout: -17.6 to +36.0 ps at SS, -9.3 to +27.1 ps at FF, all four lanes, met (4.0 ps of margin at SS on lane 1); sign-off's output setup +3.0 ps at SS. r19: up to +50.9 ps at SS | r23, 6203a27; r19 |
| four forwarded clocks | within 150 ps | frozen RTL, final layout: 29.5 ps at SS | r23, 6203a27 |
| routing | no overflow, no violation | frozen RTL: global route 0 overflow; detailed route and the repair round's route 0 violations, 638,645 um, 1,154,967 vias | r23, 6203a27 |
| lane bits per HS cycle, sustained workload | at least 63.5 | 64.0 | bench, d8c885f |
| groups per `enc_valid` cycle, sustained workload | at least 1.0 | 1.0 | bench, d8c885f |
| testbench on the RTL | all runs pass | 12 of 12 pass | bench, d8c885f |
| RTL coverage, lines and branches | 90% | 99.3% lines, 98.9% branches (in CI) | coverage, ee0060d |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (one survivor, see the verification plan) | mutants, ee0060d |
| planned size | about 50,000 instances, 100,000 cells ceiling | 96,937 cells at synthesis of the frozen RTL; 109,836 on the final layout (120,595 on r14's) | d8c885f; r23, 6203a27 |
| outline | 2:3 at 53% starting utilization; die at most 33,934 um2 (the locked goal) | die 150.336 x 225.720 um, 33,934 um2, fixed at RTL freeze; the final die equals it (`make check-outline`, runs/release_outline.rst) and sign-off's goals pass | d8c885f; r23, 6203a27 |
| SLVT share | at most 28% of cells | 5.64% of 109,836 cells on the final layout (`make check-slvt`) | r23, 6203a27 |
| no control output unknown after reset (four-state) | every control output known | pass (`make reset-x`) | 5789b5b |
| scan shift through every chain | every chain shifts | all ten chains (17,757 flops) shift on the final netlist, and match the chain file (`make scan-chains`) | r23, 6203a27 |
| static IR drop | 3% per rail | 0.95% (6.7 mV), fed at the M9 straps | r23, 6203a27 |
| idle to full-load standard-cell power | at most 15% | 14.61% at TT (runs/release_idle_power.rst); release 1.0 measured again with the breakdown script: 14.59% from the sum of the cells, 14.61% from `report_power`'s totals (runs/r21_power_breakdown.rst) | r23, 6203a27; r21, 6cb450c |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, from one uninterrupted `make signoff` of a clean checkout; 30 in the whole run on r23's build with the release configuration, whose `rebuilt` check (8 of 8 views) and `record` check (18 of 18 figures) pass (r21: 28 passed; r19: FAIL on the lane pins) | r23, 6203a27 |

The synthesized size is about 1.7 times the plan's four-slice estimate. The
first count (run r01) came to 126,000 cells with four slices, so `SLICES` was
set to 3 by the plan's sizing rule; the reasons for the overshoot are in r01.

### Release 1.1 candidate: r25 against the aims

Figures of r25's final layout (runs/r25_flow_run.rst), against release
1.0's (r21); the table above stays release 1.0.1's until the release run.

| aim | release 1.0 (r21) | r25 |
|---|---|---|
| idle to full-load standard-cell power at most 12.0% | 14.61% | 9.31% (`make idle-power`) |
| idle standard-cell power under release 1.0's | 1.2942 mW | 0.6282 mW |
| workload standard-cell power at most 8.0 mW | 8.8612 mW | 6.7447 mW |
| hold and chain cells at most half of release 1.0's (4,700) | 9,401 (7,722 + 1,679) | 3,734 (3,413 + 321) |
| cells on the final layout at most 105,000 | 109,838 | 103,884 |
| each lane's window margin at SS and FF not below release 1.0's | SS 16.2 / 4.0 / 17.9 / 17.5 ps, FF 24.4 / 12.9 / 25.8 / 25.0 ps | SS 15.0 / 12.8 / 18.8 / 18.6 ps, FF 23.4 / 15.9 / 26.0 / 25.1 ps: **missed on lane 0** (1.2 ps at SS, 1.0 ps at FF, two attempts), met on lanes 1 to 3 |
| hold not negative at SS and FF | +13.5 / +0.26 ps | +20.95 / +7.02 ps (sign-off) |
| `core_clk` insertion at most 350 ps, skew at most 80 ps, SS / FF | 335.2 / 232.5 ps, 73.7 / 67.7 ps | 322.3 / 217.2 ps, 74.5 / 73.1 ps |
| SLVT at most 28% | 5.64% | 1.24% |
| static IR drop at most 3% | 0.95% | 0.95% |
| the same outline and pins | 150.336 x 225.720 um | the same (`make check-outline`, pin order check) |
| SIGNOFF PASS from one clean `make signoff --record` | r21 | not yet (r25 was restarted; see above) |

Register setup at SS is +20.0 ps (r23: +27.1 ps); at the lane pins the
worst output setup is +11.8 ps and the worst output hold +8.4 ps at SS,
both on lane 1 (r23: +3.0 ps output setup), all from sign-off.

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs the design off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, and Python 3. The Murphi models need rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command of this repository, run by CI on every landing |
| `make bench` | the testbench runs on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final` | flow stages; each saves its database under `build/flow` and is redone only when its inputs' content changes. `make route` ends with repair rounds in the router's session; `make eco` checks the filled layout, repairs only a real miss, then gives each cell whose paths have room its next higher threshold voltage (`make vt-swap`, one corner a session), and each lane's forwarded clock branch the threshold that centres its window at SS and FF (`flow/scripts/lane_clock_vt.py`) |
| `make signoff` | every stage to GDS, the hand-off views, the whole `signoff run` (whose `rebuilt` check compares the views kept in `views/` with those just built), then the own checks below and the views' manifest (outside CI); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` from the run |
| `make own-checks` | the own checks of `make signoff` (clocks, idle power, scan chains, scan shift, four-state reset, manifest, SLVT share) side by side on the final layout, each into `build/own_checks/CHECK.log`; fails if any fails or leaves no status |
| `make check-clocks` | `core_clk` insertion and skew, `lane_clk` insertion, lane windows and forwarded-clock spread at SS and FF |
| `make idle-power` | idle-to-full-load standard-cell power ratio on the final netlist |
| `make power-breakdown` | standard-cell power at TT by class, threshold voltage and unit, and the registers that idle still clocks, on the same reading as `make idle-power`, whose totals it must reproduce (`POWER_BREAKDOWN_EXCERPT`, `POWER_BREAKDOWN_RUN` write the excerpt) |
| `make stage-power` | standard-cell power estimate of a stage's database (`STAGE_POWER_STAGE`, `4_cts` by default) by group of cells, with the bench activities of a finished build (`STAGE_POWER_SAIFS`); a gauge for judging a change at the tree stage or global route, not the check |
| `make vt-swap` | the threshold voltage stage alone on a routed database of the results folder (`VT_INPUT`): its extraction, the swap by setup at SS, the check at FF, which writes `5_5_vt.odb` and `vt_swaps.txt` |
| `make scan-chains` | the chains of a database (`SCAN_DB`, `6_final.odb` by default) against the chain file that the shift simulation reads |
| `make scan-shift` | a pattern through every scan chain of the final netlist |
| `make hold-shift` | hold slack shift per endpoint from the tree stage's and the global routes' estimates to the routed extraction, on the build in `HOLD_SHIFT_RESULTS` |
| `make views` | the hand-off views in `build/views`: GDS, netlist, SPEF, abstract LEF, a Liberty timing model for each corner, the constraints of both modes for each corner written out so that they need no sign-off procedure, and their checks (see the integration notes) |
| `make check-outline` | the final die against the outline fixed at RTL freeze, to the database unit |
| `make release-excerpts` | short excerpts in runs/ of the per-lane skew, the idle to full-load power, the outline check and sign-off's worst setup and hold paths of `func` at SS and FF, from their logs and reports in build/ |
| `make pin-table` | the east-edge pin table of the integration notes, from the final layout, checked against the order file |
| `make views-excerpt` | `runs/views_excerpt.rst` from the last views built (`VIEWS_RUN` names the run that built them) |
| `make views-commit` | copies the released LEF, Liberty models, constraints and scan chain file from `build/views` to `views/` and writes `views/manifest.txt` (`VIEWS_RELEASE`, `VIEWS_FROM` name the release and its run) |
| `make check-manifest` | the views in `views/` and in `build/views` against the manifest's sizes and SHA-256, the GDS, SPEF and netlist included (the GDS and SPEF without their dates of writing) |
| `make compare-builds` | two builds' results folders (`COMPARE_FIRST`, `COMPARE_SECOND`) compared stage by stage as DEF and global route guides, then the GDS, netlist and SPEF; names the first stage that differs |
| `make picture` | the layout picture of a stage (`PICTURE_STAGE`), written to `runs/` |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |

`make ci` runs the reference model's checks, the four-state reset
simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement on 8 threads,
the floorplan check (utilization, outline, macro orientation and halos, pin
sides and the east-edge pin order, routing layers, supply connection), the
scan check (every flop on a chain of its own domain, balanced chains, no chain
ending on a synchronizer's first stage), and `signoff run --early` on the
placed database, which fails on an unconstrained endpoint or a constraint that
matches nothing.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the SRAM, clock gate, delay cell and synchronizer wrappers |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model, its checks, and the Murphi models |
| `tests/cases/` | vector files written by the reference model, replayed by the testbench |
| `constraints/` | SDC for `func` and `shift`, and the flow's own SDC |
| `flow/` | ORFS configuration, synthesis, scan, floorplan, pins, macros, power grid and report scripts |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification plan, release notes |
| `runs/` | the table of runs, their records and the layout picture |
| `views/` | the released hand-off views that the repository keeps, and the manifest of every view of the release |

## RTL freeze

The RTL is frozen at commit d8c885f. The last changes were called for by the
layout runs and their review: the slice gates are enabled from registers
(r05), the packet unit's gate closes while a frame waits for chunks, the
forwarded clocks leave through a buffered delay (r06), and the group register
loads only a taken group (review of the layout changes). Any later RTL change
needs a reason from a report, a review or a failing test.

At the 53% starting utilization the frozen RTL (96,937 cells, 16,174.6 um2 at
synthesis, 13,891.6 um2 of standard cells with scan flops and 3,651.6 um2 of
macros) gives a core of 148.176 x 223.560 um (33,126 um2) and a die of
150.336 x 225.720 um (33,934 um2), 52.96% utilized, 0.666 wide to tall.

## Open items

`signoff/pending` lists only the planned size, which sign-off does not
judge. Nothing is waived. What remains open or thin at release 1.0.1:

- Release 1.1 (power and area recovery) is not released. Its levers are
  in the flow: hold repair with the kit's delay cells, the tree's buffers
  sized to their loads and arrivals, and a threshold voltage stage after
  the ECO stage (8c92e52, 9d68bca; judged in runs/r24_power_levers.rst).
  Its candidate run r25 met every aim but lane 0's window margin (the
  table above). Three of its five starts after the first each fixed a
  fault that the levers' first full run met: a
  dont_touch lane gate in the tree stage's repair (9d68bca), a `test_mode`
  net that no repair buffered, since the flow's case analysis holds it
  constant (6b1fcb5), and no R filler for the R cells that the floorplan
  stage's repair leaves (f11f377; the flow's floorplan and detailed route
  scripts set no dont_use list). Still to do: the release run (one clean
  `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` of the release commit,
  whose `rebuilt` and `record` checks and `make check-manifest` compare it
  with r25), then `make release-excerpts`, the picture, the targets table,
  the release notes and the integration notes of 1.1. From r25's stage
  times a clean run should take about 3 h 40 min on 8 threads.
- Lane 0's window margin misses the aim of release 1.1 after two attempts:
  15.0 ps at SS and 23.4 ps at FF in r25, against release 1.0's 16.2 and
  24.4 ps. The pin path cells are the same fixed cells; the 1.0 to 1.2 ps
  come from the placement and wires around them. The second attempt is a
  flow step (19b0239, 017917d) that gives each lane's forwarded clock delay
  cell and pin buffer the threshold (LVT or RVT) with the largest of the
  smallest output setup and hold slack at the lane's pins over SS and FF,
  as the constraints count them (10 ps hold and 1 ps setup uncertainty on
  the forwarded clocks). It lifted lane 1, the thin one, from 6.2 to 12.8
  ps of window margin at SS (release 1.0: 4.0 ps) and its worst pin slack
  from +5.2 to +8.4 ps, and left lane 0 as it was: the one combination that
  lifts lane 0's window margin to 16.7 ps takes its pin hold slack from
  +13.9 to +6.7 ps, since lane 0's outputs spread over 41.1 ps at SS and
  its window is already centred as the constraints count it. A third
  attempt has to narrow that spread (its latest outputs' pin path cells or
  their flops' places), which no forwarded clock delay can.
- Two builds of one commit: r20 and r21 (6cb450c) differed from the route
  stage's first repair round on, by up to 1.7 ps in clock arrivals, 1.0 ps
  in hold and a few vias (runs/r22_builds_compared.rst). The round was
  changed in 6203a27, and two replays of it then gave the same nets and
  guides, but two complete builds with the change have not been compared:
  the second one, started beside r23, was ended by the OOM killer (runs/
  r23_release_run.rst). The next clean `make signoff` of the release
  commit makes that comparison through sign-off's `rebuilt` check and
  `make check-manifest`. Every stage before the round gave byte-equal
  databases in r20, r21 and r23, and r25's detailed route, run twice from
  the same global routes (its first and second start), wrote byte-equal
  databases before the first round.
- Lane windows: met in r23 (-17.6 to +36.0 ps at SS, -9.3 to +27.1 ps at
  FF, runs/release_lane_skew.rst) by fixed cells: the pin path cells in
  SLVT and dont_touch (421eb7a) and a buffer beside each output flop on its
  scan branch (13707a7). Lane 1 keeps 4.0 ps at SS (sign-off's output setup
  +3.0 ps): the window stays centred late at SS, and no stage of the flow
  times the lane pins one corner at a time, so their margin rests on those
  cells, not on repair.
- Thin margins of release 1.0.1: the idle ratio is 14.61% against 15% and
  the hold slack at FF +0.26 ps (r23, 6203a27), both met; r25 reads 9.31%
  and +7.02 ps. The power breakdown of release 1.0
  (runs/r21_power_breakdown.rst) puts 0.57 mW of the 1.29 mW idle power in
  the ungated part of the `core_clk` tree and 0.26 mW in leakage.
- `make signoff` from a clean checkout took 4 h 6 min 6 s on 8 threads (r23,
  on a machine shared with other jobs; r21 took 2 h 53 min 52 s alone),
  within the 5 hours set for a clean build. The route stage's first repair
  round routed 3,118 nets in r23 (r21: 1,514) and 620 in r25. r25's stage
  times add up to about 3 h 40 min, its threshold voltage stage 34 min
  of it; no clean run of the release 1.1 flow has been timed yet.
- Hold cells (r23, 6203a27): 7,722 resizer hold buffers at the tree stage,
  953 endpoints mended with chains at global route and 719 in the route
  stage's first round, against 11,844, 2,025 and 1,564 in r14; 109,836
  cells on the final layout (120,595 in r14). r25: 3,413 HB4xp67 hold
  cells, 209 chain cells at global route and 112 in the route stage, and
  103,884 cells on the final layout.
- The tree stage's estimate stays at 364.7 ps, about 35 ps over the
  specification's 330 ps aim; the routed tree came 29 ps under it (335.9
  ps at SS, r23), and the skew passes (73.1 ps at SS). A 20 ps latency
  padding window (r18) lowers the estimate's spread to 65.5 ps at the cost
  of 500 padding cells; not adopted.
- The synthesized size is 1.7 times the plan's estimate (run r01).
- Hand-off views (runs/views_excerpt.rst, now from r25): the Liberty
  models are estimates, as the register files have a typical view only.
  The models of releases 1.0 and 1.0.1 counted the constraints' input
  driving cell into their arcs (18.4 ps on `core_clk`'s clock-to-output at
  SS, 30.0 ps on the lane clocks'), since `set_drive 0` did not take it off
  in OpenSTA; the views step now leaves it out (4b7c253, integration notes,
  "Hand-off views").
  The netlist, GDS and SPEF are not kept in the repository, since the
  requirements keep netlists, GDS and SPEF out of it; `views/manifest.txt`
  gives their sizes and hashes. The hand-off `shift` constraints hold
  `scan_en` at the scan flops' scan enables, not at its port, since
  OpenSTA passes no rising edge through the kit's clock gate whose test
  enable is held at 1 (with the port held, 17,537 of 17,778 register clock
  pins had no clock edge in OpenSTA); on r23 they read the same `shift`
  hold as sign-off (+13.549 ps at SS, +0.263 ps at FF). An SoC timer that
  reads a case analysis at a port differently from OpenSTA has not been
  tried (integration notes, "Scan shift at the top").
