r23: the release 1.0.1 run
==========================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
6203a27, with build/ an empty folder, started 2026-12-27 04:11:22 UTC and
ended 08:17:28 UTC with exit status 0: 4 h 6 min 6 s, uninterrupted, on 8
threads of a machine with 15 cores and 47 GB. The machine also ran, for
parts of the run, the route round replays of r22 (two sessions of 8
threads, to 04:45), the CI run of ac1f62b (04:40 to 04:52), two analysis
sessions of 4 threads on r21's layout, and from 07:13 a second build
(below), so the stage times are longer than r21's. It is the first build
with the route repair round of 6203a27 (runs/r22_builds_compared.rst), and
``make signoff`` now builds the hand-off views ahead of sign-off.

Stage times, from the databases' times of writing:

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - time
   * - synthesis
     - 04:12:58
     - 1 min 36 s
   * - floorplan
     - 04:13:55
     - 57 s
   * - placement
     - 04:21:09
     - 7 min 14 s
   * - clock tree
     - 04:30:29
     - 9 min 20 s
   * - global route
     - 04:48:31
     - 18 min 2 s
   * - detailed route (to 06:08:25), its repair rounds and fill
     - 07:13:03
     - 2 h 24 min 32 s
   * - ECO stage
     - 07:16:47
     - 3 min 44 s
   * - final (fill, report, GDS merge)
     - 07:21:29
     - 4 min 42 s
   * - hand-off views and their checks
     - 07:35
     - about 13 min
   * - ``signoff run``
     - 08:01:59
     - about 27 min
   * - own checks
     - 08:17:28
     - 15 min 29 s

Every database up to the tree stage is byte-equal to r21's, and the
routed database before the repair round (``5_2_route_eco1.odb``) as well;
``5_1_grt.odb`` differs in bytes but not in DEF or guides, as between r20
and r21. The tree stage and global route gave r21's counts (7,722 resizer
hold buffers; 920, 32 and 1 chains at global route). The repair round:

::

   [INFO FLW-0959] worst setup slack 27.11 ps, worst hold slack -13.10 ps, 143 slew misses
   [INFO RSZ-0038] Inserted 8 buffers in 6 nets.
   [INFO FLW-0952] 741 hold endpoints under 8 ps, 719 mended with buffer chains
   [INFO FLW-0958] route repair round 1: 728 cells changed, 3118 nets without wires after the global route, detailed route in the router's session
   [INFO FLW-0959] worst setup slack 27.07 ps, worst hold slack 0.26 ps, 0 slew misses
   [INFO FLW-0957] route repair round 2: no setup, hold or slew miss, nothing to change
   [INFO FLW-0954] no setup, hold or slew miss on the extraction: nothing to repair

The round routed 3,118 nets in place of r21's 1,514 and took 1 h 0 min
(r21: 30 min for its route, 42 min with the extractions), on a busier
machine.

Sign-off and own checks
-----------------------

::

   SIGNOFF PASS whanganui_ssm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (6cb450c)
     - r23 (6203a27)
   * - cells on the final layout
     - 109,838
     - 109,836
   * - wire, vias
     - 638,612 um, 1,154,779
     - 638,645 um, 1,154,967
   * - register setup at SS
     - +27.1 ps
     - +27.1 ps
   * - hold at SS, FF (``func`` and ``shift``)
     - +13.5, +0.26 ps
     - +13.5, +0.26 ps
   * - lane pin output setup at SS, FF
     - +3.0, +11.9 ps
     - +3.0, +11.9 ps
   * - ``core_clk`` insertion at SS (mean), FF
     - 335.2 (293.4), 232.5 ps
     - 335.9 (294.4), 233.2 ps
   * - ``core_clk`` skew at SS, FF
     - 73.7, 67.7 ps
     - 73.1, 68.6 ps
   * - register file pins at SS
     - 279.7 to 322.3 ps
     - 281.0 to 322.7 ps
   * - ``lane_clk`` insertion at SS, FF
     - 187.9, 124.8 ps
     - 187.9, 124.8 ps
   * - lane windows at SS, FF
     - -17.6 to +36.0, -9.3 to +27.1 ps
     - -17.6 to +36.0, -9.3 to +27.1 ps
   * - forwarded clock spread at SS, FF
     - 29.5, 25.9 ps
     - 29.5, 25.9 ps
   * - idle to workload power at TT
     - 14.61% (8.8612, 1.2942 mW)
     - 14.61% (8.8609, 1.2942 mW)
   * - IR drop, power
     - 0.95%, 52.3 mW
     - 0.95%, 52.3 mW
   * - SLVT share
     - 5.64%
     - 5.64% (6,198 of 109,836 cells)
   * - scan chains
     - ten chains, 17,757 flops, shift
     - ten chains, 17,757 flops, shift and match the chain file

Every hand-off view check passed (four HANDOFF SDC PASS, the chain file,
PIN ORDER PASS, VIEWS CONSISTENT). ``runs/signoff.csv`` was written again
by ``--record``.

Views and the rebuilt check
---------------------------

The LEF, the Liberty models, the four hand-off constraint files and the
scan chain file of this run were copied to ``views/`` and the manifest was
written (``make views-commit``, 43c862c). ``make check-manifest`` on this
build passed, and failed on a copy with one space added to a constraint
file:

::

   FAIL committed: views/whanganui_ssm_func_slow.sdc has 11388 bytes, sha256 c2daa33505a449b5; the manifest has 11387 bytes, cdddce708e80d9a2
   MANIFEST FAIL: 1 of the 11 views differ or are missing

A GDS records its time of writing in its library and cell headers (157 of
them here) and a SPEF in its ``*DATE`` line, so two builds of one layout
never give equal files; the manifest hashes them without those dates. A
copy of r21's GDS with every date changed hashed alike, and one with a
single byte changed did not.

A whole ``signoff run`` on this build with the configuration of 43c862c,
which adds the ``rebuilt`` entries, ended:

::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whanganui_ssm: 30 passed; not applicable: frozen, antenna, levels, faults

(08:15:09 to 08:34:24 UTC, ``--out build/signoff/release_config``).

Second build
------------

A second build of 6203a27 was started at 07:13 from r21's build folder,
whose stages up to the global route equal this run's, to repeat the route
stage and compare. It was given the highest OOM score on purpose, and the
kernel ended it at 07:40, 27 minutes into its detailed route (32 GB), when
this run's sign-off needed the memory. Two builds with the fix have not
been compared yet; the release's manifest and ``rebuilt`` check make the
next clean ``make signoff`` of the release commit that comparison.
