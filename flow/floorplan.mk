# FLOORPLAN
# The outline comes from flow/floorplan_size.tcl, run on the synthesized
# netlist; placement growth is what repair adds between scan replacement and
# detailed placement.
export TARGET_UTILIZATION = 48
export PLACE_GROWTH_PCT   = 0
-include $(BUILD_DIR)/floorplan_size.mk
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/regions.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/grid_check.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Hard keep-out around every SRAM; the channels beyond it get soft blockages
export MACRO_HALO_UM    = 5
export MACRO_EDGE_UM    = 60
export MACRO_CHANNEL_UM = 60
