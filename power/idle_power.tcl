set limit_pct $::env(POWER_LIMIT_PCT)
set corner $::env(POWER_CORNER)
set min_annotated_pct $::env(POWER_MIN_ANNOTATED_PCT)

# inputs
foreach name {POWER_DB POWER_SDC POWER_SPEF POWER_WORKLOAD_SAIF POWER_IDLE_SAIF} {
  if {![file exists $::env($name)]} {
    puts "missing input $name: $::env($name)"
    puts "IDLE POWER FAIL"
    exit 1
  }
}

# libraries of the corner
# the kit's SIMPLE libraries carry timing groups on output pins, which STA skips
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[llength [glob -nocomplain $lib_dir/asap7sc7p5t_*VT_${corner}_nldm_2*]] != 15} {
  puts "no complete set of $corner libraries in $lib_dir"
  puts "IDLE POWER FAIL"
  exit 1
}
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*]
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
  read_liberty [glob $lib_dir/asap7sc7p5t_${family}_RVT_${corner}_nldm_2*]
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
  puts "IDLE POWER FAIL"
  exit 1
}

# parasitics
# the routed layout's extraction; without it the check fails above, since
# wires estimated from placement would not be the final layout's
read_spef $::env(POWER_SPEF)

# every pin of the design, for the annotated share
sta::redirect_string_begin
report_activity_annotation
set pin_count 0
foreach {source count} [sta::redirect_string_end] {
  incr pin_count $count
}

# standard cells are the whole design less the register file macros,
# whose power is budgeted on its own
proc run_power {run saif} {
  global pin_count

  sta::redirect_string_begin
  read_saif -scope TOP/whanganui_ssm_tb/dut $saif
  set read_log [sta::redirect_string_end]
  if {![regexp {Annotated (\d+) pin activities} $read_log -> annotated]} {
    set annotated 0
  }

  puts "\n$run activity from $saif"
  report_power
  sta::redirect_string_begin
  report_power -format json -digits 6
  set json [sta::redirect_string_end]

  set result [dict create annotated_pct [expr {100.0 * $annotated / $pin_count}]]
  # a figure that the report lacks stops the check, so that no earlier
  # figure stands in for it
  foreach kind {internal switching leakage} {
    foreach group {Total Macro} {
      if {![regexp [format {"%s": \{[^\}]*"%s": ([-+.0-9e]+)} $group $kind] $json -> figure($group)]} {
        puts "report_power gives no $group $kind power for the $run activity"
        puts "IDLE POWER FAIL"
        exit 1
      }
    }
    dict set result $kind [expr {1e3 * ($figure(Total) - $figure(Macro))}]
  }
  dict set result total [expr {[dict get $result internal] + [dict get $result switching] + [dict get $result leakage]}]
  return $result
}

set workload [run_power workload $::env(POWER_WORKLOAD_SAIF)]
set idle [run_power idle $::env(POWER_IDLE_SAIF)]

# summary
puts "\nstandard-cell power at $corner, register file macros excluded"
puts [format "%-10s %10s %10s %10s %10s %12s" run "internal" "switching" "leakage" "total mW" "annotated"]
foreach run {workload idle} {
  set figures [set $run]
  puts [format "%-10s %10.4f %10.4f %10.4f %10.4f %11.1f%%" $run \
          [dict get $figures internal] [dict get $figures switching] [dict get $figures leakage] \
          [dict get $figures total] [dict get $figures annotated_pct]]
}

set failed 0
foreach run {workload idle} {
  if {[dict get [set $run] annotated_pct] < $min_annotated_pct} {
    puts "$run activity annotates fewer than $min_annotated_pct% of the pins"
    set failed 1
  }
}

set ratio_pct [expr {100.0 * [dict get $idle total] / [dict get $workload total]}]
puts [format "idle to workload ratio %.2f%% (limit %s%%)" $ratio_pct $limit_pct]
if {$ratio_pct > $limit_pct} {
  set failed 1
}

if {$failed} {
  puts "IDLE POWER FAIL"
  exit 1
}
puts "IDLE POWER PASS"
