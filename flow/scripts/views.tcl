source $::env(FLOW_VARIABLES)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

# one corner a session, since with several loaded every view gets the slow
# corner's clock to output
define_corners $corner
foreach file $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  read_liberty -corner $corner $file
}
read_db $::env(VIEW_DB)

# constraints of the built tree
# the constraints' driving cell of the inputs is left out, because the
# timing model would count it into every arc from an input, the clock's
# included, and the SoC times its own drivers. set_drive 0 after it, as
# before, did not take it off: OpenSTA keeps a driving cell beside a drive
# resistance, and a port behind BUFx2 read the same delay and slew with and
# without it. so set_driving_cell does nothing while the constraints are
# read, and the count of the commands skipped is checked.
set ::views_driving_cells 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  incr ::views_driving_cells
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {$::views_driving_cells == 0} {
  error "views: no set_driving_cell in $::env(VIEW_SDC) to leave out; check the constraints"
}
puts "views: $::views_driving_cells set_driving_cell commands of the constraints left out"
set_propagated_clock [all_clocks]

if {[file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "views: no SPEF at $::env(VIEW_SPEF), the timing model rests on placement parasitics"
}

set liberty $out/whanganui_ssm_$corner.lib
write_timing_model -library_name whanganui_ssm_$corner -cell_name whanganui_ssm $liberty

# write_timing_model gives the supply ports as signal inputs. they are made
# pg_pins, so that the top sees no undriven VDD and VSS inputs and the model
# carries the same supply pins as the LEF.
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "views: no nom_voltage in $liberty"
}
set voltage_maps {}
foreach term [[ord::get_db_block] getBTerms] {
  set type [$term getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$term getName]
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : primary_[string tolower $type];\n    }"
  if {![regsub $pattern $text $pg_pin text]} {
    error "views: supply port $name is not a plain input pin in $liberty"
  }
  append voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/whanganui_ssm.lef
}
