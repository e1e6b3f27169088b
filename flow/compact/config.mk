# Release 1.1's function in the compact outline. Synthesis, placement, clock
# tree and routing settings are release 1.0's; the floorplan is its own.
include $(PROJECT_DIR)/flow/config.mk
include $(PROJECT_DIR)/flow/compact/floorplan.mk

# The ECO round's antenna repair judges every net of the design on its
# detailed wires. With release 1.0's margin of 30 the derivative's first round
# (R13) found 172 nets above 70% of the limit where check_antennas, sign-off's
# check, found 2; 461 diodes went in and detailed routing took 19 passes, about
# an hour. On detailed wires the ratio is measured, so the margin is 0: the
# repair acts on the nets that sign-off would fail.
export ECO_ANTENNA_MARGIN = 0
