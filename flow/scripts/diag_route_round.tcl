# the route stage's first repair round, replayed from its routed database
# (5_2_route_eco1.odb and .spef of a build) up to the detailed route, with
# the lists that two sessions are compared by. DIAG_PIN_ACCESS=1 loads the
# router's pin access first, as the route stage has it after its detailed
# route; DIAG_ESTIMATE names the estimate for changed nets (global_routing,
# as eco_parasitics sets it, or placement, as route_eco.tcl sets it).
source $::env(FLOW_VARIABLES)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_repairs.tcl]
load_design 5_2_route_eco1.odb 5_1_grt.sdc

if {$::env(DIAG_PIN_ACCESS)} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  pin_access -verbose 1
}
eco_constraints
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)

# parasitics
grt::have_routes
estimate_parasitics -$::env(DIAG_ESTIMATE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco1.spef
}

# repairs
global_route -start_incremental
set changed [eco_repair 10 8]

proc write_unrouted {path} {
  set channel [open $path w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      puts $channel [$net getName]
    }
  }
  close $channel
}
set out $::env(DIAG_OUT)
write_unrouted $out.unrouted_repair
set channel [open $out.changed w]
foreach inst $changed {
  puts $channel "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $channel

# legalization and global route, as in route_eco.tcl
eco_legalize $changed
global_route -end_incremental
write_unrouted $out.unrouted_route
set channel [open $out.guides w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getNets]] {
  set rows {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend rows "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  if {[llength $rows] > 0} {
    puts $channel "[$net getName] [lsort $rows]"
  }
}
close $channel
utl::info FLW 990 "replayed round: [llength $changed] cells changed, [llength [split [string trim [read [open $out.unrouted_repair]]] \n]] nets without wires after the repairs"
