# standard-cell power of a stage's database by group of cells, for judging a
# change at the tree stage or global route (make stage-power). read as the
# idle power check reads the final layout at TT, but without SPEF: the TT
# libraries of every threshold voltage, the stage's constraints, wires estimated from placement
# and the bench activities given. groups go by instance name and cell: tree
# buffers (clkbuf*), latency pads (latency_pad*), dummy loads (clkload*),
# clock gates (ICG), hold cells (hold*), registers, and other cells. power is
# summed per instance in double precision, so the totals may differ from
# report_power's by a few microwatts.
suppress_message STA 1212
foreach name {POWER_DB POWER_SDC POWER_WORKLOAD_SAIF POWER_IDLE_SAIF} {
  if {![file exists $::env($name)]} {
    puts "missing input $name: $::env($name)"
    exit 1
  }
}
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
foreach family {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${family}_RVT_TT_nldm_2*]
}
read_sdc $::env(POWER_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set order {tree_buffers latency_pads dummy_loads clock_gates hold_cells registers other}
set groups [dict create]
foreach group $order {
  dict set groups $group {}
}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set name [get_full_name $instance]
  set ref [get_name $cell]
  if {[string match fakeregfile* $ref]} {
    continue
  } elseif {[string match clkbuf* $name]} {
    set group tree_buffers
  } elseif {[string match latency_pad* $name]} {
    set group latency_pads
  } elseif {[string match clkload* $name]} {
    set group dummy_loads
  } elseif {[string match ICG* $ref]} {
    set group clock_gates
  } elseif {[string match hold* $name]} {
    set group hold_cells
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $ref]} {
    set group registers
  } else {
    set group other
  }
  dict lappend groups $group $instance
}
sta::redirect_string_begin
report_activity_annotation
set pin_count 0
foreach {source count} [sta::redirect_string_end] {
  incr pin_count $count
}
foreach {run saif} [list workload $::env(POWER_WORKLOAD_SAIF) idle $::env(POWER_IDLE_SAIF)] {
  sta::redirect_string_begin
  read_saif -scope TOP/whanganui_ssm_tb/dut $saif
  set read_log [sta::redirect_string_end]
  if {![regexp {Annotated (\d+) pin activities} $read_log -> annotated]} {
    set annotated 0
  }
  puts [format "stage power %-8s annotated     %6.1f%% of the pins" $run [expr {100.0 * $annotated / $pin_count}]]
  set total 0.0
  foreach group $order {
    set sum 0.0
    foreach instance [dict get $groups $group] {
      set sum [expr {$sum + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]}]
    }
    set total [expr {$total + $sum}]
    puts [format "stage power %-8s %-13s %7d cells %8.4f mW" $run $group [llength [dict get $groups $group]] [expr {1e3 * $sum}]]
  }
  puts [format "stage power %-8s %-13s %7s       %8.4f mW" $run total "" [expr {1e3 * $total}]]
}
