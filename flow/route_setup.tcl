# Routing resources for six SRAMs on met1 to met4. Set here rather than in the
# floorplan, because the placer reads the adjustments too and inflates cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source $::env(FLOW_DIR)/route_antenna.tcl
