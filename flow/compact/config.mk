# Release 1.1's function in the compact outline. Synthesis, placement, clock
# tree and routing settings are release 1.0's; the floorplan is its own.
include $(PROJECT_DIR)/flow/config.mk
include $(PROJECT_DIR)/flow/compact/floorplan.mk
