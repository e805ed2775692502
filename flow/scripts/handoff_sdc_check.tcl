source $::env(FLOW_VARIABLES)
set corner $::env(VIEW_CORNER)
set handoff $::env(VIEW_HANDOFF_SDC)
set name [file tail $handoff]

define_corners $corner
foreach file $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  read_liberty -corner $corner $file
}
read_verilog $::env(VIEW_NETLIST)
link_design whanganui_ssm
read_spef $::env(VIEW_SPEF)

# a warning while the copy is read (a name that matches nothing, an option
# out of place) fails the check as an error does
sta::redirect_string_begin
set status [catch {read_sdc $handoff} error]
set messages [sta::redirect_string_end]
set failed 0
if {$status} {
  puts "handoff_sdc_check: $name: $error"
  set failed 1
}
foreach line [split $messages \n] {
  if {[regexp -nocase {warning|error} $line]} {
    puts "handoff_sdc_check: $name: $line"
    set failed 1
  }
}

# every register's clock pin has a rising clock edge: one without is left
# untimed by OpenSTA, which a slack comparison can't show. the pin's clocks
# can't tell, since they are named even where a clock gate stops the edge.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin arrival_max_rise] in {INF -INF}} { lappend unclocked [get_full_name $pin] }
}
puts "register clock pins without a rising clock edge: [llength $unclocked]"
if {[llength $unclocked]} {
  puts "handoff_sdc_check: $name: [llength $unclocked] register clock pins have no rising clock edge, as [lrange $unclocked 0 1]"
  set failed 1
}

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return none }
  return [format %.3f $worst]
}
set measured [dict create \
  setup [worst_slack -path_delay max] \
  hold [worst_slack -path_delay min] \
  input_setup [worst_slack -path_delay max -from [all_inputs]] \
  input_hold [worst_slack -path_delay min -from [all_inputs]] \
  output_setup [worst_slack -path_delay max -to [all_outputs]] \
  output_hold [worst_slack -path_delay min -to [all_outputs]]]

# against the project constraints on the same layout, within 0.01 ps
set channel [open $::env(VIEW_SLACKS)]
set expected [string trim [read $channel]]
close $channel
if {[lsort [dict keys $expected]] ne [lsort [dict keys $measured]]} {
  puts "handoff_sdc_check: $name: $::env(VIEW_SLACKS) holds [dict keys $expected]"
  set failed 1
} else {
  puts [format "%-14s %12s %12s   (ps, %s corner)" worst project hand-off $corner]
  dict for {key value} $expected {
    set copy [dict get $measured $key]
    set same [expr {$value eq $copy || ($value ne "none" && $copy ne "none" && abs($value - $copy) < 0.01)}]
    puts [format "%-14s %12s %12s   %s" $key $value $copy [expr {$same ? "same" : "DIFFERS"}]]
    if {!$same} { set failed 1 }
  }
}
puts "HANDOFF SDC [expr {$failed ? "FAIL" : "PASS"}] $name"
exit $failed
