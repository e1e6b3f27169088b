# CLOCK TREE
# flow/cts_trunk.tcl builds the clk_core trunk, taps and gated branches and
# the delayed clk_adc root, and sets CTS_ARGS to the nets left to the tree
# builder. flow/cts_finish.tcl clocks the SRAMs from the register tree and
# balances the leaves. Port budgets follow the built tree, so the SDC is
# read again after it and timing is repaired then (flow/cts_post.tcl, sourced
# at the end of flow/cts_finish.tcl).
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export HOLD_SLACK_MARGIN  = 0.05
export SETUP_SLACK_MARGIN = 0.0
