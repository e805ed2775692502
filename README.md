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

![routed layout, run r11](runs/6_final.png)

The picture is the routed and filled layout of the frozen RTL, run r11,
before its ECO stage: three slice
bands, slice 0 at the north, each with its four balance FIFOs as two facing
pairs and its chunk buffer at the east end, the encoder pins on the west edge
and the PHY lanes on the east edge.

**Status: not signed off.** The RTL is frozen at commit d8c885f (see RTL
freeze below). `make signoff` from a clean clone has routed the frozen RTL
with no violation twice (r08 at eefe24a, r11 at d817793), but it has not yet
run to its end: its ECO stage, whose detailed route ran on the existing
wires, stopped on DRT-1231 (a pin without access point) in every run (r08,
r09, r11), also when the ECO changed only 16 cells (r11). The ECO stage now
routes from no wires (5d66c8f), as every route from no wires ended clean;
that is not yet run. Run r11 mends hold before the detailed route (tree and
global route stages), and its routed database before the ECO, taken to the
final layout, the whole sign-off run and the own checks, misses setup by
20.0 ps at SS on 5 endpoints, hold by 6.4 ps at FF on 6, clock pin slew on
1 pin and `core_clk` port skew on 3 registers, and the clock tree's own
targets (see Open items and runs/).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| `core_clk` setup at SS | 1.176 ns | frozen RTL, routed, extracted: -20.0 ps on 5 endpoints (worst a balance FIFO read pointer to a clock gate's enable), not met; +6.4 ps at TT, +9.0 ps at FF; the ECO stage read -20.0 ps and repaired it to +1.9 ps in its own session, but did not finish | r11 before the ECO, d817793 |
| hold at SS and FF | no negative slack | frozen RTL, routed, with chains at the tree and global route stages: -3.7 ps at SS (1 endpoint), -6.4 ps at FF (6), not met (r08 without them: -55.1 ps at FF on 2,038); the ECO stage that mends them did not finish | r11 before the ECO, d817793 |
| `shift` setup at SS, after placement | 10 ns | +540.1 ps | r03, e2449fe |
| `core_clk` insertion | at most 350 ps | frozen RTL, routed: 522.7 ps at SS (mean 404.5), not met (457.7 in r08); 347.7 ps at FF; register file pins 345.3 to 412.9 ps at SS, not met | r11 before the ECO, d817793 |
| `core_clk` skew | at most 80 ps | frozen RTL, routed: 170.0 ps at SS, 133.3 ps at FF, not met (112.6 and 78.4 ps in r08) | r11 before the ECO, d817793 |
| `lane_clk` insertion | at most 350 ps | frozen RTL, routed: 200.8 ps at SS, 128.5 ps at FF | r11 before the ECO, d817793 |
| lane outputs against their forwarded clock | +/-40 ps at SS and FF | frozen RTL, routed: -29.2 to +37.7 ps at SS, -13.3 to +30.0 ps at FF, all four lanes | r11 before the ECO, d817793 |
| four forwarded clocks | within 150 ps | frozen RTL, routed: 29.5 ps at SS, 21.5 ps at FF | r11 before the ECO, d817793 |
| routing | no overflow, no violation | frozen RTL: global route 0 overflow (25.12% used); detailed route 0 violations, 652,779 um, 1,253,689 vias | r11, d817793 |
| lane bits per HS cycle, sustained workload | at least 63.5 | 64.0 | bench, d8c885f |
| groups per `enc_valid` cycle, sustained workload | at least 1.0 | 1.0 | bench, d8c885f |
| testbench on the RTL | all runs pass | 12 of 12 pass | bench, d8c885f |
| RTL coverage, lines and branches | 90% | 99.3% lines, 98.9% branches (in CI) | coverage, ee0060d |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (one survivor, see the verification plan) | mutants, ee0060d |
| planned size | about 50,000 instances, 100,000 cells ceiling | 96,937 cells at synthesis of the frozen RTL; 129,384 on its final layout, with 16,863 hold buffers of the resizer and 10,674 chain buffers | d8c885f; r11 |
| outline | 2:3 at 53% starting utilization | see RTL freeze | d8c885f |
| SLVT share | at most 28% of cells | 5.81% of 129,384 cells on the final layout of the frozen RTL (`make check-slvt`) | r11 before the ECO, d817793 |
| no control output unknown after reset (four-state) | every control output known | pass (`make reset-x`) | 5789b5b |
| scan shift through every chain | every chain shifts | all ten chains (17,757 flops) pass on the final netlist of the frozen RTL (`make scan-shift`) | r11 before the ECO, d817793 |
| static IR drop | 3% per rail | 1.01% (7.0 mV), fed at the M9 straps | r11 whole sign-off run, d817793 |
| idle to full-load standard-cell power | at most 15% | frozen RTL, routed and extracted: 14.12% (1.194 of 8.456 mW at TT) | r11 before the ECO, d817793 |
| sign-off | SIGNOFF PASS | whole run on the frozen RTL's final layout before the ECO: FAIL on electrical, only because its pending row had become stale (removed since), and on record against r08's figures (recorded anew from r11). 25 checks pass (rtl, structure, gatesim, equiv, crossings 11 of 11, routing, DRC with 0 violations, LVS, electrical's own items, power 51.9 mW, IR 1.01% among them), 5 are N/A; slack (setup -20.0 ps at SS, hold -6.4 ps at FF) and clocks (clock pin slew 70.5 ps at TT on 1 pin, `core_clk` port skew 71.8 ps at SS on 3 registers) are open | r11 before the ECO, d817793 |

The synthesized size is about 1.7 times the plan's four-slice estimate. The
first count (run r01) came to 126,000 cells with four slices, so `SLICES` was
set to 3 by the plan's sizing rule; the reasons for the overshoot are in r01.

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs the design off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, and Python 3. The Murphi models need rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command of this repository, run by CI on every landing |
| `make bench` | the testbench runs on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final` | flow stages; each saves its database under `build/flow` and is redone only when its inputs' content changes |
| `make signoff` | every stage to GDS, the whole `signoff run`, then the own checks below (outside CI); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` from the run |
| `make check-clocks` | `core_clk` insertion and skew, `lane_clk` insertion, lane windows and forwarded-clock spread at SS and FF |
| `make idle-power` | idle-to-full-load standard-cell power ratio on the final netlist |
| `make scan-shift` | a pattern through every scan chain of the final netlist |
| `make views` | the hand-off views: GDS, netlist, SPEF, SDC, abstract LEF and a Liberty timing model for each corner, in `build/views` |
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
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | the table of runs, their records and the layout picture |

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

Every miss stands in `signoff/pending`. The main ones:

- `make signoff` has not run to its end. From a clean checkout it routed
  the frozen RTL with no violation in r08 and r11, but its ECO stage's
  detailed route, on the existing wires, stopped on a pin without an access
  point (DRT-1231) early in its third iteration every time: r08,
  both rounds of r09 (about 2,500 changed cells), a trial with every other
  net's wires fixed, and r11 with 16 changed cells. Each such route costs
  about 1 h 20 min on this die whatever the size of the edit, and the
  router reads the clean routed database as having thousands of M1 and M2
  spacing violations. Freeing the stopped pin's nets only moved the stop to
  another pin (r09). The ECO stage now routes from no wires (5d66c8f), as
  the routes from no wires of r06, r08 and r11 all ended clean; that costs
  a full detailed route (2 h 37 min in r11) and is not yet run. The figures
  of r11 are of the routed database before the ECO. The whole sign-off run
  there leaves slack (setup -20.0 ps at SS on 5 endpoints, hold -6.4 ps at
  FF on 6) and clocks (clock pin slew 70.5 ps at TT on 1 pin, `core_clk`
  port skew 71.8 ps at SS on 3 of 527 port registers) open.
- The clock tree misses its targets: 522.7 ps of `core_clk` insertion at SS
  (mean 404.5 ps) and 170.0 ps of skew at SS, 133.3 ps at FF, on the routed
  frozen RTL (r11; 457.7 ps and 112.6 ps in r08). r11's tree (the new
  trees under direct-driving gates, the register files' own leaf buffers,
  the latency pads) spreads the arrivals wider than r08's; which part does
  so was not read. An ICG takes
  60 to 135 ps at SS with real loads, so two gate levels in series do not
  fit the 350 ps cap.
- Hold: 16,863 hold buffers of the resizer at the tree stage, then buffer
  chains at the failing pins, 6,066 at the tree stage and 4,608 at global
  route (r11), since most hold endpoints are scan inputs whose own path
  gives about 8 ps of hold slack against the 8 ps margin. The ECO stage
  then found 5 hold endpoints (r11, against 2,117 in r09). The chains cost
  about 10,700 cells.
- Clock pin slew: 1 pin over 60 ps at TT on r11's routed layout (70.5 ps),
  against 109 in r08, once the direct-driving gates with registers spread
  over 20 um got a tree and each register file's clock pins a leaf buffer
  of their own. The level-1 buffers of `core_clk`'s root tree still drive
  the first-level gates where placement put them, up to 140 um apart; the
  specification puts those gates beside the west pin.
- Lane windows (all four lanes within -29.2 to +37.7 ps at SS) and the idle
  ratio (14.12%) pass on the routed and extracted frozen RTL (r11); their
  margins are 2.3 ps and 0.88 points.
- The synthesized size is 1.7 times the plan's estimate (run r01).
- `make views` (GDS, netlist, SPEF, SDC, abstract LEF, a Liberty timing
  model per corner) has run only on the tree-stage database.
