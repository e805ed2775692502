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

**Status: the last signed-off layout is run r26 (release 1.1, commit
327aeac, frozen RTL d8c885f): `SIGNOFF PASS whanganui_ssm: 29 passed`.
The RTL has changed since (8022bd1 and 6d5f36c, see RTL freeze below),
and no layout of the current RTL exists yet.** Run r28, a clean `make signoff` of 8022bd1,
stopped in the ECO stage on 22 slew misses of one net (runs/r28_make_signoff.rst).
Run r29 continued r28's build from the global route with the slew split
(0c15071) and reached sign-off: `SIGNOFF FAIL whanganui_ssm (not signed
off): 27 passed; failed: rebuilt, goals` (runs/r29_route_continuation.rst).
`goals` failed on the die, 33,983 um2 against the locked 33,934 um2,
since the floorplan solved the die from the changed RTL's area; the
floorplan now takes the outline fixed at RTL freeze (28bfe9d). `rebuilt`
failed because `views/` still holds release 1.1's views, which a changed
layout cannot reproduce. Of the own checks, the idle to full-load power
ratio at SS, the corner of the targets, fails: 18.71% against 15% (9.67% at
TT); every other own check passed on r29 but the manifest check, which
fails with `rebuilt`. Run r30, a clean `make signoff` of 28bfe9d (RTL
8022bd1 on the fixed outline), was stopped in its route stage when
6d5f36c superseded its RTL (runs/r30_fixed_outline.rst). Run r31, a clean
`make signoff` of 6eaf958 (RTL 6d5f36c), the layout to sign off, started
at 20:47 UTC on 2026-12-28 and had not finished when this was written.
Layout figures marked r29 below come from
r29's layout of 8022bd1; those marked r26 from release 1.1's layout of the
frozen RTL. The views in `views/`, the release excerpts, the picture and
the east-edge pin table of the integration notes are still r26's. Each
release is named by its commit in the release notes, with its run,
verdict and figures; release 1.0 is e0ed06a and release 1.0.1 e35014b.
Nothing is signed off beyond what `signoff run` judged; the open items are
listed below.

**After release 1.1** the flow's tree stage also moves each lane's output
flops onto the leaf of the lane's forwarded clock gate, as the
specification places them (runs/r27_lane_leaf_trial.rst), the route stage
splits the far loads of nets whose wires miss the slew limit
(`flow/scripts/slew_split.tcl`), and the floorplan takes the fixed outline.
r29 is the first full layout with the first two.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| `core_clk` setup at SS | 1.176 ns | 8022bd1, final layout: +20.1 ps worst register setup at SS (a chunk writer count to its chunk buffer's write data), +15.4 ps at lane 1's `data[0]` pin (sign-off), met. Frozen RTL (release 1.1): +20.0 and +11.8 ps | r29, 0c15071; r26, 238d835 |
| hold at SS and FF | no negative slack | 8022bd1, final layout: +13.7 ps at SS (lane 1's `data[15]` pin; registers +28.5 ps), +8.7 ps at FF (sign-off, `func` and `shift`), met. Frozen RTL (release 1.1): +8.4 ps at SS (registers +21.0 ps), +7.0 ps at FF; release 1.0.1: +0.26 ps at FF | r29, 0c15071; r26, 238d835 |
| `shift` setup at SS, after placement | 10 ns | +540.1 ps | r03, e2449fe |
| `core_clk` insertion | at most 350 ps | 8022bd1, final layout: 323.9 ps at SS (mean 289.5), 212.1 ps at FF, register file pins 260.6 to 300.4 ps at SS, met; the tree stage's estimate was 361.0 ps. Frozen RTL: 322.3 ps at SS (r26); r14: 347.2 ps | r29, 0c15071; r26, 238d835; r14, 6b995aa |
| `core_clk` skew | at most 80 ps | 8022bd1, final layout: 69.7 ps at SS, 65.6 ps at FF, met. Frozen RTL: 74.5 and 73.1 ps (r26); r14: 82.1 ps at SS | r29, 0c15071; r26, 238d835; r14, 6b995aa |
| `lane_clk` insertion | at most 350 ps | 8022bd1, final layout: 183.4 ps at SS, 112.0 ps at FF. Frozen RTL: 178.0 and 108.7 ps | r29, 0c15071; r26, 238d835 |
| lane outputs against their forwarded clock | +/-40 ps at SS and FF | 8022bd1, final layout: -16.3 to +23.6 ps at SS, -7.2 to +16.4 ps at FF, all four lanes, met; window margins 19.4 / 16.4 / 19.2 / 20.8 ps at SS and 25.4 / 23.6 / 25.8 / 27.0 ps at FF on lanes 0 to 3, each at or above release 1.0's; sign-off's output setup +15.4 ps and output hold +13.7 ps at SS. Frozen RTL (release 1.1): -21.6 to +27.2 ps at SS, lane 0 15.0 ps of margin. r19: up to +50.9 ps at SS | r29, 0c15071; r26, 238d835; r19 |
| four forwarded clocks | within 150 ps | 8022bd1, final layout: 9.7 ps at SS, 8.3 ps at FF. Frozen RTL: 17.2 and 14.8 ps | r29, 0c15071; r26, 238d835 |
| routing | no overflow, no violation | 8022bd1: global route 0 overflow; detailed route and the repair round's route 0 violations, 644,770 um, 1,129,420 vias (sign-off). Frozen RTL: 633,282 um | r29, 0c15071; r26, 238d835 |
| lane bits per HS cycle, sustained workload | at least 63.5 | 64.0 | bench, 6d5f36c |
| groups per `enc_valid` cycle, sustained workload | at least 1.0 | 1.0 (the frozen RTL refused two cycles after the first commit from reset, 0.9992 on the sustained frame in simulation; see RTL freeze) | bench, 6d5f36c |
| testbench on the RTL | all runs pass | 17 of 17 items pass (12 runs, the locked forwarded clock check included; `fill` from a random power-up state); at other seeds two runs fail for reasons in the bench, and random power-up starts at other seeds stop on RTL assertions while the core reset is held (verification plan, "What is not covered") | bench, 6d5f36c |
| RTL coverage, lines and branches | 90% | 99.6% lines (921 of 925), 99.1% branches (456 of 460) (in CI) | coverage, 6d5f36c |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (one survivor, see the verification plan) | mutants, 6d5f36c |
| planned size | about 50,000 instances, 100,000 cells ceiling | 98,568 cells in the synthesis report of 6d5f36c; 97,514 at synthesis of 8022bd1 in sign-off's count (frozen RTL 96,937); 104,498 on r29's final layout (release 1.1: 103,884; release 1.0: 109,838; r14: 120,595) | 6d5f36c; 8022bd1; r29, 0c15071; r26, 238d835 |
| outline | 2:3 at 53% starting utilization; die at most 33,934 um2 (the locked goal) | die 150.336 x 225.720 um, 33,934 um2, fixed at RTL freeze; r26's final die equals it (`make check-outline`, runs/release_outline.rst). **r29 missed it**: 150.552 x 225.720 um, 33,983 um2, sign-off's `goals` failed, since the floorplan solved the die from the changed RTL's area; 28bfe9d takes the fixed outline (53.11% utilization on it), not yet routed | d8c885f; r26, 238d835; r29, 0c15071 |
| SLVT share | at most 28% of cells | 1.29% of 104,498 cells on the final layout (`make check-slvt`); release 1.1: 1.24%, release 1.0.1: 5.64% | r29, 0c15071; r26, 238d835 |
| no control output unknown after reset (four-state) | every control output known | pass (`make reset-x`) | 5789b5b |
| scan shift through every chain | every chain shifts | all ten chains shift on the final netlist, and match the chain file (`make scan-chains`, `make scan-shift`) | r29, 0c15071; r26, 238d835 |
| static IR drop | 3% per rail | 0.96% (6.70 mV) on VSS, 0.91% on VDD, fed at the M9 straps (release 1.1: 0.95%) | r29, 0c15071; r26, 238d835 |
| idle to full-load standard-cell power | at most 15%, at SS (the targets' corner) | **missed: 18.71% at SS** (workload 5.9637 mW, idle 1.1156 mW, of which 0.6318 mW leakage; `make idle-power`, build/power/idle_power_ss.log); 9.67% at TT (6.7972 and 0.6572 mW). Releases up to 1.1 were measured at TT only: release 1.1 9.31%, release 1.0 14.61% at TT; none was measured at SS | r29, 0c15071; r26, 238d835; r21, 6cb450c |
| sign-off | SIGNOFF PASS | changed RTL (8022bd1): **not signed off**; r29 `SIGNOFF FAIL`, 27 passed, `goals` (the die) and `rebuilt` (views of release 1.1) failed. Frozen RTL: SIGNOFF PASS, 29 checks passed, from one uninterrupted `make signoff` of a clean checkout, its `rebuilt` check (8 of 8 views) included; `runs/signoff.csv` is r26's. r19: FAIL on the lane pins | r29, 0c15071; r26, 238d835 |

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
(`FLOORPLAN_DIE_WIDTH`, `FLOORPLAN_DIE_HEIGHT`), and 8022bd1's cells fill
its core to 53.11%.

## Open items

`tb/pending` holds the project's open rows below its locked first row:
the planned size, which sign-off does not judge, and the idle to full-load
power ratio at SS, an own check that fails. Nothing is waived. What remains
open or thin:

- The current RTL (6d5f36c) has no layout and is not signed off. r29, of
  8022bd1, failed sign-off's `goals` on the die and `rebuilt` on the views
  (see Status). r30 placed and globally routed 8022bd1 on the fixed
  outline (0 overflow) and was stopped; r31 lays out 6d5f36c. Until a run of it passes, the
  views in `views/` stay release 1.1's, and a `make signoff` of this commit
  is expected to fail `rebuilt` and the manifest check. A new release
  needs that run, new views from it, and a second sign-off run against
  them.
- **Idle to full-load standard-cell power at SS: 18.71% against 15%
  (r29), a missed target.** The targets stand at SS, and the check now
  judges SS and TT (`make idle-power`); releases up to 1.1 reported TT
  only (9.31% for release 1.1). At SS the idle power is 1.1156 mW, 0.6318
  mW of it leakage, which the kit's SS libraries put at about ten times
  TT's; the workload's 5.9637 mW is lower than at TT (6.7972 mW). The
  threshold voltage stage already gives 91,159 of 104,498 cells RVT; the
  3,303 cells on clock networks and 216 dont_touch cells keep their
  threshold. Meeting 15% at SS needs the idle leakage cut by about a third
  or the clock power that idle still spends (the ungated `core_clk` tree
  and the 70 configuration shadow registers, runs/r26_power_breakdown.rst):
  not tried.
- Lane windows (r29): margins 19.4 / 16.4 / 19.2 / 20.8 ps at SS and 25.4 /
  23.6 / 25.8 / 27.0 ps at FF on lanes 0 to 3, each at or above release
  1.0's, so lane 0's margin, the one aim of release 1.1 that release 1.1
  missed (15.0 ps at SS, 23.4 ps at FF against 16.2 and 24.4 ps), is met on
  r29's layout with the output flops moved to their gate's leaf. The tree
  stage's log of r28 (which r29 reused) reports lane 0's gate with 0 of its
  17 flops moved and lanes 1 to 3 with 7 each: the stage moves the gate to
  the leaf that holds most of the lane's flops, and lane 0's 17 were
  already on one leaf. The windows rest on fixed cells (the pin path cells in
  SLVT and dont_touch, a buffer beside each output flop on its scan
  branch) and on the lane clock step; no stage of the flow repairs the
  lane pins, since its sessions load both corners.
- Two builds of one flow: r25's last start and r26 (a clean run) gave the
  same views byte for byte (`rebuilt`, `make check-manifest`), the GDS,
  SPEF and netlist included; release 1.0's two builds (r20, r21) had
  differed from the route stage's first repair round on, which 6203a27
  changed (runs/r22_builds_compared.rst). r25's first two starts also
  wrote byte-equal databases up to the first repair round.
- Hold at FF is +8.7 ps (r29; release 1.1 +7.0 ps), at the lane pins
  +13.7 ps at SS.
- Time: r29's route stage took 1 h 34 min with one repair round (r28's
  2 h 36 min with three, which the slew misses kept going). The last
  clean `make signoff` to its end is r26 (3 h 25 min 23 s); r28 stopped
  after 3 h 11 min 33 s.
- Bench runs at other seeds: `slice_end` at seed 5 and `apb` at seed 3
  fail for reasons in the bench (its generator and a reset watcher's race),
  listed in the verification plan; the runs at the configured seeds pass.
- The tree stage's estimate is 361.0 ps in r28 (r26: 352.2 ps, r23: 364.7
  ps), over the specification's 330 ps aim; r29's routed tree came 37 ps
  under it (323.9 ps at SS), and the skew passes (69.7 ps at SS). A 20 ps latency padding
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
