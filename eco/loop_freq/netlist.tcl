source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/eco/loop_freq/common.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

global_route -start_incremental

set added {}
set touched [dict create]

# RING NODE ADDRESS MAP
# address_mapped leaves synthesis as the nand2 output _045_, and in_data[7:3] == 0 as the
# inverted nand3 output _178_. Address 0x07 joins the map by address_mapped | !_178_, since
# the first row of the map then covers 0x00 to 0x07. Both nets are found by name and their
# drivers checked, and the equivalence check against the patched RTL proves the result.
set mapped [$block findNet "u_ring_node/_045_"]
set first_row [$block findNet "u_ring_node/_178_"]
if {$mapped eq "NULL" || $first_row eq "NULL"} {
    error "netlist.tcl: the ring node's address decode nets are missing"
}
set mapped_driver [[[$mapped getFirstOutput] getInst] getMaster]
set first_row_driver [[[$first_row getFirstOutput] getInst] getMaster]
if {![string match *nand2* [$mapped_driver getName]] || ![string match *nand3* [$first_row_driver getName]]} {
    error "netlist.tcl: unexpected drivers [$mapped_driver getName] and [$first_row_driver getName]"
}
set mapped_loads {}
foreach iterm [$mapped getITerms] {
    if {[$iterm isInputSignal]} {
        lappend mapped_loads $iterm
    }
}
if {[llength $mapped_loads] != 4} {
    error "netlist.tcl: address_mapped has [llength $mapped_loads] loads, 4 expected"
}
set map_cell [new_cell sky130_fd_sc_hd__or2b_1 eco1_map \
    [centroid [lmap iterm [concat $mapped_loads [$mapped getFirstOutput]] {pin_center $iterm}]]]
set map_net [new_net eco1_address_mapped]
foreach iterm $mapped_loads {
    $iterm disconnect
    $iterm connect $map_net
}
connect $map_cell A $mapped
connect $map_cell B_N $first_row
connect $map_cell X $map_net

# LOOP_FREQ READ
# Address 0x07 gives read_value 0 in the start netlist, so the new read value is
# read_value | (hit & loop_freq), one a21o in front of each response_data flop.
# The integrator lies about 0.7 mm from cfg_regs, so each bit gets a buffer beside its flop.
set address_bits {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address_bits [output_net [register [register_name u_cfg_regs/command_address $bit _DFF_P_]]]
}
set address_loads [lmap net $address_bits {pin_center [$net getFirstOutput]}]
set decode_location [centroid $address_loads]

set high_zero [new_cell sky130_fd_sc_hd__nor4_1 eco1_decode_high $decode_location]
set high_net [new_net eco1_loop_freq_high]
foreach pin {A B C D} bit {4 5 6 7} {
    connect $high_zero $pin [lindex $address_bits $bit]
}
connect $high_zero Y $high_net

set low_match [new_cell sky130_fd_sc_hd__and4b_1 eco1_decode_low $decode_location]
set low_net [new_net eco1_loop_freq_low]
foreach pin {A_N B C D} bit {3 0 1 2} {
    connect $low_match $pin [lindex $address_bits $bit]
}
connect $low_match X $low_net

set responses {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend responses [register [register_name u_cfg_regs/response_data $bit _DFF_P_]]
}
set hit [new_cell sky130_fd_sc_hd__and2_2 eco1_decode_hit \
    [centroid [lmap inst $responses {pin_center [$inst findITerm D]}]]]
set hit_net [new_net eco1_loop_freq_hit]
connect $hit A $high_net
connect $hit B $low_net
connect $hit X $hit_net

for {set bit 0} {$bit < 16} {incr bit} {
    set source [integral_register [expr {$bit + 12}]]
    set buffer [new_cell sky130_fd_sc_hd__buf_2 eco1_loop_freq_buffer_$bit [pin_center [$source findITerm Q]]]
    set far_net [new_net eco1_loop_freq_$bit]
    connect $buffer A [output_net $source]
    connect $buffer X $far_net

    set response [lindex $responses $bit]
    set data_pin [$response findITerm D]
    set read_net [$data_pin getNet]
    set select [new_cell sky130_fd_sc_hd__a21o_1 eco1_loop_freq_select_$bit [pin_center $data_pin]]
    set select_net [new_net eco1_loop_freq_read_$bit]
    $data_pin disconnect
    connect $select A1 $hit_net
    connect $select A2 $far_net
    connect $select B1 $read_net
    connect $select X $select_net
    $data_pin connect $select_net

    # The 0.7 mm route breaks the antenna ratio at the a21o's input, so the
    # input gets a diode of its own
    set diode [new_cell sky130_fd_sc_hd__diode_2 eco1_loop_freq_diode_$bit [pin_center $data_pin]]
    connect $diode DIODE $far_net
}
global_connect
puts "netlist.tcl: [llength $added] cells added"

# PLACEMENT
# Each new cell goes to the nearest free site, where no unchanged wire crosses it
place_on_sites $added $::env(ECO_OUT)

# ROUTING
# Every net with a new or moved pin is routed again from scratch. Its global route is
# made here; the detailed route follows in route.tcl with every other wire held.
route_again [dict values $touched]
set channel [open $::env(ECO_NETS) w]
puts $channel [join [dict keys $touched] "\n"]
close $channel
global_route -end_incremental
write_db $::env(ECO_OUT)
