# FLOORPLAN
# The outline is sized from the synthesized netlist as in release 1.0, at the
# compact utilization.
export TARGET_UTILIZATION = 60
export FROZEN_DIE_UM =

# MACROS AND PINS
# The edge channels carry only the write-side nets, at most 42 for a delay
# line, so 30 um from the core edge leaves a middle band of about 204 um
# between the survivor rows. Columns from the west: capture, FIFO and timing
# loop (495 um), the delay lines, the branch metric and ACS column (300 um),
# pointer A, one channel, pointer B and the output column.
export MACRO_EDGE_UM = 30
export PLAN_WIDTH_UM = 2345.0
export MACRO_SLOTS = \
	u_dly_in  sky130_sram_1kbyte_1rw1r_32x256_8 north 495 \
	u_dly_out sky130_sram_1kbyte_1rw1r_32x256_8 south 495 \
	u_surv_a0 sky130_sram_1kbyte_1rw1r_8x1024_8 north 1275 \
	u_surv_a1 sky130_sram_1kbyte_1rw1r_8x1024_8 south 1275 \
	u_surv_b0 sky130_sram_1kbyte_1rw1r_8x1024_8 north u_surv_a0 \
	u_surv_b1 sky130_sram_1kbyte_1rw1r_8x1024_8 south u_surv_a1
# The ACS column has no macros, so the ACS region takes the delay lines'
# band height, which keeps its density near release 1.0's
export ACS_REGION_ROWS = u_dly_out u_dly_in
export PIN_CLK_CORE_UM = 1125.0
export PIN_RING_UM = 150.0 300.0
export PIN_SCAN_UM = 100.0 350.0
