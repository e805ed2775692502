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

![routed layout, run r08](runs/6_final.png)

The picture is the routed and filled layout of the frozen RTL, run r08,
before its ECO stage: three slice
bands, slice 0 at the north, each with its four balance FIFOs as two facing
pairs and its chunk buffer at the east end, the encoder pins on the west edge
and the PHY lanes on the east edge.

**Status: not signed off.** The RTL is frozen at commit d8c885f (see RTL
freeze below). Run r06 took the trial netlist, one RTL commit before the last
two fixes, through the designed clock tree, global route with no overflow and
detailed route with no violation to GDS. Its timing, clock targets, lane
windows and idle ratio miss (see Open items). Run r08, one `make signoff`
from a clean clone of eefe24a, routed the frozen RTL with no violation and
went on to the ECO stage on the routed database (see runs/).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| `core_clk` setup at SS | 1.176 ns | -56.3 ps routed, extracted (37 endpoints), not met | r06, b44bf7e |
| hold at SS and FF | no negative slack | routed: -119.0 ps at SS (818 endpoints), -78.6 ps at FF (2,034), mostly scan inputs, not met | r06, b44bf7e |
| `shift` setup at SS, after placement | 10 ns | +540.1 ps | r03, e2449fe |
| `core_clk` insertion | at most 350 ps | routed: 469 ps at SS, not met; 314 ps at FF | r06, b44bf7e |
| `core_clk` skew | at most 80 ps | routed: 124 ps at SS, 101 ps at FF, not met | r06, b44bf7e |
| `lane_clk` insertion | at most 350 ps | routed: 179 ps at SS, 108 ps at FF | r06, b44bf7e |
| lane outputs against their forwarded clock | +/-40 ps at SS and FF | frozen RTL after the tree: -21.6 to +44.7 ps at SS, lane 1 not met by 4.7 ps on one output; -12.1 to +36.8 ps at FF (placement estimate). Routed r06, with the old delay: -87 to -33 ps at SS, not met | r07, ee0060d; r06 |
| four forwarded clocks | within 150 ps | routed: 13.4 ps at SS, 12.0 ps at FF | r06, b44bf7e |
| routing | no overflow, no violation | frozen RTL: global route 0 overflow (24.63% used); detailed route 0 violations, 630,668 um, 1,182,338 vias | r08, eefe24a |
| lane bits per HS cycle, sustained workload | at least 63.5 | 64.0 | bench, d8c885f |
| groups per `enc_valid` cycle, sustained workload | at least 1.0 | 1.0 | bench, d8c885f |
| testbench on the RTL | all runs pass | 12 of 12 pass | bench, d8c885f |
| RTL coverage, lines and branches | 90% | 99.3% lines, 98.9% branches (in CI) | coverage, ee0060d |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (one survivor, see the verification plan) | mutants, ee0060d |
| planned size | about 50,000 instances, 100,000 cells ceiling | 96,937 cells at synthesis of the frozen RTL; 113,985 after the tree with 16,860 hold buffers | d8c885f; r06 |
| outline | 2:3 at 53% starting utilization | see RTL freeze | d8c885f |
| SLVT share | at most 28% of cells | 4.88% of 113,985 cells on the final layout (`make check-slvt`) | r06, b44bf7e |
| no control output unknown after reset (four-state) | every control output known | pass (`make reset-x`) | 5789b5b |
| scan shift through every chain | every chain shifts | all ten chains (17,757 flops) pass on the final netlist (`make scan-shift`) | r06, b44bf7e |
| static IR drop | 3% per rail | 1.02% (7.1 mV), fed at the M9 straps | r06 whole sign-off run, b44bf7e |
| idle to full-load standard-cell power | at most 15% | frozen RTL after the tree: 14.33%, estimated parasitics. Routed r06, without the fixes of 5789b5b and d8c885f: 24.9%, not met | r07, ee0060d; r06 |
| sign-off | SIGNOFF PASS | whole run on the r06 layout: FAIL. 24 checks pass on their own items and 4 are N/A (among the passes gatesim, equiv, crossings, routing, DRC with 0 violations, LVS, power, IR 1.02%); rtl (layout older than the frozen RTL), structure, slack, clocks, electrical and record miss | r06, b44bf7e; configuration of a37afdb |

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

- The frozen RTL is routed (r08, 0 violations); its ECO stage, final layout
  and whole sign-off run are recorded in runs/ as far as they ran. The
  last whole sign-off run (r06) is of the trial netlist. The whole
  sign-off run on it fails on rtl, slack, clocks (clock pin slew 101.6 ps at
  TT against 60 ps), electrical (slew on the clock gates' test enables, five
  scan ports without a buffer) and record.
- The clock tree misses its targets: 570 ps of `core_clk` insertion and
  147 ps of skew at SS (placement estimate, r07). An ICG takes 60 to 135 ps at
  SS with real loads, so two gate levels in series do not fit the 350 ps cap.
- Hold: 16,860 hold buffers at the tree stage and 2,107 misses at FF after
  global route, mostly scan inputs stitched across clock leaves before the
  tree. The chains should be restitched by clock leaf after the tree.
- Lane windows after the tree of the frozen RTL (r07) pass at FF and in
  three lanes at SS; one output of lane 1 is 4.7 ps outside at SS. The idle
  ratio is 14.33% there. Both rest on estimated parasitics and need the
  routed layout.
- The synthesized size is 1.7 times the plan's estimate (run r01).
- `make views` (GDS, netlist, SPEF, SDC, abstract LEF, a Liberty timing
  model per corner) has run only on the tree-stage database.
