# CLOCK TREE
# Port budgets follow the built tree, so the SDC is read again after it and
# timing is repaired then (flow/cts_post.tcl).
export PRE_CTS_TCL  = $(FLOW_DIR)/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN  = 0.05
export SETUP_SLACK_MARGIN = 0.0
