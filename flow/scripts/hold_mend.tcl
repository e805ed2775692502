# hold mending by buffer chains
# the resizer's hold repair stops on endpoints whose driver also feeds a
# path short of setup slack, since it buffers at the driver (run r08: 2,281
# endpoints left after the tree stage, mostly scan inputs fed by flops on
# critical functional paths). here each endpoint that still misses gets a
# chain of hold buffers in front of its own pin, as long as that pin's setup
# slack at the slow corner allows. output ports are left alone, since the
# lane pins are judged one corner at a time. returns the number of failing
# endpoints and the number mended.
proc hold_pin_slack {pin delay} {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
  if {$path eq ""} {
    return 1e30
  }
  return [get_property $path slack]
}

proc mend_hold {margin} {
  # the paths are read before any edit, since an edit frees them
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $pin]]] == 0} {
      lappend misses [list [get_full_name $pin] [get_property $path slack]]
    }
  }
  set candidates {}
  foreach miss $misses {
    lassign $miss name slack
    set count [expr {min(6, max(1, int(ceil(($margin - $slack) / double($::env(HOLD_MEND_STEP))))))}]
    if {[hold_pin_slack [get_pins $name] max] >= double($::env(HOLD_MEND_SETUP)) * $count} {
      lappend candidates [list $name $count]
    }
  }
  set mended 0
  foreach candidate $candidates {
    lassign $candidate name count
    set pin [get_pins $name]
    set loads $pin
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -load_pins $loads -buffer_cell $::env(HOLD_MEND_CELL) -buffer_name hold_mend
      set loads [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] -filter "direction == input"]
    }
    incr mended
  }
  return [list [llength $misses] $mended]
}
