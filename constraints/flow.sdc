source $::env(CONSTRAINTS_DIR)/func.sdc

# test inputs
# the flow times scan_en as data on core_clk instead of holding it, so that
# shift paths get hold repair and the gates stay timed. its paths into the
# lane and apb domains fall under the crossing bounds of func.sdc.
# test_mode stays at 0 here, as in func.sdc. no mode times the reset bypass,
# because shift.sdc holds the resets at 1 while the chains shift.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$at_core -max 0 [get_ports scan_en]
set_input_delay {*}$at_core -min 0 [get_ports scan_en]
