Release notes
=============

Each release is named by its commit on ``main``. A release's figures come
from one run of ``make signoff`` from a clean checkout with an empty build
folder, named below with the commit that it built; the README's targets
table and the integration notes give the same figures with the same run and
commit. A tag may point at a release commit, but nothing in the repository
depends on one.

Release 1.0
-----------

:Commit: e0ed06a
:Run: r21, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of 6cb450c in a
      fresh clone with an empty build folder, 2026-12-26 18:04:48 to
      20:58:40 UTC, 2 h 53 min 52 s on 8 threads, on a machine of 15 cores
      and 47 GB (runs/r21_release_run.rst)
:Sign-off: ``SIGNOFF PASS whanganui_ssm: 28 passed``, every own check passing
:Flow inputs: those of 6cb450c; from 6cb450c to e0ed06a only records,
              documents, the scripts of ``make views`` and ``make
              release-excerpts`` and the scan check's skipping of comment
              lines changed, none of them an input of a flow stage or of
              sign-off

Main figures (r21, 6cb450c):

- 109,838 cells on the final layout (96,922 at synthesis), die 150.336 x
  225.720 um, 58.9% utilization, 638,612 um of wire, 1,154,779 vias, no
  overflow, no routing or DRC violation.
- ``core_clk`` setup +27.1 ps at SS; hold +13.5 ps at SS and +0.26 ps at FF
  (``func`` and ``shift``); lane pin output setup +3.0 ps at SS.
- ``core_clk`` insertion 335.2 ps at SS and 232.5 ps at FF, skew 73.7 and
  67.7 ps; register file pins 279.7 to 322.3 ps at SS; ``lane_clk`` 187.9
  ps at SS.
- Lane windows -17.6 to +36.0 ps at SS and -9.3 to +27.1 ps at FF (limit
  +/-40 ps); forwarded clock spread 29.5 ps at SS.
- Idle to full-load standard-cell power 14.61% at TT; static IR drop 0.95%;
  52.3 mW; SLVT 5.64% of cells; ten scan chains, 17,757 flops.

What it delivered: the first signed-off layout of the frozen RTL (d8c885f)
and the hand-off views, built in the build folder of the release run by
``make views``: GDS, netlist, SPEF, abstract LEF, Liberty at SS and FF,
hand-off constraints of ``func`` and ``shift`` at each corner, the scan
chain file. Those views were not kept in the repository.

Known at release: two builds of 6cb450c (r20 and r21) differ by up to 1.7
ps in clock arrivals, 1.0 ps in hold and a few vias; see release 1.0.1.

Release 1.0.1
-------------

:Commit: e35014b
:Run: r23, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of 6203a27 in
      a fresh clone with an empty build folder, 2026-12-27 04:11:22 to
      08:17:28 UTC, 4 h 6 min 6 s on 8 threads, on a machine of 15 cores
      and 47 GB that other jobs shared for most of the run
      (runs/r23_release_run.rst)
:Sign-off: ``SIGNOFF PASS whanganui_ssm: 28 passed``, every own check
           passing, exit status 0; on r23's build with the release
           commit's configuration, a whole ``signoff run`` ended
           ``SIGNOFF PASS whanganui_ssm: 30 passed``, its ``rebuilt`` check
           (8 of 8 views) and ``record`` check included
:Flow inputs: those of 6203a27; from 6203a27 to the release commit only
              records, documents, the committed views and their manifest,
              the sign-off configuration's ``rebuilt`` entries, the own
              checks of ``make signoff`` (the manifest check added, the
              idle power check made to stop on a missing figure), the
              scripts that compare builds and write the manifest and the
              views excerpt, and the power breakdown changed, none of
              them an input of a flow stage

What changed from release 1.0:

- Two builds of one commit gave different layouts, first at the route
  stage's first repair round (runs/r22_builds_compared.rst). The round now
  estimates the nets that its repairs change from placement, so the
  repairs no longer reroute them one edit at a time while the detailed
  router's pin access is loaded; two replays of the round then left the
  same nets to route, with the same guides. Two complete builds with the
  fix have not been compared yet (runs/r23_release_run.rst, "Second
  build").
- The released views that an integrator reads (abstract LEF, Liberty at SS
  and FF, the four hand-off constraint files, the scan chain file) are kept
  in ``views/``, with a manifest of every view of the release, the GDS, SPEF
  and netlist included. Sign-off's ``rebuilt`` check compares the kept
  views with the ones just built, and ``make check-manifest`` compares
  every view byte for byte. ``make signoff`` builds the views before
  sign-off.
- The views name no commit in their text, so that a rebuild writes the
  same files. The manifest hashes the GDS and SPEF without their dates of
  writing, which every build records.
- The idle power check stops when the power report lacks a figure, in
  place of reusing the previous one. The breakdown of release 1.0's power
  (runs/r21_power_breakdown.rst) is new.

Main figures (r23, 6203a27), equal to release 1.0's except where given:

- 109,836 cells on the final layout (release 1.0: 109,838), 638,645 um of
  wire, 1,154,967 vias, no overflow, no routing or DRC violation.
- ``core_clk`` setup +27.1 ps at SS; hold +13.5 ps at SS and +0.26 ps at FF;
  lane pin output setup +3.0 ps at SS.
- ``core_clk`` insertion 335.9 ps at SS and 233.2 ps at FF, skew 73.1 and
  68.6 ps; register file pins 281.0 to 322.7 ps at SS; ``lane_clk`` 187.9
  ps at SS.
- Lane windows -17.6 to +36.0 ps at SS and -9.3 to +27.1 ps at FF; forwarded
  clock spread 29.5 ps at SS.
- Idle to full-load standard-cell power 14.61% at TT (workload 8.8609 mW,
  idle 1.2942 mW); static IR drop 0.95%; 52.3 mW; SLVT 5.64% of cells;
  ten scan chains, 17,757 flops.

Release 1.1
-----------

:Commit: 327aeac
:Run: r26, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of 238d835 in
      a fresh clone with an empty build folder, 2026-12-27 20:30:21 to
      23:55:45 UTC, 3 h 25 min 23 s on 8 threads, on a machine of 15 cores
      and 47 GB that other jobs shared for parts of the run, exit status 0
      (runs/r26_release_run.rst)
:Sign-off: ``SIGNOFF PASS whanganui_ssm: 29 passed``, its ``rebuilt`` check
           (8 of 8 views) included; every own check passing, the manifest
           check included
:Flow inputs: those of 238d835, which equal those of r25's last start
              (017917d), the candidate run whose views are kept; from
              238d835 to the release commit only records and documents
              changed

What changed from release 1.0.1 (power and area recovery):

- Hold repair takes the kit's delay cells: the resizer's hold buffers are
  HB4xp67 in place of BUFx2, and the hold chains of the global route and
  the route stage's repair rounds are built of HB4xp67 (8c92e52).
- The clock tree's buffers below the first-level gates and on the ungated
  ``core_clk`` tree are sized to the slew of their nets and the arrivals
  below them, in place of BUFx24 at every level, and the latency pads are
  sized again after them (8c92e52).
- Threshold voltage by slack: the flow reads the R libraries at both
  corners, with R cells barred until a stage after the ECO stage gives each
  cell whose paths have room its next higher threshold voltage, by setup at
  SS and checked for hold at FF, one corner a session (8c92e52).
- Each lane's forwarded clock branch (its delay cell and pin buffer) takes
  the threshold, L or R, that gives the lane's pins the largest of the
  smaller output setup and hold margin over SS and FF, as the constraints
  count them, measured by the clock check on the four combinations
  (19b0239, 017917d).
- Faults that the first full run of these levers met, each fixed in the
  flow: the tree stage's slew and load repair stopped on a dont_touch lane
  gate (9d68bca); a ``test_mode`` net that no repair buffered, since the
  flow's case analysis holds it constant (6b1fcb5); no R filler for the R
  cells that the floorplan stage's repair leaves (f11f377).
- Hand-off Liberty models leave out the constraints' input driving cell,
  which the models of releases 1.0 and 1.0.1 counted into every arc from
  an input (18.4 ps on ``core_clk``'s clock-to-output at SS, 30.0 ps on the
  lane clocks'; 4b7c253; integration notes, "Hand-off views").
- ``make signoff`` builds the views' corners and runs its own checks side
  by side (4b7c253, 4c0453b).

Main figures (r26, 238d835; each equal to r25's, and the views, GDS, SPEF
and netlist byte for byte):

- Idle to full-load standard-cell power 9.31% at TT (workload 6.7447 mW,
  idle 0.6282 mW; release 1.0: 14.61%, 8.8612 and 1.2942 mW).
- 103,884 cells on the final layout (release 1.0: 109,838): 3,413 resizer
  hold cells and 321 chain cells (release 1.0: 7,722 and 1,679); 91,648 R,
  10,953 L and 1,283 SL cells (SLVT 1.24%).
- ``core_clk`` setup +20.0 ps at registers at SS, +11.8 ps at lane 1's HS
  request pin; hold +8.4 ps at SS (a lane pin; registers +21.0 ps) and
  +7.0 ps at FF (``func``; release 1.0.1: +12.4, +13.5 and +0.26 ps).
- ``core_clk`` insertion 322.3 ps at SS and 217.2 ps at FF, skew 74.5 and
  73.1 ps; register file pins 269.0 to 306.2 ps at SS; ``lane_clk`` 178.0
  ps at SS.
- Lane windows -21.6 to +27.2 ps at SS and -11.0 to +24.1 ps at FF (limit
  +/-40 ps); the least margin 12.8 ps at SS (lane 1; release 1.0.1: 4.0
  ps); lane 0's 15.0 ps at SS and 23.4 ps at FF are under release 1.0's
  16.2 and 24.4 ps, the one aim of this release that is missed (README,
  open items); forwarded clock spread 17.2 ps at SS.
- 633,282 um of wire, 1,122,755 vias, no overflow, no routing or DRC
  violation; static IR drop 0.95%; 50.3 mW; ten scan chains, 17,757 flops.

Known at release: lane 0's window margin (above). Its cause, each lane's
output flops split over two leaves of the ``lane_clk`` tree against the
specification's one leaf, was found by a trial through the tree stage and
global route (runs/r27_lane_leaf_trial.rst) after this release's flow was
fixed; the change is not in this release.
