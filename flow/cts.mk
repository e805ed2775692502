# clock tree
# the tree is built with ideal port budgets, so timing is repaired in the
# post hook once the SDC has been read again against the built tree
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 8

# hold cells
# the resizer's hold repair may take the kit's delay cells (clock_tree_repair.tcl),
# and the chains of hold_mend.tcl are built of HB4xp67: 35.5 ps at FF and
# 61.8 ps at SS with 1 fF of load. a chain is sized at HOLD_MEND_STEP ps of
# hold a cell, and built only where the pin has HOLD_MEND_SETUP ps of setup
# slack at SS for each cell.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_MEND_CELL   = HB4xp67_ASAP7_75t_L
export HOLD_MEND_STEP   = 30
export HOLD_MEND_SETUP  = 100

# tree buffers: see clock_tree.tcl and clock_tree_repair.tcl
export CLOCK_SIZING_TREES = ungated gated
export CLOCK_SIZING_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                            BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_SIZING_SLEW  = 40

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
