# repair rounds in the detailed route's own session (POST_DETAIL_ROUTE_TCL)
# each round writes the routed database, extracts its parasitics in a
# session of its own, repairs setup, slew, load and hold with margins on
# them, legalizes the new and resized cells, and runs the detailed route
# again in this session, where the router keeps its pin access and its view
# of the wires and reroutes only what the repairs touched. a router that
# reads a routed database in a new session stopped on DRT-1231 in every ECO
# so far (r06, r08, r09, r11) and read about 1,500 M1 and 1,700 M2 spacing
# violations on wires that its own route had left clean, so the ECO stage
# had to route from no wires, a second full detailed route. rounds end when
# a round changes no cell, or after ROUTE_ECO_ROUNDS rounds (three: the
# last one mostly checks what the round before it routed).
source [file join [file dirname [info script]] eco_repairs.tcl]
source [file join [file dirname [info script]] slew_split.tcl]

set rounds [expr {[info exists ::env(ROUTE_ECO_ROUNDS)] ? $::env(ROUTE_ECO_ROUNDS) : 3}]
set setup_margin [expr {[info exists ::env(ROUTE_ECO_SETUP_MARGIN)] ? $::env(ROUTE_ECO_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(ROUTE_ECO_HOLD_MARGIN)] ? $::env(ROUTE_ECO_HOLD_MARGIN) : 8}]
set threads $::env(NUM_CORES)

eco_constraints
source $::env(FASTROUTE_TCL)
set_thread_count $threads

# parasitics of a round: the extraction for every net that the routed
# database has, and the placement estimate for the nets that the repairs
# create or change. the global routes' estimate (eco_parasitics) is not used
# here: with it, every edit of the repairs reroutes its nets globally at
# once, in this session where the detailed router's pin access is loaded,
# and the set of nets that lose their wires then differs from build to
# build of the same database (1,512, 1,514 and 1,522 in three builds of
# 6cb450c, 1,512 and 1,516 in two sessions from the same routed database),
# so the round's route, and the GDS, differed. with the placement estimate
# the edits only mark their nets, and global_route -end_incremental routes
# them once, after the legalization: two sessions from that database then
# left the same nets without wires and wrote the same guides.
proc route_parasitics {spef} {
  if {![file exists $spef]} {
    error "route repair: no extracted parasitics at $spef"
  }
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

for {set round 1} {$round <= $rounds} {incr round} {
  # the routed database of this round, kept as the stage's record
  set odb 5_2_route_eco$round.odb
  write_db $::env(RESULTS_DIR)/$odb
  set spef $::env(RESULTS_DIR)/5_2_route_eco$round.spef
  eco_extract $odb $spef $threads
  route_parasitics $spef

  # a round starts only on a real miss and then repairs to the margins. in
  # r14 the endpoints repaired to 8 ps of hold read +0.8 ps and more after
  # the route of the first round, so a second round on the margins alone
  # would have cost a route for no miss.
  if {![eco_misses]} {
    utl::info FLW 957 "route repair round $round: no setup, hold or slew miss, nothing to change"
    break
  }
  global_route -start_incremental
  set changed [eco_repair $setup_margin $hold_margin]
  # far loads of nets whose wires, not their drivers, miss the slew limit,
  # which the resizer lists and leaves (slew_split.tcl)
  set changed [concat $changed [split_slew_nets]]
  # the setup repair's trial moves that it takes back leave their nets
  # without wires (seen on a small design: 138 nets unrouted after a round
  # that changed no cell), so a round routes whenever a net lost its wires
  set unrouted [eco_unrouted_nets]
  if {[llength $changed] == 0 && $unrouted == 0} {
    utl::info FLW 945 "route repair round $round: the repairs changed nothing"
    break
  }
  if {[llength $changed] > 0} {
    eco_legalize $changed
  }
  global_route -end_incremental
  utl::info FLW 958 "route repair round $round: [llength $changed] cells changed, [eco_unrouted_nets] nets without wires after the global route, detailed route in the router's session"
  if {[catch {detailed_route {*}[eco_route_args $::env(REPORTS_DIR)/5_2_route_eco$round.drc.rpt]} message]} {
    error "route repair round $round: detailed route failed: $message"
  }
}
set unrouted [eco_unrouted_nets]
if {$unrouted > 0} {
  error "route repair: $unrouted nets without wires after the last round"
}
