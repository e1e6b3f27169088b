export DESIGN_NAME = pollux_prml
export PLATFORM    = sky130hd

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR    = $(PROJECT_DIR)/flow
export BUILD_DIR   ?= $(PROJECT_DIR)/build/flow
export VIEWS_DIR   = $(BUILD_DIR)/views

# SOURCES AND CONSTRAINTS
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export FLOW_SDC_FILE = $(FLOW_DIR)/constraints/pollux_prml.sdc
export SDC_FILE      = $(FLOW_SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 12500

# MACROS
# The LEF copies carry antenna gate areas and the Liberty copies drop the
# 0.04 ns pin slew limit; both are made by the project Makefile.
SRAM_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# CORNERS
# The SRAMs have a typical view only, so it stands in at both corners, the
# fast corner reading a copy under another library name.
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name)_TT_1p8V_25C_fast.lib)

# SYNTHESIS
# Hierarchy is kept so that instance paths (u_acs, u_survivor_mem) survive
# into the layout, where the floorplan finds them by name.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# ABC's area script maps for delay here, and the generic adder map is slower
# than ABC's own mapping at the slow corner.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Enable flops have no fast scan twin, so enables stay as muxes.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

export SKIP_REPORT_METRICS = 1

# Settings of the later stages, one file each
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
