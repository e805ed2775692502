r31: the layout of the second RTL change, signed off
====================================================

RTL 6d5f36c (both changes after freeze), flow of 6eaf958 up to the lane
clock step, then the core_clk skew step of 993c644. build/ was an empty
folder under /var/cache at the start. The run was made in four parts,
since the session that started it stopped in its detailed route:

1. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
   6eaf958, started 2026-12-28 20:47:53 UTC. It ran synthesis, floorplan,
   placement, clock tree and global route, and was ended at 21:27:40 UTC
   in the first iteration of the detailed route by the stop of the
   session.
2. The same command in a clone of 7bce002 (6eaf958 with records and the
   README only changed) at the same path, on the same build folder, from
   21:50:15 UTC: the stage stamps (hashes of each stage's inputs) were
   unchanged, so it resumed at the route stage and ran every stage after
   it, the views, sign-off and the own checks; 2 h 38 min 46 s
   (``/usr/bin/time``, peak resident memory 38.0 GB in the detailed
   route), make's exit status 2: sign-off failed ``rebuilt`` only, and
   the own checks ``check-clocks`` (skew), ``idle-power`` (SS) and
   ``check-manifest`` failed.
3. ``make views NUM_CORES=8`` at d418730 from 00:37:34 UTC (12 min 35 s):
   the new skew step's script is an input of the lane clock stamp, so the
   lane clock step, the skew step, the final stage and the views ran
   again; ``make views-commit``, ``signoff run --record`` (SIGNOFF PASS,
   29 passed) and ``make own-checks`` followed. That step gave SLVT to 36
   clock gates, against the specification, which keeps SLVT out of the
   clock trunk and of low-activity banks such as the size FIFO, whose
   gates were among them; so it was replaced (below).
4. ``make views NUM_CORES=8`` at 993c644 (the step with RVT alone) from
   01:27:03 UTC, which again redid the stages from the lane clock step;
   then ``make views-commit`` (the views in ``views/``), ``signoff run
   signoff/whanganui_ssm.toml --out build/signoff/full --record`` and
   ``make own-checks``, the commands that ``make signoff`` runs after the
   views. The figures below are part 4's unless a part is named.

It is not one uninterrupted clean build: parts 1 and 2 are one build that
a stop cut, and parts 3 and 4 redid the stages from the lane clock step
with a new flow step. No database was edited by hand.

Stages
------

- Floorplan: ``at 53% and 1:1.5 the area would give a die of 150.984 x
  226.260 um``; die 150.336 x 225.720 um (the fixed outline), core
  148.176 x 223.560 um, utilization 53.41%.
- Clock tree (14 min 22 s): ``core_clk`` arrivals 284.7 / 288.0 / 317.8 /
  354.7 / 357.9 ps (min, 1%, median, 99%, max) on the estimate, 514 leaf
  nets padded; lane output flops moved onto their gate's leaf: 3, 8, 7 and
  7 of 17 on lanes 0 to 3.
- Global route (11 min 41 s): 0 overflow. Setup -72.36 ps and hold -27.45
  ps before its repairs; after the setup repair +0.85 ps, then three hold
  passes mended 394, 36 and 7 endpoints with chains (676 cells added or
  resized) and left setup at -17.04 ps, one endpoint: a chain buffer in
  front of slice 1's chunk buffer write data (``hold_mend20445``, 125.9
  ps) on the path from ``geometry_slice_height[10]``. It was read before
  the detailed route and judged near enough, since earlier runs gained
  20 to 45 ps from the global route's estimate to the routed extraction.
- Route stage (1 h 29 min 52 s): detailed route 0 violations. Repair
  round 1's extraction: setup +10.13 ps, hold +3.28 ps, 37 slew misses;
  116 cells changed (109 hold chains), the slew split had nothing left.
  Round 2: setup +9.99 ps, hold +4.68 ps, no slew miss; the stage ended.
  The ECO stage found nothing to repair (``FLW-0954``).
- Threshold voltage stage: 94,224 cells swapped (681 SL to L, 3,861 SL to
  R, 89,682 L to R), leaving 93,548 R, 11,507 L and 1,055 SL cells; setup
  +14.08 ps at SS, hold +8.75 ps at FF. The lane clock step kept LVT for
  every lane's delay cell and pin buffer.

The core_clk skew
-----------------

Part 2's ``check-clocks`` read 82.3 ps of ``core_clk`` skew at SS and
81.7 ps at FF against 80 ps: late arrivals 254.5 to 336.8 ps at SS. The
earliest pins were a slice 1 leaf (the geometry copy and chunk writer
counters) and the ungated configuration registers; the latest were slice
0's size FIFO storage behind cloned ``ICGx4`` clock gates. The tree
stage's estimate had put the spread at 73.2 ps. The clock cells keep
their threshold in the threshold voltage stage, so no stage after the
tree corrected it.

A step after the lane clock step (``flow/scripts/clock_skew_vt.tcl``)
measures the skew as ``check-clocks`` does and, while it is over 76 ps
(the limit less a 4 ps margin), gives the LVT cells that drive the
earliest registers' clock pins their RVT twin, which shares outline and
pins, so no wire changes; SS, then FF, one session each. Its first form
(d418730, part 3) also gave the latest registers' drivers SLVT: 15 clock
gates at SS and 21 at FF, one tree buffer RVT, 75.7 ps at both corners,
sign-off passed. SLVT on clock gates is against the specification, so
993c644 keeps only the RVT side. On r31 (part 4) it set 18 leaf drivers
to RVT at SS: 82.3 -> 75.8 ps, the earliest pin 254.5 -> 261.0 ps, worst
setup at SS +14.08 -> +7.93 ps. At FF it set 11 more: 78.6 ps, over the
76 ps target but under the 80 ps limit (``FLW-0995``), since the earliest
pins at FF sit behind a tree buffer that is already RVT. Hold at FF stayed
+8.75 ps. The swaps are listed in the build's ``skew_swaps.txt``.

Sign-off (part 4)
-----------------

::

   SIGNOFF PASS whanganui_ssm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_lane_bits_per_cycle=64 bench_groups_per_valid_cycle=1 synth_cells=98553 die_area_um2=33934 core_area_um2=33126 cell_area_um2=15522 wire_length_um=6.4619e+05 power_mw=50.553 period_ns=1.176 setup_slack_ns=0.007881 hold_slack_ns=0.008752 timed_endpoints=77973 exceptions=23 excepted_endpoints=1410 max_delays_ns=1.176 multicycles=-1

- ``rebuilt`` 8 of 8 (the views kept from part 4), ``goals`` (die 33,934
  um2, at most 33,934), ``bench`` 17 of 17, ``gatesim`` 24 of 24,
  ``equiv``, ``rtl``, ``lvs``, ``drc``, ``crossings`` 11 of 11,
  ``mutants`` 30 of 30 and 19 of 20, ``coverage`` 921 of 925 lines and 456
  of 460 branches.
- Slack: setup +7.9 ps at SS (slice 0's input stage ``size_q[6]`` to a
  packer's ``fill_data[40]``; +14.1 ps before the skew step), lane pin
  output setup +15.7 ps at SS (lane 0 ``data[5]``); hold +22.3 ps at SS on
  registers, lane pin output
  hold +16.4 ps at SS (lane 0 ``data[11]``), +8.75 ps at FF (a balance FIFO
  slot to a scan input) in ``func`` and ``shift``.
- Routing 0 violations, 646,187 um, 1,142,279 vias; electrical 0 misses
  (worst slew 312.5 ps against 320 ps at SS, a clock gate's scan enable);
  IR drop 0.954% on VSS, 0.909% on VDD.

Own checks (part 4)
-------------------

- ``check-clocks``: pass. ``core_clk`` insertion 336.8 ps at SS (mean
  291.4), 228.8 ps at FF; skew 75.5 / 78.6 ps; register file pins 263.7
  to 318.2 ps at SS; ``lane_clk`` 200.4 / 129.9 ps; forwarded clock spread
  19.6 / 19.3 ps. Lane windows at SS -13.6..+23.3, -11.5..+21.1,
  -11.9..+21.0, -12.8..+22.2 ps; at FF -6.7..+16.4, -4.5..+13.5,
  -4.2..+13.5, -6.1..+15.4 ps. Window margins 16.7 / 18.9 / 19.0 / 17.8
  ps at SS and 23.6 / 26.5 / 26.5 / 24.6 ps at FF.
- ``idle-power``: **fail** at SS: workload 5.9826 mW, idle 1.0714 mW
  (0.5933 mW leakage), **17.91%** against 15%. At TT 9.45% (6.8644 and
  0.6488 mW), pass.
- ``check-slvt``: 1,055 of 106,110 cells SLVT (0.99%); 93,577 RVT and
  11,478 LVT. ``scan-chains``
  (17,759 flops on ten chains), ``scan-shift``, ``reset-x``,
  ``check-manifest`` (11 views): pass.

Part 2's sign-off, before the skew step, had read ``SIGNOFF FAIL``, 28
passed, with ``rebuilt`` failed against release 1.1's views; its own
checks had failed ``check-clocks`` on the skew (82.3 / 81.7 ps) and
``idle-power`` at SS (17.95%). Part 3's sign-off passed (setup +14.1 ps,
skew 75.7 ps at both corners, idle ratio at SS 18.04%).
