# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# Extraction reads more wire than the placement and global-route estimates,
# so every repair sizes drivers with a margin on slew and capacitance
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
