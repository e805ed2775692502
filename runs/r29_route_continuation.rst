r29: r28's build continued from its global route with the slew split
=====================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in r28's build folder,
in a clone of 0c15071 (r28's commit 8022bd1 with the slew split of
``flow/scripts/slew_split.tcl`` in the route stage and the ECO stage's
parasitics read after the lane pin swap; the RTL, constraints and every
input of the stages up to the global route equal 8022bd1's). Started
2026-12-28 16:11:21 UTC, ended after 2 h 47 min 34 s (``/usr/bin/time``,
peak resident memory 37.7 GB in the detailed route) with make's exit
status 2: sign-off failed two checks and two own checks failed, as below.
The stamps redid the route stage from r28's global route and every stage
after it. It is not a clean build and signs nothing off; it shows what the
RTL change does to the layout and which faults remain for the next run
(r30).

Route stage
-----------

The detailed route reproduced r28's (30,760 violations after the first
iteration, 0 at the end, at 17:08:27). Repair round 1 read what r28's had
read (setup +31.64 ps, hold -0.66 ps, 26 slew misses), made the same 128
changes, and the slew split then put 37 of net10431's 65 loads behind one
buffer (``FLW-0973``). Round 2 read setup +31.65 ps, hold +6.26 ps and no
slew miss, so the stage ended (17:45:32): 1 h 34 min 16 s, against r28's
2 h 36 min with three rounds. The ECO stage found nothing to repair
(``FLW-0954``). The threshold voltage stage swapped 91,969 cells (818 SL to
L, 4,076 SL to R, 87,075 L to R), leaving 91,159 R, 11,989 L and 1,350 SL
cells. The lane clock step kept LVT for every lane's delay cell and pin
buffer.

Sign-off
--------

::

   SIGNOFF FAIL whanganui_ssm (not signed off): 27 passed; failed: rebuilt, goals; not applicable: frozen, antenna, levels, faults, record
   figures: bench_lane_bits_per_cycle=64 bench_groups_per_valid_cycle=1 synth_cells=97514 die_area_um2=33983 core_area_um2=33175 cell_area_um2=15391 wire_length_um=6.4477e+05 power_mw=50.496 period_ns=1.176 setup_slack_ns=0.01539 hold_slack_ns=0.00872 timed_endpoints=78123 exceptions=23 excepted_endpoints=1410 max_delays_ns=1.176 multicycles=-1

- ``goals``: ``die_area_um2: 33983 (at most 33934)``. The floorplan solved
  its die from 53% utilization of the synthesized area, and the changed
  RTL's area (13,940.8 um2 of cells with scan flops, frozen RTL 13,891.6)
  gave 150.552 x 225.720 um instead of the outline fixed at RTL freeze,
  150.336 x 225.720 um. Fixed in 28bfe9d: the floorplan takes the fixed
  outline (53.11% utilization on it).
- ``rebuilt``: 0 of 8 views equal those kept in ``views/`` (release 1.1,
  r26), as expected of a changed layout; ``make check-manifest`` fails for
  the same reason.
- Every other check passed, among them ``bench`` 17 of 17 (the locked
  forwarded clock check included), ``crossings`` 11 of 11 (the slices'
  geometry copies as destinations of the held geometry), ``gatesim`` 24 of
  24, ``equiv``, ``rtl``, ``lvs``, ``drc``, ``routing`` (0 violations,
  644,770 um, 1,129,420 vias) and ``electrical`` (0 slew misses; worst
  317.6 ps against 320 ps at SS, a scan enable pin).
- Slack: register setup +20.1 ps at SS (a chunk writer count to a chunk
  buffer's write data), lane pin output setup +15.4 ps at SS (lane 1);
  hold +28.5 ps at SS and +8.7 ps at FF on registers, lane pin output
  hold +13.7 ps at SS; ``shift`` hold +8.7 ps at FF. IR drop 0.96% on
  VSS, 0.91% on VDD.

Own checks
----------

- ``check-clocks``: pass. ``core_clk`` insertion 323.9 ps at SS (mean
  289.5), 212.1 ps at FF; skew 69.7 / 65.6 ps; register file pins 260.6 to
  300.4 ps at SS; ``lane_clk`` 183.4 / 112.0 ps; forwarded clock spread
  9.7 / 8.3 ps. Lane windows at SS: -12.5..+20.6, -16.3..+23.6,
  -11.4..+20.8, -14.5..+19.2 ps; at FF -5.4..+14.6, -7.2..+16.4,
  -5.1..+14.2, -6.4..+13.0 ps. Window margins (40 ps less the larger
  distance) 19.4 / 16.4 / 19.2 / 20.8 ps at SS and 25.4 / 23.6 / 25.8 /
  27.0 ps at FF, each at or above release 1.0's (16.2 / 4.0 / 17.9 / 17.5
  and 24.4 / 12.9 / 25.8 / 25.0 ps), lane 0 included.
- ``idle-power``: **fail** at SS, the corner of the targets: workload
  5.9637 mW, idle 1.1156 mW, **18.71%** against 15%. Of the idle power,
  0.6318 mW is leakage (workload: 0.5395 mW). At TT, 9.67% (6.7972 and
  0.6572 mW), which passes.
- ``scan-chains``, ``scan-shift``, ``reset-x``, ``check-slvt`` (1,350 of
  104,498 cells SLVT, 1.29%): pass. ``check-manifest``: fail, as for
  ``rebuilt``.

The idle power check was also run on this layout with bad inputs, and
failed each time: at TT with a limit of 1% (``idle to workload ratio
9.67% (limit 1%)``, ``IDLE POWER FAIL``), with ``POWER_CORNER=XX`` (``no
complete set of XX libraries``), and, with b03cd23's script, with a SPEF
that does not exist (``missing input POWER_SPEF``). The script before
b03cd23 read that last case from placement wires without failing (18.64%
at SS, with a note in the log only).
