# load splitting for slews that the wire, not the driver, misses
# after the resizer's slew repair, a net can still miss the slew limit at its
# far load pins while its driver's own output slew is small: the routed wires
# set the slew there, and the resizer lists such a net and changes nothing,
# since a larger driver does not shorten the wire. each such net gets one
# buffer in front of its far loads: the loads at least half as far from the
# driver as the farthest missing pin, at their centroid, so that the far group
# hangs on a short net of its own and the driver's net loses that group's
# wire. returns the buffers added.
set ::slew_split_cell BUFx12f_ASAP7_75t_L

# the pins that miss their slew limit, read from the checker's own report;
# every line is parsed or the stage stops, and the count must equal the
# checker's count
proc slew_violator_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] ||
        [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      error "slew split: unparsed line in the slew report: '$line'"
    }
    lappend pins $name
  }
  set count [sta::max_slew_violation_count]
  if {[llength $pins] != $count} {
    error "slew split: [llength $pins] pins read from the slew report, the checker counts $count"
  }
  return $pins
}

proc split_slew_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # violating load pins, by net (sta objects)
  set nets [dict create]
  set skipped 0
  foreach name [slew_violator_pins] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      if {[llength [get_ports -quiet $name]] == 0} {
        error "slew split: '$name' from the slew report is neither a pin nor a port"
      }
      # a port: left to the resizer
      incr skipped
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [$net isDoNotTouch] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      # a driver's own slew, a clock pin or a held net: left to the resizer
      # and the tree
      incr skipped
      continue
    }
    dict lappend nets [$net getName] $pin
  }
  set added {}
  dict for {net_name violators} $nets {
    set sta_net [get_nets -of_objects [lindex $violators 0]]
    set net [sta::sta_to_db_net $sta_net]
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $sta_net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $pin
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      utl::warn FLW 984 "slew split: $net_name has no cell driver or has a port, left as it is"
      incr skipped
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set far_limit 0
    foreach pin $violators {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      set far_limit [expr {max($far_limit, abs($x - $dx) + abs($y - $dy))}]
    }
    set far_limit [expr {$far_limit / 2.0}]
    set far {}
    set sx 0.0
    set sy 0.0
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      if {abs($x - $dx) + abs($y - $dy) >= $far_limit} {
        lappend far $pin
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {[llength $far] < 2 || [llength $far] == [llength $loads]} {
      utl::warn FLW 985 "slew split: $net_name has [llength $far] of [llength $loads] loads in its far group, left as it is"
      incr skipped
      continue
    }
    set cx [expr {$sx / [llength $far] / $dbu}]
    set cy [expr {$sy / [llength $far] / $dbu}]
    set before [llength [$block getInsts]]
    set buffer [insert_buffer -net $sta_net -load_pins $far -buffer_cell $::slew_split_cell \
                  -location [list $cx $cy] -buffer_name slew_split]
    set inst [sta::sta_to_db_inst $buffer]
    if {$inst eq "NULL" || [llength [$block getInsts]] != $before + 1} {
      error "slew split: no buffer added on $net_name"
    }
    lappend added $inst
    utl::info FLW 973 [format "slew split: %s, %d of %d loads (%d missing) behind %s at (%.2f, %.2f) um" \
      $net_name [llength $far] [llength $loads] [llength $violators] [$inst getName] $cx $cy]
  }
  utl::info FLW 974 "slew split: [llength $added] buffers added, $skipped missing pins or nets left to the resizer"
  return $added
}
