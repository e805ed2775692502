source $::env(FLOW_VARIABLES)
source $::env(SCRIPTS_DIR)/load.tcl

# routed design at both corners, constraints with the tree built
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)

# parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns

# lane pins
# hold at the lane pins is judged with one corner loaded, as for the tree
set_false_path -hold -to [get_ports {phy_lane*_data* phy_lane*_hs_req}]

# remaining misses
# only the failing endpoints are touched, and only their nets are rerouted
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin 2 -max_buffer_percent 2 -verbose
repair_timing -setup -setup_margin 0 -max_buffer_percent 2 -verbose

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
  remove_fillers
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # reroute the touched nets
  global_route -start_incremental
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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(ECO_OUTPUT)
