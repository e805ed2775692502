# the flow's variables file also keeps whatever was set on the make command
# line when it was written, so the check's own inputs are read before it
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set database $::env(CLOCK_DB)
set spef $::env(CLOCK_SPEF)
set constraints $::env(CLOCK_SDC)
set core_insertion_limit $::env(CORE_INSERTION_LIMIT_PS)
set core_skew_limit $::env(CORE_SKEW_LIMIT_PS)
set lane_insertion_limit $::env(LANE_INSERTION_LIMIT_PS)
set window_limit $::env(LANE_WINDOW_LIMIT_PS)
set spread_limit $::env(LANE_SPREAD_LIMIT_PS)
source $::env(FLOW_VARIABLES)
set label "clocks $corner $mode:"
set failures 0

proc result {name passed text} {
  puts [format "%s %-24s %s  %s" $::label $name $text [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    incr ::failures
  }
}

proc unreadable {message} {
  puts "$::label $message"
  puts "$::label FAIL, the check cannot complete"
  exit 1
}

proc summary {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

proc arrival {pin side edge} {
  set time [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    unreadable "no $side $edge arrival at [get_full_name $pin]"
  }
  return $time
}

# inputs
foreach file [list $database $constraints] {
  if {![file exists $file]} {
    unreadable "$file does not exist"
  }
}

# libraries and database
# the kit's SIMPLE libraries warn on every timing group of an output pin
suppress_message STA 1212
foreach file $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  read_liberty $file
}
read_db $database

# clock-path slew limits
# set_max_transition passes each limit on a clock to this command, with path
# type clk for -clock_path or for no path option, so it is recorded here
set slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_sdc
proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    dict set ::slew_limits [sta::get_name $clock] $transition [sta::time_sta_ui $slew]
  }
  ::sta::set_slew_limit_clk_sdc $clock $transition $path_type $min_max $slew
}

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# parasitics
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  puts "$label parasitics read from $spef"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  puts "$label no SPEF at '$spef', parasitics estimated from placement, so every figure below is an estimate"
}
puts "$label $database with [file tail $constraints], arrivals carry the timing derates of the SDC"

# register clock pins
# each pin's latency is its late arrival of the register's own active edge,
# counted from the clock's port
proc latencies {clock_name} {
  set clock [get_clocks $clock_name]
  set source [lindex [$clock sources] 0]
  set found {}
  foreach edge {rise fall} {
    set origin [arrival $source max $edge]
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      dict set found [get_full_name $pin] [expr {[arrival $pin max $edge] - $origin}]
      dict set ::register_pins [get_full_name $pin] [list $pin $edge $source]
    }
  }
  if {![dict size $found]} {
    unreadable "$clock_name reaches no register"
  }
  return $found
}

# pins from the clock's port down to pin, through the cells that pass the clock
proc clock_path {pin} {
  set path [list $pin]
  while {!([$pin is_top_level_port] && [$pin is_driver])} {
    set next ""
    if {[$pin is_driver]} {
      set pins [[$pin instance] pin_iterator]
      while {[$pins has_next]} {
        set candidate [$pins next]
        if {[get_property $candidate direction] eq "input" && [sta::is_clock $candidate]} {
          set next $candidate
        }
      }
      $pins finish
    } else {
      set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set candidate [$pins next]
        if {[$candidate is_driver]} {
          set next $candidate
        }
      }
      $pins finish
    }
    if {$next eq "" || [llength $path] > 200} {
      unreadable "the clock path to [get_full_name [lindex $path 0]] ends at [get_full_name $pin]"
    }
    set pin $next
    lappend path $pin
  }
  lreverse $path
}

# every pin of a clock's network, from its sources to the clock pins
proc clock_network {clock_name} {
  set pending [[get_clocks $clock_name] sources]
  set found {}
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $found [get_full_name $pin]]} {
      continue
    }
    dict set found [get_full_name $pin] $pin
    if {[$pin is_driver]} {
      set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
      if {$net eq "NULL"} {
        continue
      }
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set load [$pins next]
        if {[$load is_load]} {
          lappend pending $load
        }
      }
      $pins finish
    } elseif {![$pin is_top_level_port]} {
      set pins [[$pin instance] pin_iterator]
      while {[$pins has_next]} {
        set output [$pins next]
        if {[get_property $output direction] eq "output" && [sta::is_clock $output]} {
          lappend pending $output
        }
      }
      $pins finish
    }
  }
  dict values $found
}

if {$mode eq "func"} {
  # core_clk registers and register files
  set register_pins {}
  set core [latencies core_clk]
  # the register files' write clocks launch nothing, so they are not among
  # the registers and are read here by name, on their rising edge
  set core_source [lindex [[get_clocks core_clk] sources] 0]
  set macros {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]] {
    if {![regexp {^[rw]?clk$} [get_property $pin lib_pin_name]]} {
      continue
    }
    if {![sta::is_clock $pin]} {
      unreadable "no clock reaches [get_full_name $pin]"
    }
    dict set macros [get_full_name $pin] [expr {[arrival $pin max rise] - [arrival $core_source max rise]}]
    dict unset core [get_full_name $pin]
  }
  if {![dict size $macros]} {
    unreadable "no register file clock pin found"
  }

  lassign [summary [dict values $core]] low mean high
  set name [lindex [lsort -real -stride 2 -index 1 -decreasing $core] 0]
  lassign [dict get $register_pins $name] pin edge source
  puts [format "%s latest core_clk register clock pin %s, late %.1f ps, early %.1f ps" $label $name $high \
    [expr {[arrival $pin min $edge] - [arrival $source min $edge]}]]
  result "core_clk insertion" [expr {$high <= $core_insertion_limit}] \
    [format "min %.1f mean %.1f max %.1f ps over %d register clock pins, limit %s ps" $low $mean $high [dict size $core] $core_insertion_limit]
  result "core_clk skew" [expr {$high - $low <= $core_skew_limit}] \
    [format "%.1f ps global, max minus min late arrival over all %d register clock pins, limit %s ps" [expr {$high - $low}] [dict size $core] $core_skew_limit]

  lassign [summary [dict values $macros]] low mean high
  result "register file clocks" [expr {$high <= $core_insertion_limit}] \
    [format "min %.1f max %.1f ps, spread %.1f ps over %d pins of %d macros, insertion limit %s ps" $low $high [expr {$high - $low}] \
      [dict size $macros] [llength [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]] $core_insertion_limit]

  # lane_clk registers
  set lane [latencies lane_clk]
  lassign [summary [dict values $lane]] low mean high
  result "lane_clk insertion" [expr {$high <= $lane_insertion_limit}] \
    [format "min %.1f mean %.1f max %.1f ps over %d register clock pins, limit %s ps" $low $mean $high [dict size $lane] $lane_insertion_limit]

  # lane windows at the pins
  # the asynchronous clocks have no common period, which every path search
  # would report again
  suppress_message STA 1010
  # late data is held against the early forwarded clock and early data against
  # the late one. the part of the tree that both share is credited once, as
  # the timer does, because one clock edge cannot be early and late at once.
  set rising [lmap pin [all_registers -rise_clock lane_clk -clock_pins] {get_full_name $pin}]
  set list_outputs [expr {[info exists ::env(CLOCK_LANE_OUTPUTS)] && $::env(CLOCK_LANE_OUTPUTS) eq "1"}]
  set forwarded {}
  foreach lane_index {0 1 2 3} {
    set clock_pin [sta::get_port_pin [get_ports phy_lane${lane_index}_clk]]
    set clock_early [arrival $clock_pin min rise]
    set clock_late [arrival $clock_pin max rise]
    set clock_route [clock_path $clock_pin]
    lappend forwarded $clock_late
    set highs {}
    set lows {}
    set credits {}
    set outputs [get_ports -quiet "phy_lane${lane_index}_data* phy_lane${lane_index}_hs_req"]
    if {[llength $outputs] != 17} {
      unreadable "[llength $outputs] outputs of lane $lane_index, not 16 data bits and hs_req"
    }
    foreach port $outputs {
      # each search frees the paths of the one before
      set late_end [find_timing_paths -to $port -path_delay max]
      if {$late_end eq ""} {
        unreadable "no timed path reaches [get_full_name $port]"
      }
      set data_late [sta::time_sta_ui [$late_end data_arrival_time]]
      set data_route [lreverse [[$late_end path] pins]]
      set early_end [find_timing_paths -to $port -path_delay min]
      if {$early_end eq ""} {
        unreadable "no timed path reaches [get_full_name $port]"
      }
      set data_early [sta::time_sta_ui [$early_end data_arrival_time]]
      set launched 0
      foreach step $data_route {
        if {[get_full_name $step] in $rising} {
          set launched 1
        }
      }
      if {!$launched} {
        unreadable "[get_full_name $port] is not launched by a rising lane_clk edge"
      }
      set common ""
      foreach data_step $data_route clock_step $clock_route {
        if {$data_step eq "" || $clock_step eq "" || [get_full_name $data_step] ne [get_full_name $clock_step]} {
          break
        }
        set common $data_step
      }
      if {$common eq ""} {
        unreadable "[get_full_name $port] and phy_lane${lane_index}_clk share no clock path"
      }
      set credit [expr {[arrival $common max rise] - [arrival $common min rise]}]
      lappend credits $credit
      lappend highs [expr {$data_late - $clock_early - $credit}]
      lappend lows [expr {$data_early - $clock_late + $credit}]
      # CLOCK_LANE_OUTPUTS=1 lists every output's distances, its credit and
      # the node that its flop's clock shares last with the forwarded clock
      if {$list_outputs} {
        puts [format "%s lane %d output %-20s min %+.1f max %+.1f ps, credit %.1f ps from %s" $label $lane_index \
          [get_full_name $port] [lindex $lows end] [lindex $highs end] $credit [get_full_name $common]]
      }
    }
    set high [tcl::mathfunc::max {*}$highs]
    set low [tcl::mathfunc::min {*}$lows]
    result "lane $lane_index window" [expr {$high <= $window_limit && $low >= -$window_limit}] \
      [format "min %+.1f max %+.1f ps over %d outputs, common path credit %.1f to %.1f ps, limit +/-%s ps" $low $high \
        [llength $outputs] [tcl::mathfunc::min {*}$credits] [tcl::mathfunc::max {*}$credits] $window_limit]
  }

  # forwarded clocks against each other
  lassign [summary $forwarded] low mean high
  result "forwarded clock spread" [expr {$high - $low <= $spread_limit}] \
    [format "%.1f ps, late arrivals %s ps at phy_lane0_clk to phy_lane3_clk, limit %s ps" [expr {$high - $low}] \
      [join [lmap time $forwarded {format %.1f $time}] " "] $spread_limit]
}

# clock-path slew
if {![dict size $slew_limits]} {
  puts "$label clock-path slew           [file tail $constraints] sets no transition limit on a clock, so none is measured"
}
dict for {clock_name limits} $slew_limits {
  set pins [clock_network $clock_name]
  dict for {transition limit} $limits {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
      set slew 0.0
      foreach edge [expr {$transition eq "rise_fall" ? {rise fall} : $transition}] {
        set edge_slew [get_property $pin slew_max_$edge]
        if {![string is double -strict $edge_slew]} {
          unreadable "no $edge slew at [get_full_name $pin]"
        }
        set slew [expr {max($slew, $edge_slew)}]
      }
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    result "$clock_name slew" [expr {$over == 0}] \
      [format "worst %.1f ps at %s, %d of %d clock pins over, %s limit %.1f ps" $worst $worst_pin $over [llength $pins] $transition $limit]
  }
}

if {$failures} {
  puts "$label FAIL, $failures figures over their limits"
  exit 1
}
puts "$label PASS"
