# repairs on the extracted parasitics of a routed database
# shared by the route stage's own repair rounds (route_eco.tcl), which run in
# the detailed route's session, and by the ECO stage (eco.tcl), which runs on
# the filled database in a session of its own.
set ::eco_scripts_dir [file dirname [file normalize [info script]]]
source [file join $::eco_scripts_dir hold_mend.tcl]

# the constraints with the tree built, in a session that loaded the stage's
# written constraints
proc eco_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  # lane pins
  # the lane pins are judged with one corner loaded, as for the tree: with
  # both loaded, their generated clocks mix the corners. run r09's ECO read
  # -125 ps of setup there (sign-off passes them) and resized 301 cells
  # while a lane pin stayed its worst endpoint, so neither setup nor hold is
  # repaired at the lane pins here.
  set_false_path -hold -to [get_ports {phy_lane*_data* phy_lane*_hs_req}]
  set_false_path -setup -to [get_ports {phy_lane*_data* phy_lane*_hs_req}]
}

# parasitics: the estimate is set first, so that nets which the repairs
# create or change are estimated from their global routes; the extraction
# then stands for every net that the database already had, read for each
# corner. the estimate of the global routes read 2,281 hold misses and
# missed slews that the routed wires had (runs r06 and r08).
proc eco_parasitics {spef} {
  if {![file exists $spef]} {
    error "ECO: no extracted parasitics at $spef"
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  if {[info exists ::env(CORNERS)]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# extraction of a written database, in a session of its own, so that the
# database keeps the router's wires as they are
proc eco_extract {odb spef threads} {
  set script [file join $::eco_scripts_dir eco_extract.tcl]
  set ::env(ECO_INPUT) $odb
  set ::env(ECO_SPEF) $spef
  if {[catch {exec openroad -no_init -exit -threads $threads $script >@ stdout 2>@ stderr} message]} {
    error "ECO: extraction of $odb failed: $message"
  }
  if {![file exists $spef]} {
    error "ECO: extraction of $odb wrote no $spef"
  }
}

# setup, slew and load repairs and hold chains, with margins, since the
# route that follows moves the slacks: in run r12 an enable repaired to
# +1.9 ps read -2.2 ps after a new route, and hold endpoints that read at
# least 0 read down to -3.8 ps in sign-off. only the failing endpoints are
# touched. the resizer's hold repair stalled on this design (run r06), so
# hold is mended by explicit buffer chains (hold_mend.tcl). the 40 um wire
# cap of the tree stage is not repeated: it stood in for slews that the
# estimate missed, and it buffered 505 nets in run r08 that met their
# limits. returns the instances added or resized.
proc eco_repair {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  # the slew and load repair runs with test_mode free. the flow's
  # constraints hold test_mode at 0, and the resizer repairs no net that a
  # case analysis holds constant, while the slew check still counts such a
  # net's pins: in r25's placement an INVx1 after test_mode's port buffer
  # drove three AO21 inputs 184 um apart (446 to 459 ps at SS against the
  # 320 ps limit), which no stage repaired, and the four pins kept the
  # route stage's repair rounds going. with test_mode free, the same repair
  # on that database buffered the two nets (5 buffers, 2 cells resized) and
  # left no slew miss. the case analysis is set again before the timing
  # repairs, which judge the functional mode.
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
  # the setup repair runs only where a setup slack is under the margin: the
  # trial moves that it takes back leave their nets without wires
  if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 1 -skip_last_gasp -verbose
  }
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
  return $changed
}

# legalize the given instances only, every other one held where it is
proc eco_legalize {changed} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $changed {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# the flow's own detailed route settings, as its route stage passes them
proc eco_route_args {drc_report} {
  set route_args [list -output_drc $drc_report -verbose 1]
  foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                           VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                           DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend route_args $flag $::env($variable)
    }
  }
  return $route_args
}

# signal nets with two or more pins and no wires
proc eco_unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# true when a setup or hold slack is negative or a pin misses its slew limit
proc eco_misses {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  # slacks in the libraries' time unit, ps for this kit
  utl::info FLW 959 [format "worst setup slack %.2f ps, worst hold slack %.2f ps, %d slew misses" $setup $hold $slew]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0}]
}
