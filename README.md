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

![routed layout, run r19](runs/6_final.png)

The picture is the final layout of the frozen RTL from run r19, the release
run: three slice bands, slice 0 at the north, each with its four balance
FIFOs as two facing pairs and its chunk buffer at the east end, the encoder
pins on the west edge and the PHY lanes on the east edge.

**Status: not signed off.** The RTL is frozen at commit d8c885f (see RTL
freeze below). The last whole run is r19: `make signoff` from a clean
checkout of 8b06d3e took 2 h 53 min on 8 threads, and its ECO stage was run
again at 421eb7a. Sign-off ends SIGNOFF FAIL on one check, slack: the data
of lanes 1 to 3 leaves up to 5.8 ps after the +40 ps window against the
forwarded clock at SS (3 of 116 lane pin endpoints). All 27 other checks
pass, among them every register setup and hold path, the clock checks,
gate-level simulation, equivalence, power, IR, DRC and LVS; the own checks
pass the `core_clk` insertion (336.3 ps) and skew (72.5 ps at SS, 67.5 ps
at FF), the idle ratio, scan shift and the outline. The cause of the lane
miss is a scan hop that loads each lane output flop's QN with a long wire;
the tree stage buffers those branches beside their flops since 13707a7,
which run r20 routes from a clean checkout. See Open items and runs/.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| `core_clk` setup at SS | 1.176 ns | frozen RTL, final layout: +24.8 ps worst register setup at SS (a balance FIFO read pointer to a gate copy's enable), met; r14: +1.4 ps | r19, 8b06d3e + ECO stage 421eb7a; r14, 6b995aa |
| hold at SS and FF | no negative slack | frozen RTL, final layout: +10.5 ps at SS, +0.46 ps at FF (sign-off), met | r19, 8b06d3e + ECO stage 421eb7a |
| `shift` setup at SS, after placement | 10 ns | +540.1 ps | r03, e2449fe |
| `core_clk` insertion | at most 350 ps | frozen RTL, final layout: 336.3 ps at SS (mean 294.5), 233.3 ps at FF, register file pins 281.8 to 321.9 ps at SS, met; the tree stage's estimate was 364.7 ps. r14: 347.2 ps | r19, 8b06d3e + ECO stage 421eb7a; r14, 6b995aa |
| `core_clk` skew | at most 80 ps | frozen RTL, final layout: 72.5 ps at SS, 67.5 ps at FF, met; r14: 82.1 ps at SS | r19, 8b06d3e + ECO stage 421eb7a; r14, 6b995aa |
| `lane_clk` insertion | at most 350 ps | frozen RTL, final layout: 174.7 ps at SS, 105.8 ps at FF | r19, 8b06d3e + ECO stage 421eb7a |
| lane outputs against their forwarded clock | +/-40 ps at SS and FF | frozen RTL, final layout: -18.8 to +44.8 ps at SS, not met on lanes 1 to 3 (+44.8, +43.1, +42.8 ps; lane 0 -15.7 to +22.2 ps); -10.0 to +27.5 ps at FF, met. Sign-off's output setup -5.8 ps on 3 pins. r14: -19.2 to +37.6 ps at SS | r19, 8b06d3e + ECO stage 421eb7a; r14, 6b995aa |
| four forwarded clocks | within 150 ps | frozen RTL, final layout: 17.2 ps at SS, 15.3 ps at FF | r19, 8b06d3e + ECO stage 421eb7a |
| routing | no overflow, no violation | frozen RTL: global route 0 overflow (24.64% used); detailed route and the repair round's route 0 violations, 638,400 um, 1,153,741 vias | r19, 8b06d3e + ECO stage 421eb7a |
| lane bits per HS cycle, sustained workload | at least 63.5 | 64.0 | bench, d8c885f |
| groups per `enc_valid` cycle, sustained workload | at least 1.0 | 1.0 | bench, d8c885f |
| testbench on the RTL | all runs pass | 12 of 12 pass | bench, d8c885f |
| RTL coverage, lines and branches | 90% | 99.3% lines, 98.9% branches (in CI) | coverage, ee0060d |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (one survivor, see the verification plan) | mutants, ee0060d |
| planned size | about 50,000 instances, 100,000 cells ceiling | 96,937 cells at synthesis of the frozen RTL; 109,787 on the final layout (120,595 on r14's) | d8c885f; r19, 8b06d3e + ECO stage 421eb7a |
| outline | 2:3 at 53% starting utilization; die at most 33,934 um2 (the locked goal) | die 150.336 x 225.720 um, 33,934 um2, fixed at RTL freeze; the final die equals it (`make check-outline`) and sign-off's goals pass | d8c885f; r19, 8b06d3e + ECO stage 421eb7a |
| SLVT share | at most 28% of cells | 5.65% of 109,787 cells on the final layout (`make check-slvt`) | r19, 8b06d3e + ECO stage 421eb7a |
| no control output unknown after reset (four-state) | every control output known | pass (`make reset-x`) | 5789b5b |
| scan shift through every chain | every chain shifts | all ten chains (17,757 flops) shift on the final netlist, and match the chain file (`make scan-chains`) | r19, 8b06d3e + ECO stage 421eb7a |
| static IR drop | 3% per rail | 0.95% (6.7 mV), fed at the M9 straps | r19, 8b06d3e + ECO stage 421eb7a |
| idle to full-load standard-cell power | at most 15% | 14.60% at TT (runs/release_idle_power.rst); 14.58% before the ECO stage again | r19, 8b06d3e + ECO stage 421eb7a |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack fails on the lane pins (output setup -5.8 ps at SS on 3 of 116), the 27 other checks pass | r19, 8b06d3e + ECO stage 421eb7a |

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final` | flow stages; each saves its database under `build/flow` and is redone only when its inputs' content changes. `make route` ends with repair rounds in the router's session; `make eco` checks the filled layout and repairs only a real miss |
| `make signoff` | every stage to GDS, the whole `signoff run`, then the own checks below (outside CI); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` from the run |
| `make check-clocks` | `core_clk` insertion and skew, `lane_clk` insertion, lane windows and forwarded-clock spread at SS and FF |
| `make idle-power` | idle-to-full-load standard-cell power ratio on the final netlist |
| `make scan-chains` | the chains of a database (`SCAN_DB`, `6_final.odb` by default) against the chain file that the shift simulation reads |
| `make scan-shift` | a pattern through every scan chain of the final netlist |
| `make hold-shift` | hold slack shift per endpoint from the tree stage's and the global routes' estimates to the routed extraction, on the build in `HOLD_SHIFT_RESULTS` |
| `make views` | the hand-off views in `build/views`: GDS, netlist, SPEF, abstract LEF, a Liberty timing model for each corner, the constraints of both modes for each corner written out so that they need no sign-off procedure, and their checks (see the integration notes) |
| `make check-outline` | the final die against the outline fixed at RTL freeze, to the database unit |
| `make release-excerpts` | short excerpts in runs/ of the per-lane skew, the idle to full-load power and the outline check, from their logs in build/ |
| `make pin-table` | the east-edge pin table of the integration notes, from the final layout, checked against the order file |
| `make views-excerpt` | `runs/views_excerpt.rst` from the last views built |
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

`signoff/pending` is set for the release run r20 (13707a7), which is
expected to meet the lane windows: it lists only the planned size. r19's
misses, which r20 is to clear, are the first item below. The main items:

- Lane windows (r19): the late data of lanes 1 to 3 reaches the pins up to
  4.8 ps after the +40 ps window at SS (sign-off's output setup -5.8 ps on
  3 pins). Three attempts so far: r14 met the window with 2.4 ps to spare
  only because the tree stage's setup repair, then still timing the lane
  pins, had put every pin buffer in SLVT and buffered each output flop's
  scan hop; with the lane pins set aside there (they mix the corners in a
  two-corner session) neither happened, and r19's clean run missed by
  11.9 ps. The ECO stage now sets the pin path cells to SLVT and dont_touch
  (421eb7a, 6.1 ps back). The rest comes from the output flops' QN, which
  also drive scan hops leaving their cluster (6.4 fF against 1.6 fF); the
  tree stage now puts a buffer beside each flop on that branch (13707a7),
  which run r20 routes from a clean checkout. The window is still centred
  late at SS (lane 0 -15.7 to +22.2 ps, lanes 1 to 3 about -15 to +44 ps),
  so the margin stays thin until the flow can time the lane pins one
  corner at a time.
- `make signoff` from a clean checkout took 2 h 53 min on 8 threads (r19),
  within the 5 hours the closure asks for: the route stage ran one repair
  round and found nothing in its second, and the ECO stage only checked.
- Hold cells (r19): 7,764 resizer hold buffers at the tree stage, 960
  endpoints mended with chains at global route and 688 in the route
  stage's first round, against 11,844, 2,025 and 1,564 in r14; 109,787
  cells on the final layout (120,595 in r14).
- Thin margins: the idle ratio is 14.60% against 15% and the hold slack at
  FF +0.46 ps, both met.
- The tree stage's estimate stays at 364.7 ps, about 35 ps over the
  specification's 330 ps aim; the routed tree came 28 ps under it (336.3
  ps), and the skew passes (72.5 ps at SS). A 20 ps latency padding window
  (r18) lowers the estimate's spread to 65.5 ps at the cost of 500 padding
  cells; not adopted.
- The synthesized size is 1.7 times the plan's estimate (run r01).
- Hand-off views: `make views` builds GDS, netlist, SPEF, an abstract LEF,
  Liberty models at SS and FF and stand-alone constraints for both modes at
  each corner, with their checks; the committed excerpt is of r19's final
  layout (runs/views_excerpt.rst); the release views are to come from a
  passing run. The Liberty models are estimates, as the
  register files have a typical view only. On r12's layout the hand-off
  constraints read hold +26.3 ps (SS) and +6.1 ps (FF) in `shift`, while
  sign-off reads the same hold paths in `shift` as in `func` (r19: +10.5
  ps at SS, +0.46 ps at FF). Cause, found on r19's views: the `shift`
  constraints hold `test_mode` at 1 and with it every clock gate's test
  enable, and OpenSTA then passes no rising edge through the kit's clock
  gate, so 17,537 of 17,778 register clock pins have no clock there (none
  in `func`). Sign-off times them; the hand-off `shift` constraints do not
  yet serve an SoC that times shift in OpenSTA (integration notes, "Scan
  shift at the top").
