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

# ANTENNA DIODES
# One diode beside each listed gate input, and its net is routed again
set count 0
foreach inst [$block getInsts] {
    if {[string match eco1_antenna_* [$inst getName]]} {
        incr count
    }
}
set added {}
set touched [dict create]
global_route -start_incremental
set nets [dict create]
set channel [open $::env(ECO_ANTENNA)]
foreach line [split [string trim [read $channel]] "\n"] {
    regexp {^(\S+) (\S+)$} $line -> name pin
    set net [$block findNet $name]
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set diode [new_cell sky130_fd_sc_hd__diode_2 eco1_antenna_[incr count] [pin_center $iterm]]
    [$diode findITerm DIODE] connect $net
    dict set nets $name $net
    dict set touched $name $net
}
close $channel
place_on_sites $added $::env(ECO_OUT)
route_again [dict values $nets]
global_route -end_incremental
write_db $::env(ECO_OUT)
