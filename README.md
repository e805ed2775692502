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

![routed layout, run r31](runs/6_final.png)

The picture is the final layout of the current RTL (6d5f36c) from run
r31: three slice bands, slice 0 at the north, each with its four balance
FIFOs as two facing pairs and its chunk buffer at the east end, the
encoder pins on the west edge and the PHY lanes on the east edge.

**Status: the current RTL (6d5f36c, the second change after RTL freeze)
is laid out and signed off: run r31, `SIGNOFF PASS whanganui_ssm: 29
passed` (runs/r31_layout_second_rtl_change.rst).** r31 is not one
uninterrupted build: a stop cut its first `make signoff` in the detailed
route, the same command resumed on the same build from the route stage,
and the layout then went through the new `core_clk` skew step (993c644),
the views, sign-off and the own checks. Every own check passes but one:
**the idle to full-load power ratio at SS, 17.91% against 15%, a missed
target** (9.45% at TT). The views in `views/` are r31's, kept by `make
views-commit`; they are not a release. The last release is 1.1 (commit
327aeac, run r26, frozen RTL d8c885f); release 1.0 is e0ed06a and release
1.0.1 e35014b. The release notes name each release's run, verdict and
figures. The runs between (r28 to r30, of the first RTL change 8022bd1)
are recorded in runs/. Nothing is signed off beyond what `signoff run`
judged; the open items are listed below.

**After release 1.1** the flow's tree stage also moves each lane's output
flops onto the leaf of the lane's forwarded clock gate, as the
specification places them (runs/r27_lane_leaf_trial.rst), the route stage
splits the far loads of nets whose wires miss the slew limit
(`flow/scripts/slew_split.tcl`), the floorplan takes the fixed outline,
and a last step before the final stage brings the `core_clk` skew under
its limit by the threshold voltage of leaf clock drivers
(`flow/scripts/clock_skew_vt.tcl`). r31 is the first layout with all four.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| `core_clk` setup at SS | 1.176 ns | current RTL (6d5f36c), final layout: +7.9 ps worst register setup at SS (slice 0's input stage `size_q[6]` to a packer's `fill_data[40]`; +14.1 ps before the skew step), +15.7 ps at lane 0's `data[5]` pin (sign-off), met. Frozen RTL (release 1.1): +20.0 and +11.8 ps | r31, 993c644; r26, 238d835 |
| hold at SS and FF | no negative slack | current RTL, final layout: +16.4 ps at SS (lane 0's `data[11]` pin; registers +22.3 ps), +8.75 ps at FF (sign-off, `func` and `shift`), met. Frozen RTL (release 1.1): +8.4 ps at SS (registers +21.0 ps), +7.0 ps at FF | r31, 993c644; r26, 238d835 |
| `shift` setup at SS, after placement | 10 ns | +540.1 ps | r03, e2449fe |
| `core_clk` insertion | at most 350 ps | current RTL, final layout: 336.8 ps at SS (mean 291.4), 228.8 ps at FF, register file pins 263.7 to 318.2 ps at SS, met; the tree stage's estimate was 357.9 ps. Frozen RTL: 322.3 ps at SS (r26); r14: 347.2 ps | r31, 993c644; r26, 238d835; r14, 6b995aa |
| `core_clk` skew | at most 80 ps | current RTL, final layout: 75.5 ps at SS and 78.6 ps at FF, met, after the skew step (before it 82.3 and 81.7 ps, runs/r31_layout_second_rtl_change.rst). Frozen RTL: 74.5 and 73.1 ps (r26); r14: 82.1 ps at SS | r31, 993c644; r26, 238d835; r14, 6b995aa |
| `lane_clk` insertion | at most 350 ps | current RTL, final layout: 200.4 ps at SS, 129.9 ps at FF. Frozen RTL: 178.0 and 108.7 ps | r31, 993c644; r26, 238d835 |
| lane outputs against their forwarded clock | +/-40 ps at SS and FF | current RTL, final layout: -13.6 to +23.3 ps at SS, -6.7 to +16.4 ps at FF, all four lanes, met; window margins 16.7 / 18.9 / 19.0 / 17.8 ps at SS and 23.6 / 26.5 / 26.5 / 24.6 ps at FF on lanes 0 to 3; sign-off's output setup +15.7 ps and output hold +16.4 ps at SS. Frozen RTL (release 1.1): -21.6 to +27.2 ps at SS, lane 0 15.0 ps of margin. r19: up to +50.9 ps at SS | r31, 993c644; r26, 238d835; r19 |
| four forwarded clocks | within 150 ps | current RTL, final layout: 19.6 ps at SS, 19.3 ps at FF. Frozen RTL: 17.2 and 14.8 ps | r31, 993c644; r26, 238d835 |
| routing | no overflow, no violation | current RTL: global route 0 overflow; detailed route and the repair round's route 0 violations, 646,187 um, 1,142,279 vias (sign-off). Frozen RTL: 633,282 um | r31, 993c644; r26, 238d835 |
| lane bits per HS cycle, sustained workload | at least 63.5 | 64.0 | bench, 6d5f36c |
| groups per `enc_valid` cycle, sustained workload | at least 1.0 | 1.0 (the frozen RTL refused two cycles after the first commit from reset, 0.9992 on the sustained frame in simulation; see RTL freeze) | bench, 6d5f36c |
| testbench on the RTL | all runs pass | 17 of 17 items pass (12 runs, the locked forwarded clock check included; `fill` from a random power-up state); at other seeds two runs fail for reasons in the bench, and random power-up starts at other seeds stop on RTL assertions while the core reset is held (verification plan, "What is not covered") | bench, 6d5f36c |
| RTL coverage, lines and branches | 90% | 99.6% lines (921 of 925), 99.1% branches (456 of 460) (in CI) | coverage, 6d5f36c |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (one survivor, see the verification plan) | mutants, 6d5f36c |
| planned size | about 50,000 instances, 100,000 cells ceiling | 98,553 cells at synthesis of 6d5f36c in sign-off's count (98,568 in the flow's synthesis report; frozen RTL 96,937); 106,110 on r31's final layout (release 1.1: 103,884; release 1.0: 109,838; r14: 120,595) | 6d5f36c; r31, 993c644; r26, 238d835 |
| outline | 2:3 at 53% starting utilization; die at most 33,934 um2 (the locked goal) | die 150.336 x 225.720 um, 33,934 um2, fixed at RTL freeze; r31's final die equals it (53.41% utilization; `make check-outline`, runs/release_outline.rst; sign-off's `goals`). r29 (8022bd1) had missed it (33,983 um2) before the floorplan took the fixed outline (28bfe9d) | d8c885f; r31, 993c644; r29, 0c15071 |
| SLVT share | at most 28% of cells | 0.99% (1,055) of 106,110 cells on the final layout (`make check-slvt`); release 1.1: 1.24%, release 1.0.1: 5.64% | r31, 993c644; r26, 238d835 |
| no control output unknown after reset (four-state) | every control output known | pass (`make reset-x`) | 5789b5b |
| scan shift through every chain | every chain shifts | all ten chains (17,759 flops) shift on the final netlist, and match the chain file (`make scan-chains`, `make scan-shift`) | r31, 993c644; r26, 238d835 |
| static IR drop | 3% per rail | 0.954% (6.68 mV) on VSS, 0.909% on VDD, fed at the M9 straps (release 1.1: 0.95%) | r31, 993c644; r26, 238d835 |
| idle to full-load standard-cell power | at most 15%, at SS (the targets' corner) | **missed: 17.91% at SS** (workload 5.9826 mW, idle 1.0714 mW, of which 0.5933 mW leakage; `make idle-power`, runs/release_idle_power.rst); 9.45% at TT (6.8644 and 0.6488 mW). r29 (8022bd1): 18.71% at SS. Releases up to 1.1 were measured at TT only: release 1.1 9.31%, release 1.0 14.61%; none was measured at SS | r31, 993c644; r29, 0c15071; r26, 238d835 |
| sign-off | SIGNOFF PASS | current RTL (6d5f36c): SIGNOFF PASS, 29 checks passed, its `rebuilt` check (8 of 8 views, those kept from r31) included; `runs/signoff.csv` is r31's. r31 is a build resumed after a stop, not one uninterrupted clean run. Frozen RTL: SIGNOFF PASS from one uninterrupted `make signoff` of a clean checkout (r26, release 1.1) | r31, 993c644; r26, 238d835 |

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final` | flow stages; each saves its database under `build/flow` and is redone only when its inputs' content changes. `make route` ends with repair rounds in the router's session; `make eco` checks the filled layout, repairs only a real miss, then gives each cell whose paths have room its next higher threshold voltage (`make vt-swap`, one corner a session), each lane's forwarded clock branch the threshold that centres its window at SS and FF (`flow/scripts/lane_clock_vt.py`), and the LVT drivers of the earliest `core_clk` leaves RVT while the skew is over its limit less 4 ps (`flow/scripts/clock_skew_vt.tcl`) |
| `make signoff` | every stage to GDS, the hand-off views, the whole `signoff run` (whose `rebuilt` check compares the views kept in `views/` with those just built), then the own checks below and the views' manifest (outside CI); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` from the run |
| `make own-checks` | the own checks of `make signoff` (clocks, idle power, scan chains, scan shift, four-state reset, manifest, SLVT share) side by side on the final layout, each into `build/own_checks/CHECK.log`; fails if any fails or leaves no status |
| `make check-clocks` | `core_clk` insertion and skew, `lane_clk` insertion, lane windows and forwarded-clock spread at SS and FF; `CLOCK_LANE_OUTPUTS=1` also lists each lane output's distances from its forwarded clock and the clock path credit that it gets |
| `make idle-power` | idle-to-full-load standard-cell power ratio on the final layout at SS (the check, `build/power/idle_power_ss.log`) and at TT (`build/power/idle_power.log`, the reading of releases up to 1.1 and of the breakdown), each held to 15%; fails on a missing SPEF, library set or activity file |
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
| `tb/` | the self-checking testbench, the SRAM simulation models and the list of open items (`tb/pending`, locked, with the project's own rows below the locked one) |
| `model/` | the bit-exact reference model, its checks, and the Murphi models |
| `tests/cases/` | vector files written by the reference model, replayed by the testbench |
| `constraints/` | SDC for `func` and `shift`, and the flow's own SDC |
| `flow/` | ORFS configuration, synthesis, scan, floorplan, pins, macros, power grid and report scripts |
| `signoff/` | the locked limits and the sign-off configuration |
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

After freeze the RTL changed twice. The first change, at 8022bd1, mends five defects at the ports
that simulation against the interface document found, each with a bench run
that failed before the change: the forwarded clocks now run in the lane cycle
before a burst (the locked lane check failed 11 of the 12 runs), an
`IRQ_ENABLE` write during or just after a core reset is kept, a slice that
still takes the previous frame's groups after an overrun keeps that frame's
geometry until it has drained, and a commit loads the slices' geometry copies
at the edge after the registered frame strobe, so that `enc_ready` is high
from the second cycle after the strobe and the third cycle's decision uses
the new geometry. Synthesis of 8022bd1 gives 97,514 cells (frozen RTL 96,937).

The second change, at 6d5f36c, mends a defect of the first: the slices'
geometry copies had no reset and loaded only at a commit, so after power-up
a copy with a chunk size of 0 and a slice height other than 0 filled its
chunk buffer with empty chunks before the first commit. The core reset now
clears each copy as it clears the shadow registers. The `fill` run starts
from a random power-up state and failed on 8022bd1 (`frame 1 line 0 burst
byte 4 is 00, expected 57`). The flow's synthesis report counts 98,568
cells for 6d5f36c (97,529 for 8022bd1 in the same report).

At the 53% starting utilization the frozen RTL (96,937 cells, 16,174.6 um2 at
synthesis, 13,891.6 um2 of standard cells with scan flops and 3,651.6 um2 of
macros) gives a core of 148.176 x 223.560 um (33,126 um2) and a die of
150.336 x 225.720 um (33,934 um2), 52.96% utilized, 0.666 wide to tall.
That die is the outline fixed at RTL freeze: the floorplan takes it as it is
(`FLOORPLAN_DIE_WIDTH`, `FLOORPLAN_DIE_HEIGHT`); 8022bd1's cells fill
its core to 53.11% and 6d5f36c's to 53.41%.

## Open items

`tb/pending` holds the project's open rows below its locked first row:
the planned size, which sign-off does not judge, and the idle to full-load
power ratio at SS, an own check that fails. Nothing is waived. What remains
open or thin:

- **Idle to full-load standard-cell power at SS: 17.91% against 15%
  (r31), a missed target.** The targets stand at SS, and the check judges
  SS and TT (`make idle-power`); releases up to 1.1 reported TT only
  (9.31% for release 1.1). At SS the idle power is 1.0714 mW, 0.5933 mW of
  it leakage, which the kit's SS libraries put at about ten times TT's;
  the workload's 5.9826 mW is lower than at TT (6.8644 mW). The threshold
  voltage stage gives 93,548 of 106,110 cells RVT (93,577 after the skew
  step); the cells on clock networks (3,512 in r31's stage) and 216
  dont_touch cells keep their threshold, and the L and SL cells left are
  those that the stage found without the slack to swap. Meeting 15% at SS needs the idle leakage cut by about a third, or
  the clock power that idle still spends (the ungated `core_clk` tree and
  the 70 configuration shadow registers, runs/r26_power_breakdown.rst):
  not tried.
- r31 is not one uninterrupted clean build (see Status), and no release
  was made of it. A release of the current RTL needs one clean `make
  signoff NUM_CORES=8 SIGNOFF_ARGS=--record` of this commit, whose
  `rebuilt` check compares its views with r31's, then the release notes.
  The skew step ran on r31 from the lane clock step on; a clean build
  runs it in its place in the flow, as parts 3 and 4 of r31 did.
- `core_clk` skew: r31's routed tree read 82.3 ps at SS and 81.7 ps at FF
  before the skew step (the tree stage's estimate had 73.2 ps); the step
  gave 29 leaf drivers RVT and brought the skew to 75.5 ps at SS and 78.6
  ps at FF, 1.4 ps inside the limit at FF, where the earliest pins sit
  behind a tree buffer that is already RVT (`FLW-0995`: over the step's
  76 ps target). The step only slows early leaves; a tree whose routed
  spread exceeds what that reaches fails `make check-clocks`. Its first
  form also gave SLVT to the latest leaves' clock gates, which the
  specification does not allow in the clock network (r31, part 3).
- Lane windows (r31): margins 16.7 / 18.9 / 19.0 / 17.8 ps at SS and 23.6 /
  26.5 / 26.5 / 24.6 ps at FF on lanes 0 to 3. Against release 1.0's
  (16.2 / 4.0 / 17.9 / 17.5 and 24.4 / 12.9 / 25.8 / 25.0 ps), lane 0's FF
  margin is 0.8 ps less and lane 3's 0.4 ps less; both are far inside the
  +/-40 ps target, which is met. r29 (8022bd1) had 19.4 / 16.4 / 19.2 /
  20.8 ps at SS. The windows rest on fixed cells (the pin path cells in
  SLVT and dont_touch, a buffer beside each output flop on its scan
  branch) and on the lane clock step; no stage of the flow repairs the
  lane pins, since its sessions load both corners.
- Two builds of one flow: r25's last start and r26 (a clean run) gave the
  same views byte for byte (`rebuilt`, `make check-manifest`), the GDS,
  SPEF and netlist included; release 1.0's two builds (r20, r21) had
  differed from the route stage's first repair round on, which 6203a27
  changed (runs/r22_builds_compared.rst). r25's first two starts also
  wrote byte-equal databases up to the first repair round.
- Hold at FF is +8.75 ps (r31; release 1.1 +7.0 ps), at the lane pins
  +16.4 ps at SS.
- Time: r31's route stage took 1 h 30 min with two repair rounds (r28's
  2 h 36 min with three, which the slew misses kept going); from the
  route stage to the own checks it took 2 h 39 min. The last
  uninterrupted clean `make signoff` to its end is r26 (3 h 25 min 23 s).
- Bench runs at other seeds: `slice_end` at seed 5 and `apb` at seed 3
  fail for reasons in the bench (its generator and a reset watcher's race),
  listed in the verification plan; the runs at the configured seeds pass.
- The tree stage's estimate is 357.9 ps in r31 (r28: 361.0 ps, r26: 352.2
  ps), over the specification's 330 ps aim; r31's routed tree came 21 ps
  under it (336.8 ps at SS). A 20 ps latency padding
  window (r18) lowers the estimate's spread at the cost of 500 padding
  cells; not adopted.
- The synthesized size is 1.7 times the plan's estimate (run r01).
- Hand-off views (runs/views_excerpt.rst, from r31): the Liberty models are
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
  gate whose test enable is held at 1; on r31 they read the same `shift`
  hold as the project's constraints (+22.322 ps at SS, +8.752 ps at FF).
  An SoC timer that reads a case analysis at a port differently from
  OpenSTA has not been tried (integration notes, "Scan shift at the
  top").
