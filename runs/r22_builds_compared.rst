r22: two builds of one commit compared
======================================

Runs r20 and r21 built the same commit (6cb450c) with the same inputs on 8
threads, yet their final layouts differ by up to 1.7 ps in clock arrivals,
1.0 ps in hold and four vias. ``flow/scripts/compare_builds.py`` dumps each
stage's database of both builds as DEF and global route guides
(``flow/scripts/stage_dump.tcl``) and compares them as text:

::

   2_floorplan      DEF equal    guides equal
   3_3_place_gp     DEF equal    guides equal
   3_place          DEF equal    guides equal
   4_cts            DEF equal    guides equal
   5_1_grt          DEF equal    guides equal
   5_2_route_eco1   DEF equal    guides equal
   5_2_route_eco2   DEF differs  guides equal; 56 nets wired differently, 93 in another order only (_000381_, _006165_, _006172_, _006181_, _006183_, _056281_, _056321_, _056338_, ...)
   5_3_fillcell     DEF differs  guides equal; 56 nets wired differently, 93 in another order only (...)
   5_route          DEF differs  guides equal; 56 nets wired differently, 93 in another order only (...)
   6_final          DEF differs  guides equal; 56 nets wired differently, 93 in another order only (...)
   6_final.gds      differs
   6_final.v        equal
   6_final.spef     differs (date line left out)
   BUILDS DIFFER: first at 5_2_route_eco2

So synthesis, placement, the tree, the global route and the first detailed
route give the same layout, and the first difference is made by the route
stage's first repair round, between ``5_2_route_eco1`` (written before the
round) and ``5_2_route_eco2`` (after its detailed route). The two
``5_1_grt.odb`` files differ as bytes, though not in DEF or guides. The
round's repairs read the same in both builds and changed the same cells,
but left a different number of nets without wires:

::

   r20: [INFO FLW-0958] route repair round 1: 730 cells changed, 1522 nets without wires, detailed route in the router's session
   r21: [INFO FLW-0958] route repair round 1: 730 cells changed, 1514 nets without wires, detailed route in the router's session

Cause
-----

The round was replayed from r21's ``5_2_route_eco1.odb`` and its SPEF up to
the detailed route, two sessions at a time on 8 threads, each writing the
cells changed and the nets left without wires. The first replays used a
scratch script; ``flow/scripts/diag_route_round.tcl`` is its cleaned copy.

.. list-table::
   :header-rows: 1

   * - replay
     - cells changed
     - nets without wires after the repairs
     - two sessions
   * - global routes' estimate, router not loaded
     - 730, same cells and places
     - 1,433 and 1,433
     - equal
   * - global routes' estimate, router's pin access loaded (as in the route stage)
     - 730, same cells and places
     - 1,512 and 1,516 (``enc_size[31]``, ``net16281``, ``net22961``, ``net23055`` in the second only)
     - differ
   * - placement estimate, router's pin access loaded
     - 728, same cells and places
     - 728 and 728 after the repairs, 3,118 and 3,118 after the global route
     - equal, and equal guides for every net

The committed script, run once more in each mode afterwards, left 1,514
nets without wires with the global routes' estimate, and 728 with the
placement estimate, with the same nets after the global route (3,118) and
the same guides as the placement replays above.

With the global routes' estimate (``estimate_parasitics -global_routing``,
as ``eco_parasitics`` sets it), every edit of the repairs has its nets
routed globally at once. In the route stage's session, where the detailed
router's pin access is loaded, that left a set of nets without wires that
differed from session to session, though the cells changed and their places
were equal. The router then routed different nets in the round, and its
result differed. The step inside the global router or the resizer that
varies was not found, but the replays show that it does not vary when the
global routes are not redone edit by edit.

Fix
---

The route stage's rounds (``flow/scripts/route_eco.tcl``, 6203a27) read the
extraction for every net of the routed database and the placement estimate
for the nets that the repairs change, so the edits only mark their nets and
``global_route -end_incremental`` routes them once, after the legalization.
The ECO stage, in a session of its own without the router, keeps the global
routes' estimate. The repairs changed 728 cells in place of 730 (the slew
repair inserted 8 buffers in 6 nets for 10, the hold chains are the same
719), and the round's detailed route has 3,118 nets to route. Release run
r23 is the first build with the fix.
