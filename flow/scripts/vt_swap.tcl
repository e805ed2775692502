# threshold voltage by slack
# the flow builds, repairs and routes the design in L and SL cells, with the
# R cells barred (synth.mk). this stage, after the ECO stage, gives each L or
# SL cell whose paths have room its next higher threshold (SL to L, L to R),
# on the routed database and its extraction. in ASAP7 the R, L and SL cells
# of one function and size share their outline and pins, so no wire moves.
# a study on release 1.0's final layout (r21) swapped 98,384 cells this way
# and cut leakage at TT by 75%, idle standard-cell power from 1.294 to
# 1.093 mW.
#
# each step is a session with one corner loaded: with both loaded, the lane
# pins' generated clocks mix the corners (105 to 116 ps of setup at SS in
# that study). VT_STEP=swap ranks and swaps by setup at SS; VT_STEP=hold
# applies the swap list to the same database at FF and sends back any cell
# that costs hold or setup there. the constraints are the flow's (scan_en
# free, so that shift paths are timed too).
#
# left alone: dont_touch cells (the lane pin cells), every cell that drives
# a clock network (tree buffers, clock gates, latency pads, the forwarded
# clocks' delay cells), and cells with no higher-threshold twin.
source $::env(FLOW_VARIABLES)
suppress_message STA 1212

set step $::env(VT_STEP)
if {$step ni {swap hold}} {
  error "VT_STEP must be swap or hold, not $step"
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# database, libraries, parasitics and constraints
read_db $::env(VT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
if {[$db findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
  error "vt_swap: the database has no R cells' LEF (ADDITIONAL_LEFS)"
}
set corner [dict get {swap slow hold fast} $step]
define_corners $corner
foreach file $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  if {![file exists $file]} {
    error "vt_swap: missing library $file"
  }
  read_liberty -corner $corner $file
}
if {![llength [get_lib_cells -quiet INVx1_ASAP7_75t_R]]} {
  error "vt_swap: no R library at the $corner corner"
}
set spef $::env(VT_SPEF)
if {![file exists $spef]} {
  error "vt_swap: missing parasitics $spef"
}
# the extraction is read before and again after the constraints, since the
# port budgets ask for arrivals and the timer then keeps the reduced nets of
# the first reading
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef -corner $corner $spef

proc report_slacks {label} {
  utl::info FLW 975 [format "%s, %s: worst setup %.2f ps, worst hold %.2f ps, setup tns %.2f ps, %d slew, %d capacitance misses" \
    $label $::corner [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $::corner] max]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc flavors {label} {
  set count [dict create R 0 L 0 SL 0]
  foreach inst [$::block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
      set instance [sta::find_instance [$inst getName]]
      if {$instance ne "NULL" && [$instance liberty_cell] ne "NULL"} {
        dict incr count $flavor
      }
    }
  }
  utl::info FLW 976 "$label: [dict get $count R] R, [dict get $count L] L, [dict get $count SL] SL cells"
}

report_slacks [file tail $::env(VT_DB)]
flavors [file tail $::env(VT_DB)]

# candidates
set flavor_step [dict create SL L L R]
set targets [dict create]
proc target_cell {master} {
  if {![dict exists $::targets $master]} {
    set target ""
    if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavor]} {
      set name ${base}_ASAP7_75t_[dict get $::flavor_step $flavor]
      if {[$::db findMaster $name] ne "NULL" && [llength [get_lib_cells -quiet $name]] == 1} {
        set target $name
      }
    }
    dict set ::targets $master $target
  }
  return [dict get $::targets $master]
}

# the pins whose slack is the cell's: a register's every pin, since its
# clock-to-output and its setup both change, else the outputs
proc timing_pins {instance} {
  set pins {}
  set sequential [[[sta::sta_to_db_inst $instance] getMaster] isSequential]
  foreach pin [get_pins -of_objects $instance] {
    if {$sequential || [sta::pin_direction $pin] eq "output"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc drives_clock {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[sta::pin_direction $pin] eq "output" && [sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set cells [dict create]
proc collect_candidates {} {
  set excluded [dict create dont_touch 0 clock 0 no_target 0]
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
      continue
    }
    set inst [sta::sta_to_db_inst $instance]
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|SL)$} $master]} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      dict incr excluded dont_touch
    } elseif {[drives_clock $instance]} {
      dict incr excluded clock
    } elseif {[target_cell $master] eq ""} {
      dict incr excluded no_target
    } else {
      set name [get_full_name $instance]
      dict set ::cells $name [dict create instance $instance pins [timing_pins $instance] original $master]
    }
  }
  utl::info FLW 977 "[dict size $::cells] swap candidates; left alone: [dict get $excluded dont_touch] dont_touch,\
    [dict get $excluded clock] on clock networks, [dict get $excluded no_target] without a higher-threshold twin"
}

# slack through a cell, in ps; inf where no constrained path passes
proc cell_slack {name side} {
  set worst inf
  foreach pin [dict get $::cells $name pins] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_cell {name master} {
  set instance [dict get $::cells $name instance]
  if {![replace_cell $instance $master]} {
    error "$name: $master does not replace [[sta::sta_to_db_inst $instance] getMaster]"
  }
}

proc current_master {name} {
  return [[[sta::sta_to_db_inst [dict get $::cells $name instance]] getMaster] getName]
}

proc swapped_cells {} {
  set names {}
  dict for {name cell} $::cells {
    if {[current_master $name] ne [dict get $cell original]} {
      lappend names $name
    }
  }
  return $names
}

# endpoint slacks, held against the session's first reading
proc endpoint_slacks {side} {
  set slacks [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
  }
  return $slacks
}

proc endpoint_misses {side baseline margin} {
  set misses {}
  dict for {pin slack} [endpoint_slacks $side] {
    if {[dict exists $baseline $pin]} {
      set floor [expr {min([dict get $baseline $pin], $margin)}]
      if {$slack < $floor} {
        lappend misses [list $pin $slack $floor]
      }
    }
  }
  return $misses
}

# drivers of the nets whose pins miss a slew or capacitance limit
proc electrical_misses {} {
  set drivers {}
  foreach kind {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -max_count 100000 -no_line_splits
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      set word [lindex [string trim $line] 0]
      if {[string first / $word] < 0} {
        continue
      }
      set pin [get_pins -quiet $word]
      if {$pin eq ""} {
        continue
      }
      lappend drivers [get_full_name [get_cells -of_objects $pin]]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend drivers [get_full_name [get_cells -of_objects $driver]]
        }
      }
    }
  }
  return [lsort -unique $drivers]
}

proc electrical_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc write_swaps {file names} {
  set out [open $file w]
  foreach name $names {
    puts $out [list $name [dict get $::cells $name original] [current_master $name]]
  }
  close $out
}

proc count_kinds {names label} {
  set kinds [dict create]
  foreach name $names {
    regexp {_ASAP7_75t_(L|SL)$} [dict get $::cells $name original] -> from
    regexp {_ASAP7_75t_(R|L)$} [current_master $name] -> to
    dict incr kinds "$from to $to"
  }
  set words {}
  foreach kind {"SL to L" "SL to R" "L to R"} {
    lappend words "[expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}] $kind"
  }
  utl::info FLW 978 "$label: [llength $names] cells swapped ([join $words {, }])"
}

# swapped cells near endpoints that a swap moved without passing through
# them: the data fanin cone, and the registers that share the endpoint
# register's clock net, whose clock pins load the same tree buffer
proc cells_near {misses} {
  set near {}
  foreach miss $misses {
    set pin [get_pins -quiet [lindex $miss 0]]
    if {$pin eq ""} {
      set pin [get_ports [lindex $miss 0]]
    }
    foreach cell [get_fanin -to $pin -flat -only_cells] {
      lappend near [get_full_name $cell]
    }
    if {![$pin is_top_level_port]} {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {![sta::is_clock $clock_pin] || [sta::pin_direction $clock_pin] ne "input"} {
          continue
        }
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin]] {
          lappend near [get_full_name [get_cells -of_objects $load]]
        }
      }
    }
  }
  set swapped {}
  foreach name [lsort -unique $near] {
    if {[dict exists $::cells $name] && [current_master $name] ne [dict get $::cells $name original]} {
      lappend swapped $name
    }
  }
  return $swapped
}

set setup_margin [setting VT_SETUP_MARGIN 20]
set hold_margin [setting VT_HOLD_MARGIN 5]

# swap by setup slack at SS
# cells are taken in bands of setup slack, most slack first, and swapped in
# chunks. after each chunk every swapped cell must keep the setup margin,
# every endpoint its own slack or the margin, whichever is less, and no pin
# may miss a slew or capacitance limit that it met before. a chunk's cells
# that break a rule step back, the half with less slack first, and are tried
# once more in small chunks after the last band. a band is taken again while
# its cells can step further, so an SL cell can reach R.
if {$step eq "swap"} {
  collect_candidates
  set setup_baseline [endpoint_slacks max]
  set electrical_baseline [electrical_count]

  proc settle {previous} {
    set rejected {}
    for {set round 1} {$round <= 20} {incr round} {
      set misses {}
      foreach name [swapped_cells] {
        if {[cell_slack $name max] < $::setup_margin} {
          lappend misses $name
        }
      }
      set reason "setup"
      if {![llength $misses] && [electrical_count] > $::electrical_baseline} {
        foreach name [electrical_misses] {
          if {[dict exists $::cells $name] && [current_master $name] ne [dict get $::cells $name original]} {
            lappend misses $name
          }
        }
        set reason "slew or capacitance"
      }
      if {![llength $misses]} {
        set ends [endpoint_misses max $::setup_baseline $::setup_margin]
        if {[llength $ends]} {
          utl::info FLW 979 "[llength $ends] endpoints under their floor, first [lindex $ends 0]"
          set misses [cells_near $ends]
          set reason "endpoint"
        }
      }
      if {![llength $misses]} {
        break
      }
      set missed [dict create]
      foreach name $misses {
        dict set missed $name 1
      }
      set own {}
      foreach name [dict keys $previous] {
        if {[dict exists $missed $name]} {
          lappend own $name
        }
      }
      if {[llength $own] > 64 && $round < 8} {
        set misses [lrange $own [expr {[llength $own] / 2}] end]
      } elseif {[llength $own]} {
        set misses $own
      }
      foreach name $misses {
        if {[dict exists $previous $name]} {
          swap_cell $name [dict get $previous $name]
          dict unset previous $name
        } else {
          swap_cell $name [dict get $::cells $name original]
        }
        lappend rejected $name
      }
      utl::info FLW 980 "round $round: [llength $misses] cells stepped back ($reason)"
    }
    if {$round > 20} {
      error "vt_swap: a chunk did not settle in 20 rounds"
    }
    return $rejected
  }

  proc swap_chunks {ranked size} {
    set kept 0
    set rejected {}
    for {set first 0} {$first < [llength $ranked]} {incr first $size} {
      set previous [dict create]
      foreach entry [lrange $ranked $first [expr {$first + $size - 1}]] {
        lassign $entry name slack target
        dict set previous $name [current_master $name]
        swap_cell $name $target
      }
      lappend rejected {*}[settle $previous]
      dict for {name master} $previous {
        if {[current_master $name] ne $master} {
          incr kept
        }
      }
    }
    return [list $kept $rejected]
  }

  proc ranked_cells {floor skip} {
    set ranked {}
    dict for {name cell} $::cells {
      if {[dict exists $skip $name]} {
        continue
      }
      set target [target_cell [current_master $name]]
      if {$target eq ""} {
        continue
      }
      set slack [cell_slack $name max]
      if {$slack >= $floor} {
        lappend ranked [list $name $slack $target]
      }
    }
    return [lsort -real -decreasing -index 1 $ranked]
  }

  set chunk_size [setting VT_CHUNK 4000]
  set retry_size [setting VT_RETRY_CHUNK 250]
  set skip [dict create]
  foreach band [setting VT_BANDS {600 400 300 200 150 100 70 50 35 25 0}] {
    set floor [expr {$setup_margin + $band}]
    while {[llength [set ranked [ranked_cells $floor $skip]]]} {
      lassign [swap_chunks $ranked $chunk_size] kept rejected
      foreach name $rejected {
        dict set skip $name 1
      }
      utl::info FLW 981 "band from $floor ps: [llength $ranked] tried, $kept swapped, [llength [lsort -unique $rejected]] stepped back"
      if {$kept == 0} {
        break
      }
    }
  }
  set retry [dict create]
  dict for {name cell} $cells {
    if {![dict exists $skip $name]} {
      dict set retry $name 1
    }
  }
  set ranked [ranked_cells $setup_margin $retry]
  lassign [swap_chunks $ranked $retry_size] kept rejected
  utl::info FLW 981 "retry: [llength $ranked] tried, $kept swapped, [llength [lsort -unique $rejected]] stepped back"

  set swapped [swapped_cells]
  count_kinds $swapped "setup at SS"
  write_swaps $::env(VT_SWAPS) $swapped
  report_slacks swapped
  flavors swapped
}

# hold and setup at FF
# the swap list is applied to the same database at FF. a swapped cell goes
# back to its original master where its hold slack falls under the hold
# margin and below its own slack before the swaps, or its setup slack
# likewise under the setup margin, or where an endpoint falls under its own
# slack or the margin.
if {$step eq "hold"} {
  collect_candidates
  if {![file exists $::env(VT_SWAPS)]} {
    error "vt_swap: missing swap list $::env(VT_SWAPS)"
  }
  set swaps [dict create]
  set input [open $::env(VT_SWAPS)]
  while {[gets $input line] >= 0} {
    lassign $line name from to
    if {![dict exists $cells $name] || [dict get $cells $name original] ne $from} {
      error "$::env(VT_SWAPS): $name is not a candidate of master $from"
    }
    dict set swaps $name $to
  }
  close $input
  set hold_baseline [endpoint_slacks min]
  set setup_baseline [endpoint_slacks max]
  set electrical_baseline [electrical_count]
  set before [dict create]
  dict for {name master} $swaps {
    dict set before $name [list [cell_slack $name min] [cell_slack $name max]]
  }
  dict for {name master} $swaps {
    swap_cell $name $master
  }
  count_kinds [swapped_cells] "from the swap list"
  report_slacks "swap list applied"

  for {set round 1} {$round <= 10} {incr round} {
    set misses {}
    foreach name [swapped_cells] {
      lassign [dict get $before $name] hold setup
      set hold_after [cell_slack $name min]
      set setup_after [cell_slack $name max]
      if {($hold_after < $hold_margin && $hold_after < $hold) || ($setup_after < $setup_margin && $setup_after < $setup)} {
        lappend misses $name
      }
    }
    set reason "hold or setup"
    if {![llength $misses] && [electrical_count] > $electrical_baseline} {
      foreach name [electrical_misses] {
        if {[dict exists $swaps $name] && [current_master $name] ne [dict get $cells $name original]} {
          lappend misses $name
        }
      }
      set reason "slew or capacitance"
    }
    if {![llength $misses]} {
      set ends [concat [endpoint_misses min $hold_baseline $hold_margin] [endpoint_misses max $setup_baseline $setup_margin]]
      if {[llength $ends]} {
        utl::info FLW 979 "[llength $ends] endpoints under their floor, first [lindex $ends 0]"
        set misses [cells_near $ends]
        set reason "endpoint"
      }
    }
    if {![llength $misses]} {
      break
    }
    foreach name $misses {
      swap_cell $name [dict get $cells $name original]
    }
    utl::info FLW 982 "round $round: [llength $misses] cells back to their original master ($reason)"
  }
  if {$round > 10} {
    error "vt_swap: the fast corner did not settle in 10 rounds"
  }

  set swapped [swapped_cells]
  count_kinds $swapped "hold and setup at FF"
  write_swaps $::env(VT_SWAPS_OUTPUT) $swapped
  report_slacks swapped
  flavors swapped
  write_db $::env(VT_OUTPUT)
}
