r26: the release 1.1 run
========================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
238d835, with build/ an empty folder, started 2026-12-27 20:30:21 UTC and
ended 23:55:45 UTC: 3 h 25 min 23 s, uninterrupted, on 8 threads of a
machine with 15 cores and 47 GB; make exited with status 0 (captured this
time, with ``/usr/bin/time``: peak resident memory 37.8 GB, in the
detailed route). The machine also ran, beside it, the tree stage and global
route of trial r27 on 4 threads (20:43 to 21:15), a CI run of release 1.0's
commit on 8 threads (21:25 to 21:37) and r27's detailed route on 6 threads
(22:47 to 23:36, ended early to keep memory for this run). The flow
inputs of 238d835 are those of r25's last start (017917d); the commits
after it changed records and documents only. This run made every layout
figure of the README's targets table, the release excerpts, the picture,
the pin table of the integration notes and the release views.

Sign-off
--------

::

   SIGNOFF PASS whanganui_ssm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_lane_bits_per_cycle=64 bench_groups_per_valid_cycle=1 synth_cells=96922 die_area_um2=33934 core_area_um2=33126 cell_area_um2=15313 wire_length_um=6.3328e+05 power_mw=50.324 period_ns=1.176 setup_slack_ns=0.011807 hold_slack_ns=0.007022 timed_endpoints=78063 exceptions=23 excepted_endpoints=834 max_delays_ns=1.176 multicycles=-1

Its ``rebuilt`` check passed 8 of 8 views: the LEF, both Liberty models,
the four hand-off constraint files and the scan chain file that this run
built equal those kept from r25. ``record`` is not applicable in a run
that writes the record; the ``runs/signoff.csv`` it wrote is byte for byte
the one that r25 wrote. Every own check passed: clocks at SS and FF, idle
power, scan chains, scan shift, four-state reset, SLVT share and the
manifest check (``MANIFEST PASS: 11 views, committed and built copies
equal the manifest``: the GDS without its dates of writing, the SPEF
without its date and the netlist equal r25's as well). So two complete
builds of one flow, r25's last start and this clean run, gave the same
views byte for byte; the difference between two builds of one commit that
r22 found (at the route stage's first repair round) did not recur.

Stage times
-----------

From the databases' and logs' times of writing:

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - time
   * - synthesis
     - 20:31:49
     - 1 min 28 s
   * - floorplan
     - 20:32:54
     - 1 min 5 s
   * - placement
     - 20:39:17
     - 6 min 23 s
   * - clock tree
     - 20:54:01
     - 14 min 44 s
   * - global route
     - 21:04:57
     - 10 min 56 s
   * - detailed route (to 22:07:28) and its repair rounds
     - 22:47:10
     - 1 h 42 min 13 s
   * - filler step
     - 22:47:30
     - 20 s
   * - ECO stage
     - 22:50:10
     - 2 min 40 s
   * - threshold voltage stage
     - 23:23:20
     - 33 min 10 s
   * - lane clock step
     - 23:25:24
     - 2 min 4 s
   * - final (report, GDS merge)
     - 23:29:25
     - 4 min 1 s
   * - hand-off views and their checks
     - 23:33:52
     - 4 min 27 s
   * - ``signoff run``
     - 23:50:30
     - 16 min 38 s
   * - own checks, side by side
     - 23:55:45
     - 5 min 15 s

Tool lines
----------

Tree stage and global route:

::

   [INFO FLW-0938] 338 leaf nets padded, 336 delay buffers. core_clk arrivals 280.5 / 286.6 / 315.8 / 348.6 / 352.2 ps (min, 1%, median, 99%, max)
   [INFO RSZ-0032] Inserted 3413 hold buffers.
   [INFO FLW-0940] global route, pass 1: 210 hold endpoints under the margin, 209 mended with buffer chains
   [INFO FLW-0940] global route, pass 2: 1 hold endpoints under the margin, 0 mended with buffer chains
   [INFO FLW-0941] global route: 422 cells added or resized

The global route ended with no overflow on any layer (24.46% of the
resources used). Route stage (the detailed route 0 violations, as in
r25):

::

   [INFO FLW-0959] worst setup slack 31.75 ps, worst hold slack 4.52 ps, 42 slew misses
   [INFO FLW-0952] 112 hold endpoints under 8 ps, 112 mended with buffer chains
   [INFO FLW-0958] route repair round 1: 127 cells changed, 620 nets without wires after the global route, detailed route in the router's session
   [INFO FLW-0959] worst setup slack 22.45 ps, worst hold slack 7.97 ps, 0 slew misses
   [INFO FLW-0957] route repair round 2: no setup, hold or slew miss, nothing to change

The final route: 633,282 um of wire, 1,122,755 vias, 0 violations, 0
antenna violations.

Figures
-------

All from this run; each equals r25's last start.

- 103,884 standard cells on the final layout (96,922 at synthesis): 3,413
  resizer hold cells (HB4xp67) and 321 chain cells (209 at global route,
  112 in the route stage); 91,648 R, 10,953 L and 1,283 SL cells (SLVT
  1.24%).
- Sign-off (``release_paths.rst``): the worst setup +11.8 ps at SS (lane
  1's HS request at its pin), register setup +20.0 ps at SS; the worst hold
  +8.4 ps at SS (lane 1's ``data[15]`` at its pin; registers +21.0 ps) and
  +7.0 ps at FF (a register), ``func``; the views' check reads the same
  (+11.807, +8.431 and +7.022 ps).
- Clocks: ``core_clk`` insertion 322.3 ps at SS (mean 288.6) and 217.2 ps
  at FF, skew 74.5 and 73.1 ps, register file pins 269.0 to 306.2 ps at SS
  and 164.8 to 199.0 ps at FF; ``lane_clk`` insertion 178.0 / 108.7 ps;
  lane windows at SS -16.1 / +25.0, -21.6 / +27.2, -15.9 / +21.2, -19.4 /
  +21.4 ps and at FF -8.8 / +16.6, -8.1 / +24.1, -8.0 / +14.0, -11.0 /
  +14.9 ps (lanes 0 to 3; ``release_lane_skew.rst``); forwarded clock
  spread 17.2 ps at SS and 14.8 ps at FF.
- Power at TT (``release_idle_power.rst``): workload 6.7447 mW, idle
  0.6282 mW, 9.31%; the breakdown (``r26_power_breakdown.rst``, ``make
  power-breakdown`` on this build) reads as r25's. Sign-off's power 50.324
  mW; static IR drop 0.95%.
- Outline: die 150.336 x 225.720 um (``release_outline.rst``); the
  east-edge pins in the order file's order.
- Scan: ten chains, 17,757 flops (chains 0 to 6 2,186 flops each, chain 7
  2,187, chain 8 98, chain 9 170). The hand-off ``shift`` constraints read
  hold +20.952 ps at SS and +7.022 ps at FF in OpenSTA, as the project's
  constraints do.
