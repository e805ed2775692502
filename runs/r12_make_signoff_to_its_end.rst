r12: ``make signoff`` to its end, ECO stage routed from no wires
================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in r11's clone, pulled to
ac78d53, with r11's build folder kept. The stage stamps showed every stage
up to the routed and filled database unchanged (their inputs are those of
d817793, on which r11 ran), so make started at the ECO stage, whose script
changed in 5d66c8f, and ran it, the final stage, the whole sign-off run and
the own checks. This is the first ``make signoff`` that ran to its end. The
RTL is the frozen RTL (d8c885f). Synthesis to the detailed route are r11's
(see r11).

Stage times (log times are of this machine):

::

   ECO extraction and repairs     from 23:58, about 12 min
   ECO detailed route, from no wires     2:30:36 (to 02:40), peak 40.0 GB
   final stage (fill, GDS, SPEF)  02:40 to 02:45
   whole sign-off run             02:45 to 03:03 (1,056 s for its slowest group)
   own checks                     03:03 to 03:15

The ECO stage's own lines:

::

   worst slack max -118.73     (before the lane pins are set aside)
   worst slack min -6.35
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 3 buffers.
   [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
   [INFO FLW-0952] 5 hold endpoints fail, 5 mended with buffer chains
   [INFO FLW-0951] 16 cells added or resized
   [INFO FLW-0956] wires of 129792 nets destroyed, the detailed route starts from no wires
   [INFO DRT-0199]   Number of violations = 35129.     (first iteration)
   [INFO DRT-0199]   Number of violations = 3787.
   [INFO DRT-0199]   Number of violations = 2446.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 652790 um.
   Total number of vias = 1253279.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The route from no wires ended clean, as in r06, r08 and r11, where every
route on the existing wires had stopped on DRT-1231.

Whole sign-off run
------------------

::

   OPEN  slack        32 of 39 items passed
   OPEN  clocks       17 of 22 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN whanganui_ssm (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

   fail setup/func/SS: -0.002189 ns, read_entry[6]_reg/QN to _173410_/ENA; 1 of 37212 endpoints miss
   fail hold/func/SS:  -0.001119 ns, read_entry[1]_reg/QN to u_config.cfg_pic_height[7]_reg/SI; 1 of 37191 endpoints miss
   fail hold/func/TT:  -0.002016 ns, same endpoint; 1 of 37191
   fail hold/func/FF:  -0.003776 ns, enc_valid[2] to gen_slice[2].u_slice.u_input_stage.busy_reg/D; 2 of 37191
   (shift: the same hold misses)
   fail port_skew/func/SS/core_clk: 0.069991 ns (at most 0.0588), u_lane_fifo.gen_entry[6].entry_q[50]_reg/CLK at 0.4409, mean 0.3709; 3 of 527 port registers over
   fail port_skew/func/TT/core_clk: 0.065049 ns; 2 of 527
   fail port_skew/func/FF/core_clk: 0.062141 ns; 2 of 527
   fail slew/func/TT: 72.624 ps (at most 60), gen_slice[2].u_slice.u_input_stage.busy_reg/CLK; 1 of 17763 pins over (and in shift)

Every other group passes: electrical (no pin over a limit), equiv, rtl,
gatesim, crossings, constrained, exceptions, sdc, structure, placement,
macros, grid, routing, DRC (0), LVS, power (51.9 mW), IR (1.01%, 7.0 mV, fed
at the M9 pins), bench, coverage, mutants. Its figures: 129,394 cells,
17,214 um2 of cells, 63.5% utilization, 652,790 um of wire, 1,253,279 vias;
setup +6.4 ps at TT and +9.1 ps at FF; mean ``core_clk`` arrival 370.9 ps at
SS. ``runs/signoff.csv`` was written by this run.

The worst setup path (sign-off's ``timing/func/SS/setup.rpt``, shortened):
a balance FIFO read pointer through 28 cells of the substream select logic
to the enable of a gate that synthesis added, whose clock leaves the tree at
a second-level leaf while the launching register sits a gate level deeper:

::

   Startpoint: gen_slice[1].u_slice.gen_substream[3].u_balance_fifo.read_entry[6]_reg
    0.4601 v read_entry[6]_reg/QN (SDFHx1_ASAP7_75t_L)
    ...    (26 cells)
    1.3630 v _171962_/Y (OR3x1_ASAP7_75t_L)
    1.3653 v _173410_/ENA (ICGx1_ASAP7_75t_L)     data arrival time
    1.1760   clock core_clk (rise edge)
    1.2187 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
    1.2619 ^ clkbuf_1_0_0_core_clk/Y (BUFx24_ASAP7_75t_L)
    1.3018 ^ gen_slice[1].u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
    1.3359 ^ clkbuf_0_gen_slice[1].u_clock_gate.gated_clk/Y (BUFx24_ASAP7_75t_L)
    1.3702 ^ clkbuf_2_0_0_gen_slice[1].u_clock_gate.gated_clk/Y (BUFx24_ASAP7_75t_L)
    1.4146 ^ clkbuf_leaf_36_gen_slice[1].u_clock_gate.gated_clk/Y (BUFx24_ASAP7_75t_L)
    1.4167 ^ _173410_/CLK (ICGx1_ASAP7_75t_L)
   -0.0350   clock uncertainty
    0.0260   clock reconvergence pessimism
   -0.0446   library setup time
    1.3631   data required time
   -0.0022   slack (VIOLATED)

Against r11's routed database before the ECO: setup at SS -2.2 ps on 1
endpoint (-20.0 ps on 5), hold -3.8 ps at FF on 2 (-6.4 ps on 6). The ECO
repaired on the extraction of the routed wires, then routed every net anew,
so its repairs were timed on wires that the new route replaced: the enable
that it had repaired to +1.9 ps reads -2.2 ps after the new route, and the
hold endpoints left are ones that the ECO's session saw passing.

Own checks on the final layout
------------------------------

::

   clocks slow func: core_clk insertion       min 353.3 mean 404.0 max 520.1 ps over 17491 register clock pins, limit 350 ps  FAIL
   clocks slow func: core_clk skew            166.7 ps global, ..., limit 80 ps  FAIL
   clocks slow func: register file clocks     min 345.6 max 411.4 ps, spread 65.8 ps over 30 pins of 15 macros, insertion limit 350 ps  FAIL
   clocks slow func: lane_clk insertion       min 179.0 mean 189.6 max 200.5 ps ..., limit 350 ps  PASS
   clocks slow func: lane 0 to 3 windows      -29.0 to +37.7 ps, limit +/-40 ps  PASS
   clocks slow func: forwarded clock spread   28.4 ps, limit 150 ps  PASS
   clocks fast func: core_clk insertion       min 214.9 mean 256.9 max 345.1 ps  PASS
   clocks fast func: core_clk skew            130.2 ps global, limit 80 ps  FAIL
   clocks fast func: register file clocks     min 214.6 max 278.2 ps  PASS
   clocks fast func: lane 0 to 3 windows      -13.2 to +29.9 ps  PASS
   clocks fast func: forwarded clock spread   20.9 ps  PASS
   (shift: no clock transition limit in shift.sdc, nothing measured)
   idle to workload ratio 14.12% (limit 15%)      IDLE POWER PASS   (1.1940 of 8.4562 mW at TT)
   scan_shift: ten chains, 17,757 flops           SCAN-SHIFT PASS
   reset-x: every control output known after the minimum-length resets   RESET-X PASS
   slvt check: 7522 of 129394 cells SLVT, 5.81%, limit 28%   passed

``make signoff`` exits with an error, as it must: sign-off is not PASS and
the clock check fails. The tree of this run is r11's; the tree stage was
rebuilt after it (r13, 5972307) and is not yet routed.

Following this run the ECO stage repairs setup with a margin of 10 ps and
mends hold under 8 ps (the flow's hold margin), since its route from no
wires moves the slacks by a few ps. Its repairs alone, run on this run's
ECO input outside make (the script cut after its count of changed cells):

::

   [INFO RSZ-0094] Found 10 endpoints with setup violations.
       final | ... |   10.336 | ... | _173389_/ENA
   [INFO RSZ-0051] Resized 30 instances: 3 up, 0 up match, 0 down, 27 VT
   [INFO FLW-0952] 604 hold endpoints under 8 ps, 604 mended with buffer chains
   [INFO FLW-0951] 645 cells added or resized

645 cells instead of 16; the route that follows is a full route either way.
Not yet run through the route and sign-off.

``make views`` then ran on the same final layout (its stamps unchanged):
GDS, netlist, SPEF, both SDC files, an abstract LEF of 150.336 x 225.72 um
with 696 pins, and a Liberty timing model with the same 696 pins for SS and
for FF, in ``build/views``.
