# ROUTING
# met5 carries power only.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl

# ECO STAGE
# Margin (percent) on the antenna ratio for the repair after each ECO round's
# router. Releases 1.0 and 1.1 were signed off with 30.
export ECO_ANTENNA_MARGIN = 30
