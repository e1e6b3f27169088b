source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/eco/loop_freq/common.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

set added {}
set touched [dict create]
set channel [open $::env(ECO_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set touched $name [$block findNet $name]
}
close $channel

# ROUTING
# Every other net's wires are FIXED here, so the router routes the changed nets
# around them and moves none of their wires
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1

# ANTENNAS
# Only the routed nets are judged, since the flow's repair with its ratio margin would
# also act on start nets. Each gate input that the check reports over the ratio is
# listed; a diode there goes in while every wire is free again, so that the wires
# across its site can give way too.
set channel [open $::env(ECO_ANTENNA) w]
dict for {name net} $touched {
    if {[check_antennas -net $name] == 0} {
        continue
    }
    set net_pins [violating_pins $name $::env(REPORTS_DIR)/eco1_antenna_net.log]
    if {![llength $net_pins]} {
        error "route.tcl: $name breaks the antenna ratio, but the report names no pin"
    }
    foreach pin $net_pins {
        puts "route.tcl: $name breaks the antenna ratio at $pin"
        puts $channel "$name $pin"
    }
}
close $channel

# FILL
if {[file size $::env(ECO_ANTENNA)] == 0} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}
write_db $::env(ECO_OUT)
