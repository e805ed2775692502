# routing
# signals stay on M7 and below, because M8 and M9 carry the supply
export MAX_ROUTING_LAYER = M7

# clock nets on M5 to M7, as the tree was estimated at 19 ohm/um on M5
export MIN_CLK_ROUTING_LAYER = M5

# final report
# pdn.tcl gives M8 and M9 the resistance that the IR analysis needs (PSM-0021)
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pdn.tcl
