# diagnosis: the drivers of slow clock pins
# lists every register or gate clock pin whose slew at one corner is over
# SLEW_PS, with its driver, the driver's cell and the net's fanout. it sets no
# pass or fail; it was used to find the drivers behind sign-off's clock pin
# slew misses of run r08. inputs: DIAG_LIBS (Liberty files of the corner),
# DIAG_DB, DIAG_SDC, DIAG_SPEF (empty for the placement estimate with clock
# wires at M5), SLEW_PS, DIAG_OUT.
foreach lib $::env(DIAG_LIBS) {
  read_liberty $lib
}
read_db $::env(DIAG_DB)
read_sdc $::env(DIAG_SDC)
set_propagated_clock [all_clocks]
if {$::env(DIAG_SPEF) ne ""} {
  read_spef $::env(DIAG_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set out [open $::env(DIAG_OUT) w]
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(SLEW_PS)} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
  puts $out "[get_full_name $pin] [format %.1f $slew] [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] fanout $fanout"
  incr over
}
close $out
puts "clock pins over $::env(SLEW_PS) ps: $over, listed in $::env(DIAG_OUT)"
