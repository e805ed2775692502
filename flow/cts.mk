# clock tree
# the tree is built with ideal port budgets, so timing is repaired in the
# post hook once the SDC has been read again against the built tree
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 8

# the stage's metrics report times paths from the ports, which never ends
# where an input enables a clock gate ahead of the tree's reference pins
export SKIP_REPORT_METRICS = 1

# gates below the first level are cloned per cluster of sinks
export CLOCK_GATE_CLUSTER_SIZE = 24
export CLOCK_GATE_CLUSTER_SPAN = 16
export CLOCK_GATE_CLONE_CELL   = ICGx4_ASAP7_75t_L
# the builder takes gates for macros and gives each leaf buffer 4 of them
export CTS_GATE_CLUSTER_SIZE     = 16
export CTS_GATE_CLUSTER_DIAMETER = 30

# leaf buffers whose registers see a slower clock edge than this at SS on the
# estimate are copied per part of their sinks within 30 um
export CLOCK_LEAF_SLEW = 50
