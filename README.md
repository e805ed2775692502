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
went on to the ECO stage on the routed database, whose detailed route
stopped on DRT-1231 and was not completed; the routed database before the
ECO was taken to the final layout, the whole sign-off run and the own checks
(see runs/). Run r09 continued that build with an ECO stage on extracted
parasitics (1da759b); its detailed route stopped on DRT-1231 in two rounds,
first on r08's pin and then on another, and `make signoff` has still not
finished. Run r10 moved the
hold repair before the detailed route (tree and global route stages): on
r08's placement, hold is met at global route (+5.1 ps, flow estimate); it is
not yet routed.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| `core_clk` setup at SS | 1.176 ns | frozen RTL, routed, extracted: -30.5 ps on 1 endpoint (a balance FIFO read pointer to a clock gate's enable), not met; +5.9 ps at TT, +8.6 ps at FF | r08 before the ECO, eefe24a |
| hold at SS and FF | no negative slack | frozen RTL, routed: -48.2 ps at SS (498 endpoints), -55.1 ps at FF (2,038), mostly scan inputs, not met; the ECO stage that mends them did not finish (r08, r09). With chains at the tree and global route stages: +5.1 ps at global route, both corners, flow estimate (not routed) | r08 before the ECO, eefe24a; r10, 3a043f7 |
| `shift` setup at SS, after placement | 10 ns | +540.1 ps | r03, e2449fe |
| `core_clk` insertion | at most 350 ps | frozen RTL, routed: 458 ps at SS (mean 392), not met; 287 ps at FF; register file pins 344 to 399 ps at SS, not met | r08 before the ECO, eefe24a |
| `core_clk` skew | at most 80 ps | frozen RTL, routed: 112.6 ps at SS, not met; 78.4 ps at FF | r08 before the ECO, eefe24a |
| `lane_clk` insertion | at most 350 ps | frozen RTL, routed: 226 ps at SS, 151 ps at FF | r08 before the ECO, eefe24a |
| lane outputs against their forwarded clock | +/-40 ps at SS and FF | frozen RTL, routed: -22.7 to +38.3 ps at SS, -10.7 to +30.4 ps at FF, all four lanes | r08 before the ECO, eefe24a |
| four forwarded clocks | within 150 ps | frozen RTL, routed: 41.0 ps at SS, 34.0 ps at FF | r08 before the ECO, eefe24a |
| routing | no overflow, no violation | frozen RTL: global route 0 overflow (24.63% used); detailed route 0 violations, 630,668 um, 1,182,338 vias | r08, eefe24a |
| lane bits per HS cycle, sustained workload | at least 63.5 | 64.0 | bench, d8c885f |
| groups per `enc_valid` cycle, sustained workload | at least 1.0 | 1.0 | bench, d8c885f |
| testbench on the RTL | all runs pass | 12 of 12 pass | bench, d8c885f |
| RTL coverage, lines and branches | 90% | 99.3% lines, 98.9% branches (in CI) | coverage, ee0060d |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (one survivor, see the verification plan) | mutants, ee0060d |
| planned size | about 50,000 instances, 100,000 cells ceiling | 96,937 cells at synthesis of the frozen RTL; 117,915 on its final layout, with 16,829 hold buffers | d8c885f; r08 |
| outline | 2:3 at 53% starting utilization | see RTL freeze | d8c885f |
| SLVT share | at most 28% of cells | 6.41% of 117,915 cells on the final layout of the frozen RTL (`make check-slvt`) | r08 before the ECO, eefe24a |
| no control output unknown after reset (four-state) | every control output known | pass (`make reset-x`) | 5789b5b |
| scan shift through every chain | every chain shifts | all ten chains (17,757 flops) pass on the final netlist of the frozen RTL (`make scan-shift`) | r08 before the ECO, eefe24a |
| static IR drop | 3% per rail | 1.05% (7.4 mV), fed at the M9 straps | r08 whole sign-off run, eefe24a |
| idle to full-load standard-cell power | at most 15% | frozen RTL, routed and extracted: 14.28% (1.182 of 8.276 mW at TT) | r08 before the ECO, eefe24a |
| sign-off | SIGNOFF PASS | whole run on the frozen RTL's final layout before the ECO: FAIL only on two stale pending rows (rtl and record now pass; the rows are removed since). 24 checks pass (rtl, structure, gatesim, equiv, crossings 11 of 11, routing, DRC with 0 violations, LVS, power 51.7 mW, IR 1.05%, record among them), 5 are N/A; slack, clocks (clock pin slew 104.1 ps at TT on 109 pins) and electrical (15 pins at 0.3335 ns at FF) are open | r08 before the ECO, eefe24a |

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

- `make signoff` ran once from a clean checkout (r08) and routed the frozen
  RTL with no violation, but its ECO stage did not finish: the ECO's
  detailed route is a second full pass over the die (3,464 changed cells in
  r08, 2,526 with extracted parasitics in r09), and it stops on a pin
  without an access point (DRT-1231) in its third iteration, the last one in
  which the router keeps the existing wires. In r09 it stopped so in two
  rounds, on two different pins, after about 1 h 30 min each; every signal
  pin had an access point when pin access was run before the route, so the
  pins cannot be listed beforehand that way, and with every other net's
  wires fixed the router stopped on r08's pin again, on a net that it
  routes anew. The figures of r08 are of the
  routed database before the ECO. The whole sign-off run there leaves slack
  (setup -30.5 ps at SS on one endpoint, hold -55.1 ps at FF on 2,038
  endpoints), clocks (clock pin slew 104.1 ps at TT on 109 pins) and
  electrical (15 pins 14 ps over the slew limit at FF) open.
- The clock tree misses its targets at SS: 457.7 ps of `core_clk`
  insertion and 112.6 ps of skew on the routed frozen RTL (r08; 287.0 ps and
  78.4 ps at FF pass). An ICG takes 60 to 135 ps at SS with real loads, so
  two gate levels in series do not fit the 350 ps cap.
- Hold: 16,829 hold buffers at the tree stage and 2,281 endpoints left for
  the ECO (r08), mostly scan inputs, whose own path gives about 8 ps of hold
  slack against the 8 ps margin. The tree and global route stages now mend
  what the resizer leaves with buffer chains at the failing pins (r10: +5.1
  ps at global route, with 11,335 chain buffers), so that the ECO
  should edit tens of cells; this is not yet shown on a routed layout.
- Clock pin slew: the direct-driving gates with registers spread over more
  than 20 um now get a tree, and each register file's clock pins a leaf
  buffer of their own (r10, from an own read of r08's slow clock pins and
  their drivers). The level-1 buffers of `core_clk`'s root tree still drive
  the first-level gates where placement put them, up to 140 um apart
  (106.7 ps at TT in the placement estimate); the specification puts those
  gates beside the west pin.
- Lane windows (all four lanes within -22.7 to +38.3 ps at SS) and the idle
  ratio (14.28%) pass on the routed and extracted frozen RTL (r08); their
  margins are 1.7 ps and 0.72 points.
- The synthesized size is 1.7 times the plan's estimate (run r01).
- `make views` (GDS, netlist, SPEF, SDC, abstract LEF, a Liberty timing
  model per corner) has run only on the tree-stage database.
