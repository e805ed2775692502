r19: the release run, ``make signoff`` from a clean checkout, and its ECO stage again
======================================================================================

Clean run
---------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
8b06d3e (the frozen RTL d8c885f, every flow change up to the route stage's
repair rounds, the trunk rule at the default width and double spacing, the
leaf copies and a point for every gate copy), with build/ an empty folder.
Started 2026-12-26 10:24:52 UTC, ended 13:17:34 UTC: 2 h 52 min 42 s on 8
threads, sign-off and the own checks included.

Stage times, from each stage log's last ``Elapsed time`` line:

::

   synthesis            1:09      global route       14:21
   floorplan and grid   0:33      route stage      1:48:42   (detailed route, two repair rounds)
   global placement     4:02      fill               0:12
   placement repairs    1:25      ECO stage         a check only
   tree stage           6:43      final report       3:32

The tree stage's estimate and its hold repair:

::

   [INFO FLW-0946] 4 leaf nets with a register clock slew over 50 ps, 15 leaf buffer copies added
   [INFO FLW-0938] 445 leaf nets padded, 548 delay buffers. core_clk arrivals 289.7 / 294.3 / 323.5 / 355.8 / 364.7 ps (min, 1%, median, 99%, max)
   [INFO FLW-0944] 85 clock trunk nets at double spacing
   [INFO RSZ-0046] Found 3751 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7764 hold buffers.

Global route (0 overflow, 24.64% of resources), then its setup repair and
hold chains:

::

   [INFO FLW-0940] global route, pass 1: 954 hold endpoints under the margin, 923 mended with buffer chains
   [INFO FLW-0940] global route, pass 2: 65 hold endpoints under the margin, 34 mended with buffer chains
   [INFO FLW-0940] global route, pass 3: 34 hold endpoints under the margin, 3 mended with buffer chains
   [INFO FLW-0941] global route: 1094 cells added or resized
   worst slack min -3.64
   worst slack max 10.91

The route stage: the detailed route ended with 0 violations, then its
repair rounds in the router's session:

::

   [INFO FLW-0959] worst setup slack 24.71 ps, worst hold slack -12.14 ps, 117 slew misses
   [INFO FLW-0952] 710 hold endpoints under 8 ps, 688 mended with buffer chains
   [INFO FLW-0951] 698 cells added or resized
   [INFO FLW-0958] route repair round 1: 698 cells changed, 1454 nets without wires, detailed route in the router's session
   [INFO FLW-0959] worst setup slack 24.84 ps, worst hold slack 0.46 ps, 0 slew misses
   [INFO FLW-0957] route repair round 2: no setup, hold or slew miss, nothing to change

and the ECO stage, on its own extraction of the filled layout:

::

   [INFO FLW-0959] worst setup slack 24.84 ps, worst hold slack 0.46 ps, 0 slew misses
   [INFO FLW-0954] no setup, hold or slew miss on the extraction: nothing to repair

Sign-off: ``SIGNOFF FAIL``, 27 checks passed, slack failed:

::

   FAIL  slack        38 of 39 items passed, 289 s
           fail output_setup/func/SS: -0.011949 ns (at least 0), gen_lane[1].u_cluster.data[15]_reg/QN to phy_lane1_data[15]; 6 of 116 endpoints miss, by 0.03642 ns in all
   SIGNOFF FAIL whanganui_ssm (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them gatesim (24 of 24), equiv, rtl,
crossings, constrained, clocks (22 of 22: the clock pin slew of r14 is gone),
power, IR (0.95%), DRC, LVS and routing. Every other slack item met:
register setup +24.8 ps at SS (a balance FIFO read pointer to a gate copy's
enable), +312.2 at TT and +354.8 at FF in ``func``, +654.7 ps at SS in
``shift``; hold +10.5 ps at SS and +0.46 ps at FF (a packer register to a
balance FIFO slot), the same endpoints in ``shift``; the lane pins' output
setup +3.6 ps at TT and +9.8 ps at FF, output hold +15.6 ps at SS and
+21.5 ps at FF.

The own checks on the final layout:

::

   clocks slow func: core_clk insertion       min 263.8 mean 294.5 max 336.3 ps over 17491 register clock pins, limit 350 ps  PASS
   clocks slow func: core_clk skew            72.5 ps global, max minus min late arrival over all 17491 register clock pins, limit 80 ps  PASS
   clocks slow func: register file clocks     min 281.8 max 321.9 ps, spread 40.1 ps over 30 pins of 15 macros, insertion limit 350 ps  PASS
   clocks slow func: lane_clk insertion       min 150.8 mean 161.1 max 174.7 ps over 100 register clock pins, limit 350 ps  PASS
   clocks slow func: lane 0 window            min -11.4 max +27.5 ps over 17 outputs, common path credit 24.6 to 24.6 ps, limit +/-40 ps  PASS
   clocks slow func: lane 1 window            min -7.4 max +50.9 ps over 17 outputs, common path credit 18.8 to 23.2 ps, limit +/-40 ps  FAIL
   clocks slow func: lane 2 window            min -12.6 max +49.1 ps over 17 outputs, common path credit 18.7 to 23.2 ps, limit +/-40 ps  FAIL
   clocks slow func: lane 3 window            min -14.4 max +48.6 ps over 17 outputs, common path credit 18.7 to 24.1 ps, limit +/-40 ps  FAIL
   clocks fast func: core_clk insertion       min 165.8 mean 193.1 max 233.3 ps over 17491 register clock pins, limit 350 ps  PASS
   clocks fast func: core_clk skew            67.5 ps global, max minus min late arrival over all 17491 register clock pins, limit 80 ps  PASS
   idle to workload ratio 14.58% (limit 15%)
   IDLE POWER PASS
   check_scan: passed, 17757 scan flops on 10 chains, as the chain file gives them
   SCAN-SHIFT PASS
   RESET-X PASS
   slvt check: 6130 of 109787 cells SLVT, 5.58%, limit 28%

The tree's figures pass for the first time: insertion 336.3 ps at SS
(347.2 in r14), skew 72.5 ps at SS and 67.5 ps at FF (82.1 and 77.3). The
routed tree came 28 ps under the stage's estimate at its latest register and
26 ps at its earliest.

Cause of the lane window miss
-----------------------------

Traced from each lane pin back to its flop on r14's and this run's final
databases (a scratch OpenROAD script):

::

   r14   64  BUFx6f_SL INVx1_SL SDFHx1_SL     3  BUFx12f_SL INVx4_SL SDFHx1_SL     1  BUFx6f_SL INVx2_SL SDFHx1_SL
   r19   64  BUFx6f_L  INVx1_SL SDFHx1_SL     3  BUFx6f_L  INVx4_SL SDFHx1_SL      1  BUFx6f_L  INVx2_SL SDFHx1_SL

The pin buffers come from the placement's port buffering (BUFx2, LVT) and
were sized there. The flow times no lane pin (its sessions load both
corners, which mixes the generated clocks' latencies), so no stage chose
their type for the window. In r14 the tree stage's two-corner setup repair
still had the lane pins as its worst endpoints and swapped all 68 pin
buffers to SLVT; with the lane pins set aside there since r16, they stayed
LVT here, and each lane's late data moved about 12 ps later.

Fix (421eb7a): the ECO stage sets every inverter and buffer from a lane
output flop to its pin to the SLVT cell of the same size, whose layout has
the same outline and pins, and marks it dont_touch. No wire changes.

The ECO stage again (421eb7a)
-----------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the same clone and
build, pulled to d4f1eb4 (the ECO stage of 421eb7a; every earlier stage's
inputs unchanged, so make redid the ECO stage, the final stage, sign-off and
the own checks): 13:34:41 to 14:10:01 UTC, 35 min 20 s.

::

   [INFO FLW-0962] 136 lane pin cells, 68 set to SLVT, all dont_touch
   [INFO FLW-0959] worst setup slack 24.84 ps, worst hold slack 0.46 ps, 0 slew misses
   [INFO FLW-0954] no setup, hold or slew miss on the extraction: nothing to repair
   FAIL  slack        38 of 39 items passed, 274 s
           fail output_setup/func/SS: -0.005831 ns (at least 0), gen_lane[1].u_cluster.data[15]_reg/QN to phy_lane1_data[15]; 3 of 116 endpoints miss, by 0.01372 ns in all
   SIGNOFF FAIL whanganui_ssm (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clocks slow func: lane 0 window            min -15.7 max +22.2 ps over 17 outputs, common path credit 24.6 to 24.6 ps, limit +/-40 ps  PASS
   clocks slow func: lane 1 window            min -11.8 max +44.8 ps over 17 outputs, common path credit 18.8 to 23.2 ps, limit +/-40 ps  FAIL
   clocks slow func: lane 2 window            min -17.0 max +43.1 ps over 17 outputs, common path credit 18.7 to 23.2 ps, limit +/-40 ps  FAIL
   clocks slow func: lane 3 window            min -18.8 max +42.8 ps over 17 outputs, common path credit 18.7 to 24.1 ps, limit +/-40 ps  FAIL
   idle to workload ratio 14.60% (limit 15%)
   slvt check: 6198 of 109787 cells SLVT, 5.65%, limit 28%

The SLVT pin buffers took 6.1 ps off each lane's late data (lane 1's
data[15]: 35.3 to 28.9 ps in its buffer), not enough. Every other check and
figure is as in the clean run. ``runs/signoff.csv`` is this run's record,
the picture ``runs/6_final.png`` and the release excerpts
(``release_lane_skew.rst``, ``release_idle_power.rst``,
``release_outline.rst``) are of this layout.

The rest of the miss
--------------------

The sign-off paths of r14 and this run differ at the flop, not at the
buffer: lane 1's data[2] in r14 drove 1.59 fF from its QN (53.3 ps), lane
1's data[15] here 6.38 fF (73.4 ps). The QN nets' sinks, read from both
final databases:

::

   r14  lane 1 bit 15 at (146.7,136.1) -> rebuffer15873/A (148.0,136.6); _097130_/A (149.0,135.8)
   r19  lane 1 bit 15 at (146.7,136.1) -> wire15904/A (146.9,111.8); _097130_/A (148.2,136.6)
   r19  lane 2 bit 2 at (146.7,87.8)   -> wire15903/A (147.5,59.1); _097409_/A (147.9,87.5)
   r19  lane 3 bit 2 at (146.7,31.9)   -> wire12802/A (146.9,49.1); _097394_/A (148.1,31.9)

Besides the pin's inverter, each output flop's QN drives the next flop of
the lane_clk scan chain. Since the chains follow the tree's leaves (r15),
some of those hops leave the lane's cluster, over 17 to 29 um of wire to
their first buffer. In r14
the tree stage's setup repair, then still timing the lane pins, had put a
buffer (``rebuffer*``) beside every such flop; nothing does that now.

Fix (56d09e2, with 5d66350, 976cb80 and 13707a7): the tree stage puts a
buffer (BUFx2) on each lane output flop's scan branch beside the flop,
after the scan order and ahead of the repairs, and marks it dont_touch
(FLW 971). Three starts of r20 found faults in it at the tree stage, each
fixed before the next: the sinks' database names are no patterns for the
timer (FLW-0968), the parasitics were stale after the scan order
(EST-0104), and lane 3's data[2], the last flop of the lane_clk chain,
reached the scan output port through its scan hop, which then read as its
pin path, so that the branch buffer went into its pin path. Through
ORFS's ``do-cts`` on r19's placement (6 threads, a build folder of its
own) the stage then gave:

::

   [INFO FLW-0971] 68 lane output flops, 68 scan branches buffered beside their flop
   [INFO RSZ-0032] Inserted 7722 hold buffers.

with every pin path as before (64 BUFx6f, INVx1, SDFHx1; 1 with INVx2; 3
with INVx4) and each QN driving its pin's inverter and its branch buffer,
0.2 to 1.1 um from the flop (lane 1's data[15]: 146.7, 135.0 against the
flop's 146.7, 136.1). Run r20, ``make signoff`` from a clean checkout of
13707a7, started at 14:36:55 UTC.

Hand-off views of r19's final layout
------------------------------------

``make view-files NUM_CORES=4`` in the same clone and build, after the ECO
stage's run: every check passed (``HANDOFF SDC PASS`` for both modes at
both corners, ``PIN ORDER PASS: 74 east-edge pins``, ``VIEWS CONSISTENT:
694 signal pins``), and ``make views-excerpt`` wrote
``runs/views_excerpt.rst``. The hand-off checks read, in OpenSTA, the
same worst slacks from the hand-off constraints as from the project's:

::

   func  slow  setup -5.831  hold 10.482   output_setup -5.831
   func  fast  setup 11.547  hold  0.457
   shift slow  setup 724.848 hold 24.054
   shift fast  setup 778.486 hold  8.020

In ``func`` these equal sign-off's figures; in ``shift`` sign-off reads
hold +10.5 ps at SS and +0.46 ps at FF, on the func paths. The cause, read
in OpenSTA on the view netlist and SPEF at SS with a scratch script (not
committed):

::

   CNT whanganui_ssm_func_slow.sdc: register clock pins with a rising edge 17778, without 0
   CNT whanganui_ssm_shift_slow.sdc: register clock pins with a rising edge 241, without 17537
   ONE whanganui_ssm_shift_slow.sdc gen_slice[0].u_slice.u_input_stage.size_q[2]_reg/SI: no path
   ONE whanganui_ssm_shift_slow.sdc CLK arrival rise max -INF clocks core_clk

The ``shift`` constraints hold ``test_mode`` at 1, and with it every clock
gate's test enable; OpenSTA then passes no rising edge through the kit's
clock gate, so the registers behind the gates are untimed there. Sign-off
times them. This explains the difference first seen on r12's views, and it
is a limit of the hand-off ``shift`` constraints for an SoC that times
shift in OpenSTA (integration notes, "Scan shift at the top").
