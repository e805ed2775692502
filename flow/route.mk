# routing
# signals stay on M7 and below, because M8 and M9 carry the supply
export MAX_ROUTING_LAYER = M7

# no resizer repair at global route. on this design its hold repair stalled
# at -4.8 ns TNS after adding 6,400 buffers (run r06), because it buffers at
# the driver, which also feeds paths short of setup slack. the hold that the
# global routes show is mended by buffer chains at the failing pins in the
# post hook instead, before the detailed route, and the ECO stage repairs
# the rest with extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_hold.tcl

# clock nets on M5 to M7, as the tree was estimated at 19 ohm/um on M5
export MIN_CLK_ROUTING_LAYER = M5

# final report
# pdn.tcl gives M8 and M9 the resistance that the IR analysis needs (PSM-0021)
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pdn.tcl
