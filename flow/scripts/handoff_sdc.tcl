source $::env(FLOW_VARIABLES)
set corner $::env(VIEW_CORNER)
set project_sdc $::env(VIEW_SDC)

define_corners $corner
foreach file $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  read_liberty -corner $corner $file
}
read_db $::env(VIEW_DB)

# parasitics before the constraints, as sign-off reads them, since the port
# budgets count from clock arrivals on the extracted wires
read_spef $::env(VIEW_SPEF)

# clock gates held open by a case analysis
# OpenSTA passes no rising edge through the kit's clock gate (ICG) whose
# enable or test enable is held at 1, and leaves every register behind it
# without a clock, where the project's sign-off times them. A port held at 1
# whose buffers reach a clock gate's enable is therefore held at the other
# pins that it reaches instead, the scan flops' scan enables, both in this
# session (so that the reference registers below see every clock) and in the
# hand-off copy. The clock gates' enables are then left free, as in func. A
# port that reaches a clock gate's enable and any pin but a scan enable stops
# the generator.
proc port_loads {bterm} {
  set loads {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      } else {
        lappend loads [list $master [[$iterm getMTerm] getName] [$inst getName]]
      }
    }
  }
  return $loads
}
set scan_enable_query {get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"}
set scan_enables [eval $scan_enable_query]
set gate_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set gates 0
  set on_scan_enables 0
  set strangers {}
  foreach load [port_loads $bterm] {
    lassign $load master pin inst
    if {[string match ICG* $master] && $pin in {ENA SE}} {
      incr gates
    } elseif {[string match SDFH* $master] && $pin eq "SE"} {
      incr on_scan_enables
    } else {
      lappend strangers "$inst/$pin ($master)"
    }
  }
  if {!$gates} continue
  if {[llength $strangers] || $on_scan_enables != [llength $scan_enables]} {
    error "handoff_sdc: [$bterm getName] reaches $gates clock gates' enables, $on_scan_enables of the [llength $scan_enables] scan enables and [llength $strangers] other pins ([lrange $strangers 0 2])"
  }
  dict set gate_ports [$bterm getName] $gates
}

rename set_case_analysis project_set_case_analysis
proc set_case_analysis {value objects} {
  if {$value ne "1"} {
    return [project_set_case_analysis $value $objects]
  }
  set kept {}
  set moved 0
  foreach object $objects {
    if {[dict exists $::gate_ports [get_full_name $object]]} { incr moved } else { lappend kept $object }
  }
  if {!$moved} {
    return [project_set_case_analysis $value $objects]
  }
  if {[llength $kept]} { project_set_case_analysis $value $kept }
  project_set_case_analysis $value $::scan_enables
}
set ::clock_tree_built 1
read_sdc $project_sdc
set_propagated_clock [all_clocks]
rename set_case_analysis {}
rename project_set_case_analysis set_case_analysis
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin arrival_max_rise] in {INF -INF}} { incr unclocked }
}
puts "handoff_sdc: [dict size $gate_ports] ports reach clock gates' enables ([dict keys $gate_ports]), $unclocked register clock pins without a rising clock edge"

# worst slacks of the project constraints, for the check of the hand-off copy
proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return none }
  return [format %.3f $worst]
}
set slacks [open $::env(VIEW_SLACKS) w]
puts $slacks "setup [worst_slack -path_delay max]"
puts $slacks "hold [worst_slack -path_delay min]"
puts $slacks "input_setup [worst_slack -path_delay max -from [all_inputs]]"
puts $slacks "input_hold [worst_slack -path_delay min -from [all_inputs]]"
puts $slacks "output_setup [worst_slack -path_delay max -to [all_outputs]]"
puts $slacks "output_hold [worst_slack -path_delay min -to [all_outputs]]"
close $slacks

# arrivals behind at_mean_arrival
# the project constraints count port budgets from the clock's arrival at one
# register near its mean, given as a reference pin. each such delay is
# written out with the pin's rise arrival added, late for -max and early for
# -min, which is how the timer applies a reference pin.
proc reference {clock} {
  set words [at_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] < 0} {
    error "handoff_sdc: at_mean_arrival $clock gave no reference pin ($words), the clock tree is not built"
  }
  set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
  return [dict create pin [get_full_name $pin] \
    max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise] \
    mean [mean_clock_arrival $clock]]
}

# the project constraints are replayed in an interpreter of their own, in
# which every SDC command is written out instead of applied and every object
# query keeps its own text
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_gating_check
  set_case_analysis set_timing_derate set_driving_cell set_drive set_load
  set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_sense set_ideal_network group_path set_units
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers}

set objects {}
proc object_handle {query args} {
  global objects
  set text "\[[join [lmap word [concat $query $args] {render_word $word}] { }]\]"
  set handle "@object[dict size $objects]"
  dict set objects $handle $text
  return $handle
}

proc render_word {word} {
  global objects
  if {[dict exists $objects $word]} { return [dict get $objects $word] }
  if {[string match *@object* $word] || [string match *@reference* $word]} {
    error "handoff_sdc: an object list built from several queries can't be written out ($word)"
  }
  if {[regexp {^[-A-Za-z0-9_.*/:+]+$} $word]} { return $word }
  if {[info complete "{$word}"] && ![string match *\\\\* $word]} { return "{$word}" }
  error "handoff_sdc: can't quote '$word'"
}

set arrivals {}
proc reference_handle {line clock} {
  global arrivals
  follow_source $line
  if {![dict exists $arrivals $clock]} {
    dict set arrivals $clock [reference $clock]
  }
  set figures [dict get $arrivals $clock]
  emit [format "# %s reaches %s, the register nearest its mean arrival" $clock [dict get $figures pin]]
  emit [format "# (%.3f ps), %.3f ps early and %.3f ps late" [dict get $figures mean] [dict get $figures min] [dict get $figures max]]
  return [list -clock $clock -reference_pin @reference:$clock]
}

# source lines and what has been written of them
set channel [open $project_sdc]
set source_lines [split [read $channel] \n]
close $channel
set output {}
set cursor 0
set last_line 0

proc emit {text} {
  global output
  if {$text eq "" && ([llength $output] == 0 || [lindex $output end] eq "")} return
  lappend output $text
}

# comments and group breaks of the source up to the command at line, and on
# each later pass through a loop the comment right above the command again
proc follow_source {line} {
  global source_lines cursor last_line
  if {$line > $cursor} {
    for {set index $cursor} {$index < $line - 1} {incr index} {
      set text [string trim [lindex $source_lines $index]]
      if {$text eq ""} {
        emit ""
      } elseif {[string index $text 0] eq "#"} {
        emit $text
      }
    }
    set cursor $line
  } else {
    if {$line <= $last_line && [llength [lsearch -all -regexp [lrange $source_lines $line-1 $last_line-1] {^\s*[^#\s]}]] > 1} {
      emit ""
    }
    set first [expr {$line - 1}]
    while {$first > 0 && [string index [string trim [lindex $source_lines [expr {$first - 1}]]] 0] eq "#"} {
      incr first -1
    }
    for {set index $first} {$index < $line - 1} {incr index} {
      emit [string trim [lindex $source_lines $index]]
    }
  }
  set last_line $line
}

proc source_line {frame} {
  if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne [file normalize $::project_sdc]} {
    error "handoff_sdc: a command outside $::project_sdc ([dict get $frame cmd])"
  }
  return [dict get $frame line]
}

proc record_command {line name words} {
  follow_source $line
  if {$name in {set_input_delay set_output_delay} && [lsearch -glob $words @reference:*] >= 0} {
    write_budget $name $words
  } elseif {$name eq "set_case_analysis" && [write_case $words]} {
    return
  } else {
    emit [join [lmap word [concat $name $words] {render_word $word}] { }]
  }
}

# a case analysis at 1 on a port that reaches clock gates' enables, written
# as the session took it (above)
proc write_case {words} {
  global objects gate_ports scan_enable_query
  if {[llength $words] != 2 || [lindex $words 0] ne "1" || ![dict exists $objects [lindex $words 1]]} {
    return 0
  }
  set text [dict get $objects [lindex $words 1]]
  if {![regexp {^\[get_ports (.*)\]$} $text]} { return 0 }
  set kept {}
  set moved {}
  foreach port [uplevel #0 [list subst $text]] {
    set name [get_full_name $port]
    if {[dict exists $gate_ports $name]} { lappend moved $name } else { lappend kept $name }
  }
  if {![llength $moved]} { return 0 }
  if {[llength $kept]} {
    emit "set_case_analysis 1 \[get_ports [render_word [join $kept]]\]"
  }
  foreach name $moved {
    emit "# $name reaches [dict get $gate_ports $name] clock gates' enables and the scan flops' scan"
    emit "# enables; it is held at the scan enables alone, since OpenSTA passes no"
    emit "# rising edge through a clock gate whose test enable is held at 1"
  }
  emit "set_case_analysis 1 \[$scan_enable_query\]"
  return 1
}

# a port delay against a reference register becomes a delay against the
# clock edge, one command for each of -max and -min
proc write_budget {name words} {
  global arrivals
  set sides {}
  set clock ""
  set reference ""
  set kept {}
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -max - -min { lappend sides [string range $word 1 end] }
      -clock { set clock [lindex $words [incr index]] }
      -reference_pin { set reference [lindex $words [incr index]] }
      -rise - -fall - -add_delay - -source_latency_included - -network_latency_included { lappend kept $word }
      -clock_fall { error "handoff_sdc: $name -clock_fall against a reference register is not written out" }
      default {
        if {[string index $word 0] eq "-"} { error "handoff_sdc: $name option $word is not written out" }
        lappend positional $word
      }
    }
  }
  if {$reference ne "@reference:$clock" || [llength $positional] != 2} {
    error "handoff_sdc: can't write out $name $words"
  }
  lassign $positional delay ports
  if {![llength $sides]} { set sides {max min} }
  foreach side $sides {
    set arrival [dict get $arrivals $clock $side]
    set value [expr {$name eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    emit [join [list $name -clock $clock {*}[lmap word $kept {render_word $word}] -$side \
      [format %.3f $value] [render_word $ports]] { }]
  }
}

interp create replay
foreach query $queries {
  replay alias $query object_handle $query
}
replay alias reference_handle reference_handle
replay alias mean_clock_arrival error "handoff_sdc: mean_clock_arrival is not written out"
replay alias record_command record_command
replay alias source_line source_line
replay alias skip_source skip_source
replay eval [list set sdc_commands $sdc_commands]

# the file that defines at_mean_arrival serves the project constraints alone
# and is left out. it propagates the clocks of a built tree, which is said
# here instead.
proc skip_source {line file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {proc at_mean_arrival\M} $text]} {
    error "handoff_sdc: $::project_sdc sources $file, which can't be written out"
  }
  follow_source $line
  emit "# the clock tree is built, so clocks propagate"
  emit "set_propagated_clock \[all_clocks\]"
}

replay eval {
  rename source tcl_source
  proc source {file} {
    skip_source [source_line [info frame -1]] $file
  }
  proc at_mean_arrival {clock} {
    return [reference_handle [source_line [info frame -1]] $clock]
  }
  proc unknown {name args} {
    if {$name ni $::sdc_commands} { error "handoff_sdc: unknown command $name" }
    record_command [source_line [info frame -1]] $name $args
    return ""
  }
}
replay eval [list tcl_source $project_sdc]
follow_source [expr {[llength $source_lines] + 1}]
if {![dict size $arrivals]} {
  error "handoff_sdc: $project_sdc calls at_mean_arrival nowhere"
}

set header [list \
  "# generated by flow/scripts/handoff_sdc.tcl from [file tail [file dirname $project_sdc]]/[file tail $project_sdc]" \
  "# clock arrivals from $::env(VIEW_SOURCE), $corner corner, with its extracted parasitics" \
  "# port delays count from the clock edge at the block's pin: the budget plus the" \
  "# late (-max) or early (-min) arrival at the register named for its clock, or" \
  "# less that arrival for an output" \
  ""]
set text [string trimright [join [concat $header $output] \n] \n]

# nothing of this machine may reach the hand-off copy
if {[regexp -line {(^|[\s\{\"])/(opt|work|var|home|tmp|usr)/|env\(} $text match]} {
  error "handoff_sdc: the hand-off copy would name this machine ($match)"
}
set channel [open $::env(VIEW_HANDOFF_SDC) w]
puts $channel $text
close $channel
puts "handoff_sdc: wrote $::env(VIEW_HANDOFF_SDC)"
