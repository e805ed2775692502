# core_clk skew by the threshold voltage of leaf drivers
# the last step before the final stage, on the database of the lane clock
# step and its extraction. it measures the core_clk skew as make check-clocks
# does (the late arrival at every register clock pin from the clock's port,
# with the derates of func.sdc, register files left out) and, while the
# spread is over the target (SKEW_LIMIT_PS less SKEW_MARGIN_PS), gives the
# LVT cells that drive the clock pins of the earliest registers their RVT
# twin, which is slower. in ASAP7 the R, L and SL cells of one function and
# size share their outline and pins, so no wire changes and the extraction
# stands. the latest registers are not sped up with SLVT, since the
# specification keeps SLVT out of the clock trunk and of low-activity banks
# such as the size FIFO, whose gates were the latest in r31.
#
# each step is a session with one corner loaded, as in the threshold voltage
# stage: SKEW_STEP=slow measures and swaps at SS and writes the list of
# swaps; SKEW_STEP=fast applies the list at FF, measures and swaps there in
# the same way, stops on a hold miss at FF and writes the database. the slow
# step stops on a setup or hold miss at SS.
source $::env(FLOW_VARIABLES)
suppress_message STA 1212

set step $::env(SKEW_STEP)
if {$step ni {slow fast}} {
  error "SKEW_STEP must be slow or fast, not $step"
}
foreach name {SKEW_DB SKEW_SPEF SKEW_SDC SKEW_LIMIT_PS SKEW_MARGIN_PS SKEW_SWAPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_skew_vt: $name is not set"
  }
}
foreach name {SKEW_DB SKEW_SPEF SKEW_SDC} {
  if {![file exists $::env($name)]} {
    error "clock_skew_vt: $name $::env($name) does not exist"
  }
}
if {$step eq "fast"} {
  foreach name {SKEW_SWAPS_OUTPUT SKEW_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "clock_skew_vt: $name is not set"
    }
  }
}
set target [expr {double($::env(SKEW_LIMIT_PS)) - double($::env(SKEW_MARGIN_PS))}]

foreach file $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $step]) {
  if {![file exists $file]} {
    error "clock_skew_vt: missing library $file"
  }
  read_liberty $file
}
read_db $::env(SKEW_DB)
set db [ord::get_db]
set block [ord::get_db_block]
if {[$db findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  error "clock_skew_vt: the database lacks the R cells' LEF"
}
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)

proc arrival {pin edge} {
  set time [get_property $pin arrival_max_$edge]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "clock_skew_vt: no late $edge arrival at [get_full_name $pin]"
  }
  return $time
}

# late arrival of each core_clk register clock pin, from the clock's port
proc latencies {} {
  set clock [get_clocks core_clk]
  set source [lindex [$clock sources] 0]
  set found {}
  foreach edge {rise fall} {
    set origin [arrival $source $edge]
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      if {[string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      dict set found [get_full_name $pin] [expr {[arrival $pin $edge] - $origin}]
    }
  }
  if {![dict size $found]} {
    error "clock_skew_vt: core_clk reaches no register"
  }
  return $found
}

proc spread {latencies} {
  set values [dict values $latencies]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# the cell that drives a register clock pin's net
proc leaf_driver {name} {
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "clock_skew_vt: $name has [llength $driver] drivers"
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

# the twin of inst's cell in flavor, of the same outline; "" if none
proc twin {inst flavor} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base from] || $from ne "L"} {
    return ""
  }
  set name ${base}_ASAP7_75t_$flavor
  set other [$::db findMaster $name]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]
      || [llength [get_lib_cells -quiet $name]] != 1} {
    return ""
  }
  return $other
}

proc report_slacks {label} {
  utl::info FLW 991 [format "%s, %s: worst setup %.2f ps, worst hold %.2f ps" $label $::step \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# the slow step's swaps first, at the fast corner
set swaps {}
if {$step eq "fast"} {
  if {![file exists $::env(SKEW_SWAPS)]} {
    error "clock_skew_vt: no swap list $::env(SKEW_SWAPS)"
  }
  set stream [open $::env(SKEW_SWAPS)]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2} {
      error "clock_skew_vt: unparsed line in $::env(SKEW_SWAPS): $line"
    }
    lassign $line name cell
    set inst [$block findInst $name]
    set master [$db findMaster $cell]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "clock_skew_vt: $name or $cell not found"
    }
    $inst swapMaster $master
    lappend swaps $line
  }
  close $stream
  utl::info FLW 992 "[llength $swaps] swaps of the slow step applied"
}

report_slacks "before"
set latencies [latencies]
lassign [spread $latencies] low high
utl::info FLW 993 [format "%s: core_clk skew %.1f ps (%.1f to %.1f ps over %d register clock pins), target %.1f ps" \
  $step [expr {$high - $low}] $low $high [dict size $latencies] $target]
for {set round 1} {$round <= 8 && $high - $low > $target} {incr round} {
  set early [dict create]
  dict for {name latency} $latencies {
    if {$latency < $high - $target} {
      dict set early [leaf_driver $name] 1
    }
  }
  set changed {}
  foreach inst [dict keys $early] {
    set other [twin $inst R]
    if {$other ne ""} {
      $inst swapMaster $other
      lappend changed [list [$inst getName] [$other getName]]
    }
  }
  if {![llength $changed]} {
    break
  }
  set swaps [concat $swaps $changed]
  set latencies [latencies]
  lassign [spread $latencies] low high
  utl::info FLW 994 [format "%s round %d: %d drivers of the earliest registers set to RVT, skew %.1f ps (%.1f to %.1f ps)" \
    $step $round [llength $changed] [expr {$high - $low}] $low $high]
}
if {$high - $low > $target} {
  utl::warn FLW 995 [format "%s: core_clk skew %.1f ps is over the target %.1f ps, no leaf driver left to swap" \
    $step [expr {$high - $low}] $target]
}
report_slacks "after"
if {[sta::worst_slack -min] < 0 || ($step eq "slow" && [sta::worst_slack -max] < 0)} {
  error "clock_skew_vt: a $step corner slack is negative after the swaps"
}

# the slow step writes its list for the fast step; the fast step writes the
# whole list (SKEW_SWAPS_OUTPUT) and the database
set list_file [expr {$step eq "slow" ? $::env(SKEW_SWAPS) : $::env(SKEW_SWAPS_OUTPUT)}]
set stream [open $list_file w]
foreach line $swaps {
  puts $stream $line
}
close $stream
if {$step eq "fast"} {
  write_db $::env(SKEW_OUTPUT)
}
