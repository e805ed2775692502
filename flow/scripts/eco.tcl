source $::env(FLOW_VARIABLES)
source $::env(SCRIPTS_DIR)/load.tcl

# routed design at both corners, constraints with the tree built
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)

# parasitics
# extracted from the routed database in a session of its own (eco_extract.tcl),
# and read for each corner. the estimate of the global routes read 2,281 hold
# misses and missed slews that the routed wires had (runs r06 and r08).
if {![file exists $::env(ECO_SPEF)]} {
  error "ECO: no extracted parasitics at $::env(ECO_SPEF)"
}
# the estimate is set first, so that nets which the repairs below create or
# change are estimated from their global routes; the extraction then
# stands for every net that the database already had
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

# lane pins
# the lane pins are judged with one corner loaded, as for the tree: with both
# loaded, their generated clocks mix the corners. run r09's ECO read -125 ps
# of setup there (sign-off passes them) and resized 301 cells while a lane
# pin stayed its worst endpoint, so neither setup nor hold is repaired at
# the lane pins in this stage.
set_false_path -hold -to [get_ports {phy_lane*_data* phy_lane*_hs_req}]
set_false_path -setup -to [get_ports {phy_lane*_data* phy_lane*_hs_req}]

# remaining misses
# only the failing endpoints are touched, and only their nets are rerouted.
# the resizer's hold repair stalled on this design (run r06), so hold is
# mended below by explicit buffer chains.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
# slew and load with the extracted parasitics. the 40 um wire cap of the
# tree stage is not repeated here: it stood in for slews that the estimate
# missed, and it buffered 505 nets in run r08 that met their limits.
# setup and hold are repaired with margins, since the detailed route below
# starts from no wires and the new wires move the slacks: in run r12 an
# enable repaired to +1.9 ps read -2.2 ps after the new route, and hold
# endpoints that read at least 0 here read down to -3.8 ps in sign-off.
set setup_margin 10
set hold_margin 8
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 1 -skip_last_gasp -verbose

# hold misses
source [file join [file dirname [info script]] hold_mend.tcl]
lassign [mend_hold $hold_margin] misses mended
utl::info FLW 952 "$misses hold endpoints under $hold_margin ps, $mended mended with buffer chains"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
utl::info FLW 951 "[llength $changed] cells added or resized"

if {[llength $changed] > 0} {
  # legalize the new cells only
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $changed {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # reroute the touched nets
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental

  # the flow's own route settings
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                           VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                           DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend route_args $flag $::env($variable)
    }
  }
  # the detailed route starts from no wires. on existing wires the router
  # stopped on DRT-1231 (a pin without access point) at or in its third
  # iteration every time: in the ECOs of r06 and r08, in both rounds of r09
  # (about 2,500 cells changed), with every other net's wires fixed, and in
  # r11 with 16 cells changed, on a flop's scan enable. freeing
  # the stopped pin's nets and routing again only moved the stop to
  # another pin (r09). the routes from no wires of r06, r08 and r11 ended
  # with no violation and no such stop, so every signal wire is destroyed
  # here and the nets are routed again on their guides, which the
  # incremental global route has brought up to date for the touched nets.
  # this costs a full detailed route (2 h 37 min in r11).
  set freed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  utl::info FLW 956 "wires of $freed nets destroyed, the detailed route starts from no wires"
  if {[catch {detailed_route {*}$route_args} message]} {
    error "ECO detailed route failed: $message"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
