# ROUTING
# met5 carries power only.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
# Each later round of antenna repair costs a detailed route, so diodes go in
# at global route with a margin on the ratio.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_antenna.tcl
