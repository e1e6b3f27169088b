# ROUTING
# met5 carries power only.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
