# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
