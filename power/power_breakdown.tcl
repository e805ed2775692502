proc fail {message} {
  puts "power breakdown: $message"
  puts "POWER BREAKDOWN FAIL"
  exit 1
}

# inputs
foreach name {POWER_DB POWER_SDC POWER_SPEF POWER_WORKLOAD_SAIF POWER_IDLE_SAIF POWER_REFERENCE_LOG POWER_BREAKDOWN_DATA POWER_MIN_ANNOTATED_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {POWER_DB POWER_SDC POWER_SPEF POWER_WORKLOAD_SAIF POWER_IDLE_SAIF POWER_REFERENCE_LOG} {
  if {![file isfile $::env($name)]} {
    fail "missing input $name: $::env($name)"
  }
}

# typical corner
# read exactly as the idle power check reads it, so that the totals can be
# compared with its log
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_2*]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(POWER_DB)
# the R libraries are read after the database, which would otherwise list
# every R cell as having no LEF view where the layout has none (release 1.0).
# the constraints name an R buffer as the driver of every input, and the
# threshold voltage stage gives R cells to the layout. until release 1.0.1
# only the R buffers' library was read here, which would have left any other
# R cell without a power model.
foreach family {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${family}_RVT_TT_nldm_2*]
}
read_sdc $::env(POWER_SDC)

# every standard cell needs its power model: one without it would count as
# zero. fill, decap and tap cells have no Liberty view.
set unmodelled {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    set master [[[sta::sta_to_db_inst $instance] getMaster] getName]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      lappend unmodelled "[get_full_name $instance] ($master)"
    }
  }
}
if {[llength $unmodelled]} {
  puts "[llength $unmodelled] standard cells have no power model, first [lindex $unmodelled 0]"
  exit 1
}
# the SPEF is required here, as in the idle power check.
read_spef $::env(POWER_SPEF)

sta::redirect_string_begin
report_activity_annotation
set pin_count 0
foreach {source count} [sta::redirect_string_end] {
  incr pin_count $count
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# cell kinds
# the kit's gates are ICG cells with CLK in and GCLK out
set kinds [dict create]
set clock_pins [dict create]
proc cell_kind {master liberty} {
  global kinds clock_pins scene
  if {[dict exists $kinds $master]} {
    return [dict get $kinds $master]
  }
  set register_pins [dict create]
  foreach port [get_lib_pins -of_objects $liberty] {
    if {[get_property $port is_register_clock]} {
      dict set register_pins [get_name $port] [$port capacitance $scene max]
    }
  }
  if {[string match ICG* $master]} {
    set kind gate
  } elseif {[dict size $register_pins] > 0} {
    set kind register
  } elseif {[$liberty is_buffer]} {
    set kind buffer
  } elseif {[$liberty is_inverter]} {
    set kind inverter
  } elseif {[string match TIE* $master]} {
    set kind tie
  } else {
    set kind logic
  }
  dict set kinds $master $kind
  dict set clock_pins $master $register_pins
  return $kind
}

# leaf cells
# fill, decap and tap cells have no Liberty view and draw no power here. any
# other cell without one would drop out of the totals unseen.
set cells {}
set macros {}
set powered {}
set sta_inst [dict create]
set physical 0
foreach inst [get_cells *] {
  set db [sta::sta_to_db_inst $inst]
  set master [[$db getMaster] getName]
  set liberty [$inst liberty_cell]
  if {$liberty eq "NULL"} {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      fail "[$db getName] ($master) has no Liberty cell"
    }
    incr physical
    continue
  }
  lappend powered $inst
  if {[[$db getMaster] isBlock]} {
    lappend macros $inst
    continue
  }
  cell_kind $master $liberty
  lappend cells [list $inst $db]
  dict set sta_inst [$db getName] $inst
}
puts [format "%d standard cells, %d register file macros, %d fill, decap and tap cells" \
  [llength $cells] [llength $macros] $physical]

proc kind_of {db} {
  return [dict get $::kinds [[$db getMaster] getName]]
}

proc register_clock_pin {iterm} {
  set db [$iterm getInst]
  if {[[$db getMaster] isBlock] || [kind_of $db] ne "register"} {
    return 0
  }
  return [dict exists $::clock_pins [[$db getMaster] getName] [[$iterm getMTerm] getName]]
}

proc output_net {db} {
  foreach iterm [$db getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {db} {
  foreach iterm [$db getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# clock network
# traced from each clock's input port through buffers, inverters and the
# gates' CLK to GCLK, down to the register and macro clock pins
set clock_ports [dict create]
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock [get_name $clock] has no input port net"
    }
    dict set clock_ports [$bterm getName] [sta::time_ui_sta [get_property $clock period]]
  }
}

set clock_role [dict create]
set leaf_nets [dict create]
set stray_clock_loads 0
set pending {}
foreach port [dict keys $clock_ports] {
  lappend pending [list [[$block findBTerm $port] getNet] above $port]
}
set seen [dict create]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net role port
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set db [$iterm getInst]
    if {![$iterm isInputSignal] || [[$db getMaster] isBlock]} {
      continue
    }
    set kind [kind_of $db]
    if {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set clock_role [$db getName] [list gate $port]
      set output [[$db findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend pending [list $output below $port]
      }
    } elseif {$kind eq "buffer" || $kind eq "inverter"} {
      dict set clock_role [$db getName] [list $role $port]
      set output [output_net $db]
      if {$output ne "NULL"} {
        lappend pending [list $output $role $port]
      }
    } elseif {[register_clock_pin $iterm]} {
      dict set leaf_nets [$net getName] $net
    } else {
      incr stray_clock_loads
    }
  }
}

# register clock nets
# OpenSTA books a net's switching power on its driver. the switching of each
# net that reaches a register clock pin is moved from its driver to the
# register clock pin row, wire and any other load on the net included.
set leaf_drivers [dict create]
set mixed_leaves 0
set port_leaves 0
set leaf_pin_cap 0.0
set leaf_net_cap 0.0
dict for {name net} $leaf_nets {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    incr port_leaves
    continue
  }
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr outputs
    }
  }
  if {$outputs != 1} {
    fail "[$driver getName] drives the register clock net $name and $outputs nets in all, so its switching cannot be split"
  }
  dict set leaf_drivers [$driver getName] 1
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[register_clock_pin $iterm]} {
      set leaf_pin_cap [expr {$leaf_pin_cap + [dict get $clock_pins [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
    } else {
      incr others
    }
  }
  if {$others > 0} {
    incr mixed_leaves
  }
  set driver_pin [lindex [get_pins -of_objects [dict get $sta_inst [$driver getName]] -filter "direction == output"] 0]
  set leaf_net_cap [expr {$leaf_net_cap + [[$driver_pin net] capacitance $scene max]}]
}
if {$port_leaves > 0} {
  fail "$port_leaves register clock nets are driven from a port, whose switching no cell carries"
}
puts [format "%d register clock nets, %d with other loads as well, register clock pins %.1f%% of their capacitance" \
  [dict size $leaf_nets] $mixed_leaves [expr {100.0 * $leaf_pin_cap / $leaf_net_cap}]]
if {$stray_clock_loads > 0} {
  puts "note: $stray_clock_loads clock net loads are neither a clock pin nor a buffer or gate input"
}

# classes
# clock cells by where the trace found them, the rest by the name that the
# flow gives its cells
set class_order [concat [lmap port [dict keys $clock_ports] {format "clock tree above the gates (%s)" $port}] {
  "clock gates (ICG)"
  "clock buffers below the gates"
  "latency padding"
  "register file clock buffers"
  "clock tree dummy loads"
  "forwarded lane clock delay"
  "register clock pins"
  "registers"
  "combinational logic"
  "tie cells"
  "repair and port buffers"
  "resizer hold buffers"
  "hold_mend chains"
}]
proc cell_class {name kind} {
  set plain [string map {\\ ""} $name]
  if {[dict exists $::clock_role $name]} {
    lassign [dict get $::clock_role $name] role port
    if {[string match latency_pad* $plain]} {
      return "latency padding"
    } elseif {[string match sram_clock_buf* $plain]} {
      return "register file clock buffers"
    } elseif {[string match clkload* $plain]} {
      return "clock tree dummy loads"
    } elseif {[regexp {[./]u_clock_delay[./]} $plain]} {
      return "forwarded lane clock delay"
    } elseif {$role eq "gate"} {
      return "clock gates (ICG)"
    } elseif {$role eq "above"} {
      return "clock tree above the gates ($port)"
    }
    return "clock buffers below the gates"
  }
  if {$kind eq "register"} {
    return "registers"
  } elseif {$kind eq "gate"} {
    return "clock gates (ICG)"
  } elseif {$kind eq "tie"} {
    return "tie cells"
  } elseif {[string match hold_mend* $plain]} {
    return "hold_mend chains"
  } elseif {[regexp {^hold\d+$} $plain]} {
    return "resizer hold buffers"
  } elseif {[regexp {^(place|wire|max_length|load_slew|rebuffer|split|clone|input|output)\d+$|^scan_port_buf_\d+$|^lane_scan_branch\d+$} $plain]} {
    return "repair and port buffers"
  } elseif {[string match latency_pad* $plain]} {
    return "latency padding"
  } elseif {[string match clkload* $plain]} {
    return "clock tree dummy loads"
  }
  return "combinational logic"
}

# units
# a cell with a hierarchical name belongs to its unit. a cell without one
# (synthesis logic and every cell the flow inserted) takes the unit of the
# named cells and ports that it reaches through unnamed cells, and is
# counted as shared when they belong to more than one unit.
set unit_order {
  "slice 0" "slice 1" "slice 2" "packet unit" "lane FIFO" "lane distributor and clusters"
  "configuration" "reset synchronizers" "shared by units" "output ports only" "no load"
}
set unit_prefixes {
  u_packet_unit "packet unit"
  u_packet_gate "packet unit"
  u_lane_fifo "lane FIFO"
  u_lane_write_gate "lane FIFO"
  u_lane_distributor "lane distributor and clusters"
  u_lane_gate "lane distributor and clusters"
  gen_lane "lane distributor and clusters"
  u_regfile configuration
  u_config configuration
  u_irq configuration
  u_apb_gate configuration
  u_core_reset_sync "reset synchronizers"
  u_lane_reset_sync "reset synchronizers"
  u_apb_reset_sync "reset synchronizers"
}
proc named_unit {name} {
  set plain [string map {\\ ""} $name]
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)(\[(\d+)\])?[./]} $plain -> top index_part index]} {
    return ""
  }
  if {$top eq "gen_slice"} {
    return "slice $index"
  }
  if {[dict exists $::unit_prefixes $top]} {
    return [dict get $::unit_prefixes $top]
  }
  return ""
}

set reach [dict create]
proc reached_units {db} {
  global reach
  set name [$db getName]
  if {[dict exists $reach $name]} {
    return [dict get $reach $name]
  }
  dict set reach $name {}
  set units {}
  foreach iterm [$db getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      lappend units "output ports only"
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set unit [named_unit [[$load getInst] getName]]
      if {$unit ne ""} {
        lappend units $unit
      } else {
        lappend units {*}[reached_units [$load getInst]]
      }
    }
  }
  set units [lsort -unique $units]
  dict set reach $name $units
  return $units
}

# a cell that drives nothing (the tree's dummy loads) goes with the other
# loads on its inputs, or with their driver where it is the only load
proc cell_unit {db} {
  set unit [named_unit [$db getName]]
  if {$unit ne ""} {
    return $unit
  }
  set units [reached_units $db]
  if {[llength $units] == 0} {
    foreach iterm [$db getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $db} {
          continue
        }
        set unit [named_unit [[$load getInst] getName]]
        lappend units {*}[expr {$unit ne "" ? [list $unit] : [reached_units [$load getInst]]}]
      }
      set driver [net_driver [$iterm getNet]]
      if {[llength $units] == 0 && $driver ne "NULL" && [cell_unit $driver] ne "no load"} {
        lappend units [cell_unit $driver]
      }
    }
    set units [lsort -unique $units]
  }
  if {[llength $units] > 1} {
    set units [lsearch -all -inline -not -exact $units "output ports only"]
  }
  if {[llength $units] == 0} {
    return "no load"
  } elseif {[llength $units] > 1} {
    return "shared by units"
  }
  return [lindex $units 0]
}

interp recursionlimit {} 20000
set rows {}
set unnamed 0
foreach entry $cells {
  lassign $entry inst db
  set name [$db getName]
  set master [[$db getMaster] getName]
  set class [cell_class $name [kind_of $db]]
  if {[named_unit $name] eq ""} {
    incr unnamed
  }
  set unit [cell_unit $db]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    fail "$name ($master) is of no known threshold voltage"
  }
  lappend rows [list $inst $class $unit $vt [dict exists $leaf_drivers $name]]
}
puts "$unnamed of [llength $cells] standard cells have no hierarchical name"

# measurement
# the idle power check takes its figures from report_power, whose totals
# OpenSTA sums in single precision. the rows here are summed per instance in
# double precision and compared with them.
proc add {run section row figures count} {
  global sums
  foreach kind {internal switching leakage cells} value [concat $figures $count] {
    set key "$run|$section|$row|$kind"
    if {[info exists sums($key)]} {
      set sums($key) [expr {$sums($key) + $value}]
    } else {
      set sums($key) $value
    }
  }
}

proc single_precision {value} {
  binary scan [binary format f $value] f rounded
  return $rounded
}

proc report_figure {json group kind} {
  if {![regexp [format {"%s": \{[^\}]*"%s": ([-+.0-9e]+)} $group $kind] $json -> value]} {
    fail "no $group $kind figure in the power report"
  }
  return $value
}

proc measure {run saif} {
  global pin_count scene rows powered sums

  sta::redirect_string_begin
  read_saif -scope TOP/whanganui_ssm_tb/dut $saif
  set read_log [sta::redirect_string_end]
  if {![regexp {Annotated (\d+) pin activities} $read_log -> annotated]} {
    fail "$run: no annotation count from read_saif"
  }
  set sums($run|annotated) [expr {100.0 * $annotated / $pin_count}]
  if {$sums($run|annotated) < $::env(POWER_MIN_ANNOTATED_PCT)} {
    fail [format "%s: %.1f%% of the pins annotated, fewer than %s%%" $run $sums($run|annotated) $::env(POWER_MIN_ANNOTATED_PCT)]
  }

  puts "\n$run activity from $saif"
  report_power
  sta::redirect_string_begin
  report_power -format json -digits 6
  set json [sta::redirect_string_end]
  foreach kind {internal switching leakage} {
    set sums($run|reported|$kind) [expr {1e3 * ([report_figure $json Total $kind] - [report_figure $json Macro $kind])}]
    set sums($run|clock_group|$kind) [expr {1e3 * [report_figure $json Clock $kind]}]
  }

  foreach row $rows {
    lassign $row inst class unit vt leaf_driver
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set figures [list [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
    if {$leaf_driver} {
      add $run class $class [list [lindex $figures 0] 0.0 [lindex $figures 2]] 1
      add $run class "register clock pins" [list 0.0 [lindex $figures 1] 0.0] 1
    } else {
      add $run class $class $figures 1
    }
    add $run unit $unit $figures 1
    add $run vt $vt [list 0.0 0.0 [lindex $figures 2]] 1
    add $run all total $figures 1
  }

  # the report's total, redone in single precision in instance order and
  # compared with the timer's own figure, which the json rounds to 6 digits
  set design_total [lrange [sta::design_power $scene] 0 2]
  set single_sum {0.0 0.0 0.0}
  set double_sum {0.0 0.0 0.0}
  foreach inst $powered {
    set figures [lrange [sta::instance_power $inst $scene] 0 2]
    set single_sum [lmap sum $single_sum value $figures {single_precision [expr {$sum + $value}]}]
    set double_sum [lmap sum $double_sum value $figures {expr {$sum + $value}}]
  }
  foreach kind {internal switching leakage} single $single_sum double $double_sum total $design_total {
    set sums($run|single_residual|$kind) [expr {1e3 * ($total - $single)}]
    if {abs($total - $double) > 1e-3 * abs($total) + 1e-12} {
      fail [format "%s %s: %.6f mW summed per instance, %.6f mW reported" $run $kind [expr {1e3 * $double}] [expr {1e3 * $total}]]
    }
  }
}

measure workload $::env(POWER_WORKLOAD_SAIF)
measure idle $::env(POWER_IDLE_SAIF)

# registers clocked in idle
# each register whose clock pin toggles in the idle activity is traced up
# through buffers and inverters to the gate above it, or to its clock port
set sources [dict create]
proc clock_source {net} {
  global sources
  if {[dict exists $sources [$net getName]]} {
    return [dict get $sources [$net getName]]
  }
  set start [$net getName]
  set gate ""
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {[llength $ports] != 1} {
        fail "clock net [$net getName] has no driver"
      }
      set result [list $gate [lindex $ports 0]]
      break
    }
    set kind [kind_of $driver]
    if {$kind eq "gate"} {
      set result [list [expr {$gate eq "" ? [$driver getName] : $gate}] [lindex [clock_source [[$driver findITerm CLK] getNet]] 1]]
      break
    } elseif {$kind eq "buffer" || $kind eq "inverter"} {
      set net [input_net $driver]
    } else {
      fail "clock net [$net getName] is driven by [$driver getName], no buffer or gate"
    }
  }
  dict set sources $start $result
  return $result
}

# toggle counts of the register clock pins, read from the idle SAIF itself.
# OpenSTA takes the pins of an ungated tree at the SDC clock's rate and not
# from the SAIF, so the two must agree for its figures to hold.
set saif_scope {TOP whanganui_ssm_tb dut}
set clock_pin_names [lsort -unique [concat {*}[lmap {master pins} $clock_pins {dict keys $pins}]]]
set toggles [dict create]
set saif [open $::env(POWER_IDLE_SAIF)]
set stack {}
set depth 0
set timescale ""
set duration ""
set units_in_seconds {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
while {[gets $saif line] >= 0} {
  if {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*([a-z]+)\)} $line -> number unit] && [dict exists $units_in_seconds $unit]} {
    set timescale [expr {$number * [dict get $units_in_seconds $unit]}]
  }
  regexp {^\s*\(DURATION\s+(\d+)\)} $line -> duration
  if {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend stack [list [string map {\\ ""} $name] $depth]
  } elseif {[llength $stack] == [llength $saif_scope] + 1 &&
            [regexp {^\s*\((\S+)\s+\(T0.*\(TC\s+(\d+)\)} $line -> pin count] && $pin in $clock_pin_names} {
    if {[lmap entry [lrange $stack 0 end-1] {lindex $entry 0}] eq $saif_scope} {
      dict set toggles "[lindex $stack end 0]/$pin" $count
    }
  }
  incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
  while {[llength $stack] > 0 && [lindex $stack end 1] >= $depth} {
    set stack [lrange $stack 0 end-1]
  }
}
close $saif
if {$timescale eq "" || $duration eq "" || $duration == 0} {
  fail "no TIMESCALE or DURATION in $::env(POWER_IDLE_SAIF)"
}
set seconds [expr {$duration * $timescale}]

set groups [dict create]
set rate_mismatches 0
foreach entry $cells {
  lassign $entry inst db
  if {[kind_of $db] ne "register"} {
    continue
  }
  set plain [string map {\\ ""} [$db getName]]
  foreach pin_name [dict keys [dict get $clock_pins [[$db getMaster] getName]]] {
    if {![dict exists $toggles $plain/$pin_name]} {
      fail "no toggle count for $plain/$pin_name in the idle SAIF"
    }
    set count [dict get $toggles $plain/$pin_name]
    lassign [get_property [$inst find_pin $pin_name] activity] density duty origin
    set saif_density [expr {$count / $seconds}]
    if {abs($density - $saif_density) > 1e-3 * $saif_density + 1.0 / $seconds} {
      if {$rate_mismatches < 10} {
        puts [format "%s/%s: %.4g toggles/s in the SAIF, %.4g from OpenSTA (%s)" $plain $pin_name $saif_density $density $origin]
      }
      incr rate_mismatches
    }
    if {$count == 0} {
      continue
    }
    lassign [clock_source [[$db findITerm $pin_name] getNet]] gate port
    if {![dict exists $clock_ports $port]} {
      fail "the clock of $plain comes from $port, no clock port"
    }
    dict lappend groups [list $gate $port] [list $db [expr {$count / 2.0}]]
  }
}
if {$rate_mismatches > 0} {
  fail "$rate_mismatches register clock pins toggle at another rate in OpenSTA than in the idle SAIF"
}

# report
set data [open $::env(POWER_BREAKDOWN_DATA) w]
proc emit {args} {
  puts $::data [join $args \t]
}
foreach name {POWER_DB POWER_SDC POWER_SPEF POWER_WORKLOAD_SAIF POWER_IDLE_SAIF POWER_REFERENCE_LOG} {
  emit input $name $::env($name)
}
emit cells [llength $cells] [llength $macros] $physical $unnamed
emit leaves [dict size $leaf_nets] $mixed_leaves [format %.1f [expr {100.0 * $leaf_pin_cap / $leaf_net_cap}]]

proc check_rows {run section order} {
  global sums
  foreach key [array names sums "$run|$section|*|cells"] {
    set row [lindex [split $key |] 2]
    if {$row ni $order} {
      fail "$run $section row '$row' is in no table"
    }
  }
  foreach kind {internal switching leakage} {
    set sum 0.0
    foreach row $order {
      if {[info exists sums($run|$section|$row|$kind)]} {
        set sum [expr {$sum + $sums($run|$section|$row|$kind)}]
      }
    }
    set total $sums($run|all|total|$kind)
    if {$section eq "vt" && $kind ne "leakage"} {
      continue
    }
    if {abs($sum - $total) > 1e-9 * abs($total) + 1e-12} {
      fail [format "%s %s rows add up to %.6f mW of %s, the total is %.6f mW" $run $section $sum $kind $total]
    }
  }
}

proc figures {run section row} {
  global sums
  set values {}
  foreach kind {cells internal switching leakage} {
    lappend values [expr {[info exists sums($run|$section|$row|$kind)] ? $sums($run|$section|$row|$kind) : 0}]
  }
  lappend values [expr {[lindex $values 1] + [lindex $values 2] + [lindex $values 3]}]
  return $values
}

set row_format "%-38s %8s %10.4f %10.4f %10.4f %10.4f"
foreach {section title order} [list \
    class "by class" $class_order \
    unit "by unit" $unit_order] {
  foreach run {workload idle} {
    check_rows $run $section $order
    puts "\n$run, $title, mW"
    puts [format "%-38s %8s %10s %10s %10s %10s" "" cells internal switching leakage total]
    foreach row $order {
      set values [figures $run $section $row]
      if {[lindex $values 0] == 0} {
        continue
      }
      puts [format $row_format $row [lindex $values 0] {*}[lrange $values 1 end]]
      emit row $run $section $row {*}$values
    }
    set values [figures $run all total]
    puts [format $row_format total [lindex $values 0] {*}[lrange $values 1 end]]
  }
}

set vt_order {R L SL}
puts "\nleakage by threshold voltage, mW"
puts [format "%-38s %8s %10s %10s" "" cells workload idle]
foreach run {workload idle} {
  check_rows $run vt $vt_order
}
foreach vt $vt_order {
  set workload [figures workload vt $vt]
  set idle [figures idle vt $vt]
  puts [format "%-38s %8s %10.4f %10.4f" "_ASAP7_75t_$vt" [lindex $workload 0] [lindex $workload 3] [lindex $idle 3]]
  emit vt $vt [lindex $workload 0] [lindex $workload 3] [lindex $idle 3]
}

# totals against the idle power check
# the check's figures are read from its log and must match to the digit
set log_figures [dict create]
set reference [open $::env(POWER_REFERENCE_LOG)]
while {[gets $reference line] >= 0} {
  if {[regexp {^(workload|idle) +([-.0-9]+) +([-.0-9]+) +([-.0-9]+) +([-.0-9]+) +([.0-9]+)%$} $line -> run internal switching leakage total annotated]} {
    dict set log_figures $run [list $internal $switching $leakage $total]
  } elseif {[regexp {^idle to workload ratio ([.0-9]+)%} $line -> ratio]} {
    dict set log_figures ratio $ratio
  }
}
close $reference
foreach key {workload idle ratio} {
  if {![dict exists $log_figures $key]} {
    fail "no $key line in $::env(POWER_REFERENCE_LOG)"
  }
}

puts "\nstandard-cell totals, mW"
puts [format "%-36s %10s %10s %10s %10s" "" internal switching leakage total]
foreach run {workload idle} {
  set reported [lmap kind {internal switching leakage} {set sums($run|reported|$kind)}]
  lappend reported [expr [join $reported +]]
  set reported_text [lmap value $reported {format %.4f $value}]
  set summed [lrange [figures $run all total] 1 end]
  puts [format "%-36s %10.4f %10.4f %10.4f %10.4f" "$run, report_power" {*}$reported]
  puts [format "%-36s %10.4f %10.4f %10.4f %10.4f" "$run, idle power log" {*}[dict get $log_figures $run]]
  puts [format "%-36s %10.4f %10.4f %10.4f %10.4f" "$run, sum of rows" {*}$summed]
  puts [format "%-36s %10.6f %10.6f %10.6f" "$run, single-precision residual" \
    {*}[lmap kind {internal switching leakage} {set sums($run|single_residual|$kind)}]]
  emit total $run reported {*}$reported
  emit total $run log {*}[dict get $log_figures $run]
  emit total $run rows {*}$summed
  emit total $run clock_group {*}[lmap kind {internal switching leakage} {set sums($run|clock_group|$kind)}]
  emit total $run single_residual {*}[lmap kind {internal switching leakage} {set sums($run|single_residual|$kind)}]
  emit annotated $run [format %.1f $sums($run|annotated)]
  if {$reported_text ne [dict get $log_figures $run]} {
    fail "$run: report_power gives $reported_text mW, the idle power log [dict get $log_figures $run] mW"
  }
  set ratio_figures($run) [list [lindex $reported 3] [lindex $summed 3]]
}
set reported_ratio [format %.2f [expr {100.0 * [lindex $ratio_figures(idle) 0] / [lindex $ratio_figures(workload) 0]}]]
set summed_ratio [format %.2f [expr {100.0 * [lindex $ratio_figures(idle) 1] / [lindex $ratio_figures(workload) 1]}]]
puts "idle to workload ratio $reported_ratio% from report_power, $summed_ratio% from the rows, [dict get $log_figures ratio]% in the idle power log"
emit ratio $reported_ratio $summed_ratio [dict get $log_figures ratio]
if {$reported_ratio ne [dict get $log_figures ratio]} {
  fail "idle to workload ratio $reported_ratio%, the idle power log gives [dict get $log_figures ratio]%"
}

# clock rows against the report's clock group
set clock_rows [lrange $class_order 0 [lsearch -exact $class_order "register clock pins"]]
foreach run {workload idle} {
  set sum 0.0
  foreach row $clock_rows {
    set sum [expr {$sum + [lindex [figures $run class $row] 4]}]
  }
  set group [expr [join [lmap kind {internal switching leakage} {set sums($run|clock_group|$kind)}] +]]
  puts [format "%s: clock rows %.4f mW, report_power's clock group %.4f mW" $run $sum $group]
  if {abs($sum - $group) > 1e-3 * $group} {
    fail "$run: the clock rows and report_power's clock group differ, so the traced tree is not the timer's"
  }
}

puts [format "\n%d registers clocked in idle, in %d groups" \
  [tcl::mathop::+ {*}[lmap {key members} $groups {llength $members}]] [dict size $groups]]
puts [format "%-24s %-9s %9s %-12s %s" gate port registers edges units]
foreach key [lsort -command {apply {{a b} {expr {[llength [dict get $::groups $b]] - [llength [dict get $::groups $a]]}}}} [dict keys $groups]] {
  lassign $key gate port
  set members [dict get $groups $key]
  set units [dict create]
  foreach member $members {
    set unit [named_unit [[lindex $member 0] getName]]
    dict incr units [expr {$unit eq "" ? "without a name" : $unit}]
  }
  set unit_text [join [lmap unit [lsort [dict keys $units]] {format "%s %d" $unit [dict get $units $unit]}] ", "]
  set edges [lsort -real [lmap member $members {lindex $member 1}]]
  set edge_text [expr {[lindex $edges 0] == [lindex $edges end] ? [lindex $edges 0] : "[lindex $edges 0] to [lindex $edges end]"}]
  set cycles [expr {round($seconds / [dict get $clock_ports $port])}]
  set gate [string map {\\ ""} $gate]
  puts [format "%-24s %-9s %9d %-12s %s" [expr {$gate eq "" ? "none" : $gate}] $port [llength $members] $edge_text $unit_text]
  emit group [expr {$gate eq "" ? "-" : $gate}] $port [llength $members] $unit_text [lindex $edges 0] [lindex $edges end] $cycles
  foreach member $members {
    emit register [expr {$gate eq "" ? "-" : $gate}] [string map {\\ ""} [[lindex $member 0] getName]] [lindex $member 1]
  }
}
close $data
puts "POWER BREAKDOWN PASS"
