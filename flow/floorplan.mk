# FLOORPLAN
# The outline comes from flow/floorplan_size.tcl, run on the synthesized
# netlist; placement growth is what repair adds between scan replacement and
# detailed placement.
export TARGET_UTILIZATION = 48
# The die was frozen at RTL freeze at this size, so a later RTL keeps it and
# the starting utilization follows from its cells.
export FROZEN_DIE_UM = 2649.28 1324.64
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

# Macro and pin x positions in a 2690 um plan, scaled to the core. The north
# row holds the input delay line and the first survivor of each pointer, the
# south row their partners, and each pointer B macro follows its pointer A
# macro one channel to the east.
export PLAN_WIDTH_UM = 2690.0
export MACRO_SLOTS = \
	u_dly_in  sky130_sram_1kbyte_1rw1r_32x256_8 north 560 \
	u_dly_out sky130_sram_1kbyte_1rw1r_32x256_8 south 560 \
	u_surv_a0 sky130_sram_1kbyte_1rw1r_8x1024_8 north 1400 \
	u_surv_a1 sky130_sram_1kbyte_1rw1r_8x1024_8 south 1400 \
	u_surv_b0 sky130_sram_1kbyte_1rw1r_8x1024_8 north u_surv_a0 \
	u_surv_b1 sky130_sram_1kbyte_1rw1r_8x1024_8 south u_surv_a1
export ACS_REGION_ROWS = u_surv_a1 u_surv_a0
export PIN_CLK_CORE_UM = 1220.0
# start and span of the ring and scan pin groups
export PIN_RING_UM = 200.0 300.0
export PIN_SCAN_UM = 100.0 400.0
