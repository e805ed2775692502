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
# the driving cell of the ports is taken off, because the timing model would
# count it into every arc and the SoC times its own drivers
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]

if {[file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "views: no SPEF at $::env(VIEW_SPEF), the timing model rests on placement parasitics"
}

write_timing_model -library_name whanganui_ssm_$corner -cell_name whanganui_ssm $out/whanganui_ssm_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/whanganui_ssm.lef
}
