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

![routed layout, run r26](runs/6_final.png)

The picture is the final layout of the frozen RTL from run r26, the
release 1.1 run: three slice bands, slice 0 at the north, each with its
four balance FIFOs as two facing pairs and its chunk buffer at the east
end, the encoder pins on the west edge and the PHY lanes on the east edge.

**Status: SIGNOFF PASS on run r26; release 1.1 (power and area recovery)
is commit 327aeac.** The RTL is frozen
at commit d8c885f (see RTL freeze below). Run r26 is one uninterrupted
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout of
238d835 with an empty build folder (2026-12-27, 3 h 25 min 23 s on 8
threads of a machine with 15 cores and 47 GB, which other jobs shared for
parts of the run): it ended `SIGNOFF PASS whanganui_ssm: 29 passed`, its
`rebuilt` check included (the views that it built equal those kept in
`views/` from r25, the candidate run of the same flow), every own check
passed, the manifest check included, and make exited with status 0. Every
layout figure in the tables below, the release excerpts, the picture, the
east-edge pin table of the integration notes and the hand-off views come
from r26 (runs/r26_release_run.rst). Each release is named by its commit in
the release notes, with its run, verdict and figures; release 1.0 is
e0ed06a and release 1.0.1 e35014b. From 238d835 to the commit of release
1.1 only records and documents changed, none of them an input of a flow
stage or of sign-off. Nothing is signed off beyond what `signoff run`
judged; the open items are listed below, among them lane 0's window margin,
the one aim of release 1.1 that it misses.

**After release 1.1** the flow's tree stage also moves each lane's output
flops onto the leaf of the lane's forwarded clock gate, as the
specification places them (lane 0's window margin, the open item below;
runs/r27_lane_leaf_trial.rst). That change is judged at global route only
and has had no full run, so the views kept in `views/` are still release
1.1's; a `make signoff` of this commit is expected to fail sign-off's
`rebuilt` check, since the change alters the layout that the views are
built from. A release with it needs a candidate run for new views and then
a release run.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| `core_clk` setup at SS | 1.176 ns | frozen RTL, final layout: +20.0 ps worst register setup at SS (a slice input stage register to a packer register), met; the worst setup of all is +11.8 ps at lane 1's HS request pin (release 1.0.1: +27.1 and +3.0 ps) | r26, 238d835 |
| hold at SS and FF | no negative slack | frozen RTL, final layout: +8.4 ps at SS (lane 1's `data[15]` pin; registers +21.0 ps), +7.0 ps at FF (sign-off, `func`; `shift` +20.95 and +7.02 ps in the hand-off constraints' check), met; release 1.0.1: +12.4 ps at SS (a lane pin; registers +13.5 ps), +0.26 ps at FF | r26, 238d835 |
| `shift` setup at SS, after placement | 10 ns | +540.1 ps | r03, e2449fe |
| `core_clk` insertion | at most 350 ps | frozen RTL, final layout: 322.3 ps at SS (mean 288.6), 217.2 ps at FF, register file pins 269.0 to 306.2 ps at SS, met; the tree stage's estimate was 352.2 ps. r14: 347.2 ps | r26, 238d835; r14, 6b995aa |
| `core_clk` skew | at most 80 ps | frozen RTL, final layout: 74.5 ps at SS, 73.1 ps at FF, met; r14: 82.1 ps at SS | r26, 238d835; r14, 6b995aa |
| `lane_clk` insertion | at most 350 ps | frozen RTL, final layout: 178.0 ps at SS, 108.7 ps at FF | r26, 238d835 |
| lane outputs against their forwarded clock | +/-40 ps at SS and FF | frozen RTL, final layout: -21.6 to +27.2 ps at SS, -11.0 to +24.1 ps at FF, all four lanes, met; the least margin 12.8 ps at SS (lane 1; release 1.0.1: 4.0 ps on lane 1), lane 0 15.0 ps (release 1.0: 16.2 ps, see the open items); sign-off's output setup +11.8 ps and output hold +8.4 ps at SS. r19: up to +50.9 ps at SS | r26, 238d835; r19 |
| four forwarded clocks | within 150 ps | frozen RTL, final layout: 17.2 ps at SS, 14.8 ps at FF | r26, 238d835 |
| routing | no overflow, no violation | frozen RTL: global route 0 overflow; detailed route and the repair round's route 0 violations, 633,282 um, 1,122,755 vias | r26, 238d835 |
| lane bits per HS cycle, sustained workload | at least 63.5 | 64.0 | bench, d8c885f |
| groups per `enc_valid` cycle, sustained workload | at least 1.0 | 1.0 | bench, d8c885f |
| testbench on the RTL | all runs pass | 12 of 12 pass | bench, d8c885f |
| RTL coverage, lines and branches | 90% | 99.3% lines, 98.9% branches (in CI) | coverage, ee0060d |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (one survivor, see the verification plan) | mutants, ee0060d |
| planned size | about 50,000 instances, 100,000 cells ceiling | 96,937 cells at synthesis of the frozen RTL; 103,884 on the final layout (release 1.0: 109,838; r14: 120,595) | d8c885f; r26, 238d835 |
| outline | 2:3 at 53% starting utilization; die at most 33,934 um2 (the locked goal) | die 150.336 x 225.720 um, 33,934 um2, fixed at RTL freeze; the final die equals it (`make check-outline`, runs/release_outline.rst) and sign-off's goals pass | d8c885f; r26, 238d835 |
| SLVT share | at most 28% of cells | 1.24% of 103,884 cells on the final layout (`make check-slvt`; release 1.0.1: 5.64%) | r26, 238d835 |
| no control output unknown after reset (four-state) | every control output known | pass (`make reset-x`) | 5789b5b |
| scan shift through every chain | every chain shifts | all ten chains (17,757 flops) shift on the final netlist, and match the chain file (`make scan-chains`) | r26, 238d835 |
| static IR drop | 3% per rail | 0.95% (6.65 mV) on VSS, 0.91% on VDD, fed at the M9 straps | r26, 238d835 |
| idle to full-load standard-cell power | at most 15% | 9.31% at TT (workload 6.7447 mW, idle 0.6282 mW; runs/release_idle_power.rst); release 1.0: 14.61% (8.8612 and 1.2942 mW), and 14.59% from the sum of the cells with the breakdown script (runs/r21_power_breakdown.rst) | r26, 238d835; r21, 6cb450c |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, from one uninterrupted `make signoff` of a clean checkout, its `rebuilt` check (8 of 8 views) included; `record` wrote `runs/signoff.csv` (byte-equal to r25's). r23: 28 passed and 30 on its build with the release configuration; r19: FAIL on the lane pins | r26, 238d835 |

The synthesized size is about 1.7 times the plan's four-slice estimate. The
first count (run r01) came to 126,000 cells with four slices, so `SLICES` was
set to 3 by the plan's sizing rule; the reasons for the overshoot are in r01.

### Release 1.1 against its aims

Figures of r26's final layout (runs/r26_release_run.rst, equal to those of
r25, the candidate run), against release 1.0's (r21):

| aim | release 1.0 (r21) | release 1.1 (r26) |
|---|---|---|
| idle to full-load standard-cell power at most 12.0% | 14.61% | 9.31% (`make idle-power`) |
| idle standard-cell power under release 1.0's | 1.2942 mW | 0.6282 mW |
| workload standard-cell power at most 8.0 mW | 8.8612 mW | 6.7447 mW |
| hold and chain cells at most half of release 1.0's (4,700) | 9,401 (7,722 + 1,679) | 3,734 (3,413 + 321) |
| cells on the final layout at most 105,000 | 109,838 | 103,884 |
| each lane's window margin at SS and FF not below release 1.0's | SS 16.2 / 4.0 / 17.9 / 17.5 ps, FF 24.4 / 12.9 / 25.8 / 25.0 ps | SS 15.0 / 12.8 / 18.8 / 18.6 ps, FF 23.4 / 15.9 / 26.0 / 25.1 ps: **missed on lane 0** (1.2 ps at SS, 1.0 ps at FF), met on lanes 1 to 3 |
| hold not negative at SS and FF | +12.4 / +0.26 ps (+13.5 ps at registers at SS) | +8.4 / +7.0 ps (+21.0 ps at registers at SS; sign-off) |
| `core_clk` insertion at most 350 ps, skew at most 80 ps, SS / FF | 335.2 / 232.5 ps, 73.7 / 67.7 ps | 322.3 / 217.2 ps, 74.5 / 73.1 ps |
| SLVT at most 28% | 5.64% | 1.24% |
| static IR drop at most 3% | 0.95% | 0.95% |
| the same outline and pins | 150.336 x 225.720 um | the same (`make check-outline`, pin order check) |
| SIGNOFF PASS from one clean `make signoff --record` | r21 | r26: `SIGNOFF PASS whanganui_ssm: 29 passed` |

A lane's window margin is 40 ps less the larger of its earliest and latest
output's distance from its forwarded clock (`make check-clocks`). At the
lane pins sign-off's worst output setup is +11.8 ps and its worst output
hold +8.4 ps at SS, both on lane 1 (release 1.0.1: output setup +3.0 ps
on lane 1, output hold +12.4 ps): the lane clock step moved lane 1's
window from its late edge toward its centre, which spends output hold
margin where it was wide to give setup margin where it was thin.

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
| `make check-clocks` | `core_clk` insertion and skew, `lane_clk` insertion, lane windows and forwarded-clock spread at SS and FF; `CLOCK_LANE_OUTPUTS=1` also lists each lane output's distances from its forwarded clock and the clock path credit that it gets |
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
judge. Nothing is waived. What remains open or thin at release 1.1:

- Lane 0's window margin misses the aim of release 1.1: 15.0 ps at SS and
  23.4 ps at FF (r26, as in r25), against release 1.0's 16.2 and 24.4 ps.
  Two attempts are in the release's flow. The first is the flow as it
  was. The second is a flow step (19b0239, 017917d) that gives each lane's
  forwarded clock delay cell and pin buffer the threshold (LVT or RVT)
  with the largest of the smallest output setup and hold slack at the
  lane's pins over SS and FF, as the constraints count them (10 ps hold
  and 1 ps setup uncertainty on the forwarded clocks). It lifted lane 1,
  the thin one, from 6.2 to 12.8 ps of window margin at SS (release 1.0:
  4.0 ps) and left lane 0 as it was, since lane 0's outputs spread over
  41.1 ps at SS and its window is already centred as the constraints count
  it. The third attempt (runs/r27_lane_leaf_trial.rst, a trial through the
  tree stage and global route, in the flow since the commit after release
  1.1, not in release 1.1's flow) found what
  spreads them: the specification puts each lane's output flops and its
  forwarded clock's gate on one leaf of the `lane_clk` tree, but the tree
  builder splits every lane's 17 flops over two leaves, and a flop on the
  other leaf shares less clock path with the forwarded clock, so the timer
  credits it less common path pessimism (lane 0's `data[15]`, alone on
  lane 1's leaf, 18.7 against 24.9 ps at SS, and the lane's latest output
  at +25.0 ps against +20.7 ps for the other sixteen). With the flops moved
  onto their gate's leaf in the tree stage's post hook, every lane's spread
  narrows: lane 0's from 48.1 to 34.5 ps at SS and from 33.9 to 20.4 ps at
  FF on the global route's estimate, and from 42.1 to 34.9 ps at SS and
  from 25.6 to 21.1 ps at FF on the routed extraction before the route
  stage's repairs. After the threshold voltage stage, the lane clock
  step's measurement gives lane 0 20.5 ps of margin at SS and 25.9 ps at
  FF (aim 16.2 and 24.4 ps), lanes 1 and 2 above their aims too, and lane
  3 0.3 ps short at FF (24.7 against 25.0 ps), since the step picks by
  sign-off's slacks and lane 3's window then sits late; the clock check
  on the trial's final layout reads the same. Its other checks and
  sign-off did not run, and a release with the change
  needs a candidate run (for the views that the `rebuilt` check compares)
  and a release run.
- Lane windows rest on fixed cells (the pin path cells in SLVT and
  dont_touch, a buffer beside each output flop on its scan branch) and on
  the lane clock step; no stage of the flow repairs the lane pins, since
  its sessions load both corners. The least margin is 12.8 ps at SS (lane
  1), and sign-off's output setup +11.8 ps and output hold +8.4 ps at SS
  (release 1.0.1: +3.0 and +12.4 ps).
- Two builds of one flow: r25's last start and r26 (a clean run) gave the
  same views byte for byte (`rebuilt`, `make check-manifest`), the GDS,
  SPEF and netlist included; release 1.0's two builds (r20, r21) had
  differed from the route stage's first repair round on, which 6203a27
  changed (runs/r22_builds_compared.rst). r25's first two starts also
  wrote byte-equal databases up to the first repair round.
- Hold at FF is +7.0 ps (release 1.0.1: +0.26 ps), at the lane pins +8.4
  ps at SS. The idle ratio is 9.31% against 15% (release 1.0.1: 14.61%).
  The power breakdowns (runs/r21_power_breakdown.rst for release 1.0,
  runs/r26_power_breakdown.rst for release 1.1) put 0.20 of the 0.63 mW
  idle power in the ungated part of the `core_clk` tree (release 1.0: 0.57
  of 1.29 mW). The 70 configuration shadow registers that idle still
  clocks are not gated: that is an RTL change after freeze, and the power
  aims are met without it.
- `make signoff` from a clean checkout took 3 h 25 min 23 s on 8 threads
  (r26, on a machine that other jobs shared for parts of the run; r23: 4 h
  6 min 6 s, r21: 2 h 53 min 52 s), within the 5 hours set for a clean
  build; the threshold voltage stage takes 33 min of it.
- Hold cells (r26): 3,413 HB4xp67 resizer hold cells at the tree stage,
  209 chain cells at global route and 112 in the route stage, 103,884
  cells on the final layout (release 1.0: 7,722 BUFx2, 959 and 720 chain
  cells, 109,838 cells; r14: 120,595 cells).
- The tree stage's estimate is 352.2 ps (r23: 364.7 ps), over the
  specification's 330 ps aim; the routed tree came 30 ps under it (322.3
  ps at SS), and the skew passes (74.5 ps at SS). A 20 ps latency padding
  window (r18) lowers the estimate's spread at the cost of 500 padding
  cells; not adopted.
- The synthesized size is 1.7 times the plan's estimate (run r01).
- Hand-off views (runs/views_excerpt.rst, from r26): the Liberty models are
  estimates, as the register files have a typical view only. The models
  of releases 1.0 and 1.0.1 counted the constraints' input driving cell
  into their arcs (18.4 ps on `core_clk`'s clock-to-output at SS, 30.0 ps
  on the lane clocks'), since `set_drive 0` did not take it off in
  OpenSTA; release 1.1's leave it out (4b7c253, integration notes,
  "Hand-off views"). The netlist, GDS and SPEF are not kept in the
  repository, since the requirements keep netlists, GDS and SPEF out of
  it; `views/manifest.txt` gives their sizes and hashes. The hand-off
  `shift` constraints hold `scan_en` at the scan flops' scan enables, not
  at its port, since OpenSTA passes no rising edge through the kit's clock
  gate whose test enable is held at 1; on r26 they read the same `shift`
  hold as the project's constraints (+20.952 ps at SS, +7.022 ps at FF).
  An SoC timer that reads a case analysis at a port differently from
  OpenSTA has not been tried (integration notes, "Scan shift at the
  top").
