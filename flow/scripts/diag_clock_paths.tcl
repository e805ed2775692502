# clock path diagnosis: where the core_clk insertion and skew come from.
# reads one corner, walks every core_clk register's clock path back to the
# port and reports arrivals grouped by the clock gates on the path, then the
# stage-by-stage path of the latest and earliest registers.
# inputs: DIAG_DB, DIAG_SPEF, DIAG_SDC, DIAG_CORNER (slow or fast), and the
# flow's variables file for the library lists; with DIAG_DB empty it reads
# the design of the flow session that sources it, with the parasitics of
# its global routes. not part of make signoff.
set corner $::env(DIAG_CORNER)
if {$::env(DIAG_DB) ne ""} {
  source $::env(FLOW_VARIABLES)
  suppress_message STA 1212
  foreach file $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
    read_liberty $file
  }
  read_db $::env(DIAG_DB)
  set ::clock_tree_built 1
  read_sdc $::env(DIAG_SDC)
  set_propagated_clock [all_clocks]
  if {$::env(DIAG_SPEF) ne ""} {
    read_spef $::env(DIAG_SPEF)
  } else {
    # before routing: the flow's estimate, clock nets as routed on M5
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
} else {
  # inside a flow session after global routing, with its libraries and
  # constraints: the parasitics of the global routes
  estimate_parasitics -global_routing
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# the clock path of a pin: a list of {pin cell master arrival x y}, from
# the pin back to the port
proc clock_path {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set path {}
  set current $pin
  for {set depth 0} {$depth < 60} {incr depth} {
    set net [get_nets -of_objects $current]
    if {[llength $net] == 0} {
      break
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set port [get_ports -of_objects $net]
      lappend path [list [get_full_name $port] port port 0.0 - -]
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set inst [sta::sta_to_db_inst $cell]
    set x -
    set y -
    if {$inst ne "NULL"} {
      lassign [$inst getLocation] x y
      set x [format %.1f [expr {$x / double($dbu)}]]
      set y [format %.1f [expr {$y / double($dbu)}]]
    }
    lappend path [list [get_full_name $driver] $name $master [arrival $driver] $x $y]
    set input [get_pins -of_objects $cell -filter "direction == input && (name == A || name == CLK)"]
    if {[llength $input] != 1} {
      break
    }
    set current $input
  }
  return $path
}

set groups [dict create]
set family [dict create]
set late {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ ASYNC*"] -filter "name == CLK"] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
    continue
  }
  set time [arrival $pin]
  set path [clock_path $pin]
  set gates {}
  set buffers 0
  set pads 0
  foreach stage $path {
    lassign $stage driver name master
    if {[string match ICG* $master]} {
      lappend gates [regsub {^(gen_slice\[\d+\]|[a-z_]+)[./].*$} $name {\1}]:[expr {[string match *u_icg $name] ? "rtl" : "synth"}]
    } elseif {[string match latency_pad* $name]} {
      incr pads
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      incr buffers
    }
  }
  set key "[join [lreverse $gates] " > "] | [llength $path] stages"
  dict lappend groups $key $time
  lappend late [list $time [get_full_name $pin] $buffers $pads]
  set rtl_key [join [lsearch -all -inline [lreverse $gates] *:rtl] " > "]
  if {![dict exists $family $rtl_key] || [lindex [dict get $family $rtl_key] 0] < $time} {
    dict set family $rtl_key [list $time [get_full_name $pin] $buffers $pads]
  }
}

puts "core_clk register clock arrivals at $corner, grouped by the gates on the path (outermost first) and the number of stages"
puts [format "%-70s %6s %7s %7s %7s" group count min mean max]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  puts [format "%-70s %6d %7.1f %7.1f %7.1f" $key [llength $values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set macro_times {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] -filter "name == wclk || name == rclk"] {
  lappend macro_times [arrival $pin]
}
if {[llength $macro_times] > 0} {
  puts [format "register file clock pins: %d, min %.1f max %.1f ps" [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
}

set late [lsort -real -index 0 $late]
set families {}
dict for {key entry} $family {
  lappend families $entry
}
foreach {label entries} [list earliest [lrange $late 0 2] latest [lreverse [lrange $late end-2 end]] "latest of its gates" $families] {
  foreach entry $entries {
    lassign $entry time pin buffers pads
    puts "\n$label: $pin at [format %.1f $time] ps ($buffers buffers, $pads latency pads)"
    foreach stage [lreverse [clock_path [get_pins $pin]]] {
      lassign $stage driver name master time x y
      puts [format "  %8.1f  %-24s %8s %8s  %s" $time $master $x $y $driver]
    }
  }
}
