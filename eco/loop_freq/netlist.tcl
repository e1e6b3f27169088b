source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "netlist.tcl: no register $name in the start database"
    }
    return $inst
}

proc register_name {base index suffix} {
    return "$base\\\[$index\\\]\$$suffix"
}

# Integrator bits that reset to 1 carry the suffix of a set flop
proc integral_register {bit} {
    foreach suffix {_DFF_PN0_ _DFF_PN1_} {
        set inst [[ord::get_db_block] findInst [register_name u_loop_filter/integral $bit $suffix]]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "netlist.tcl: no register u_loop_filter/integral\\\[$bit\\\] in the start database"
}

proc output_net {inst} {
    return [[$inst findITerm Q] getNet]
}

proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {master_name name location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::touched $name $net
    return $net
}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
    touch $net
}

proc centroid {locations} {
    set sum_x 0
    set sum_y 0
    foreach location $locations {
        lassign $location x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $locations]}] [expr {$sum_y / [llength $locations]}]]
}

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
# Fill gives way around each new cell, and every start cell stays LOCKED while the new
# cells are legalized beside their pins
proc place_new {cells} {
    set block [ord::get_db_block]
    set fill_masters $::env(FILL_CELLS)
    set reach [expr {8 * [$block getDbUnitsPerMicron]}]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set windows [lmap inst $cells {
        lassign [$inst getLocation] x y
        list [expr {$x - $reach}] [expr {$y - $row}] [expr {$x + $reach}] [expr {$y + $row}]
    }]
    set removed 0
    foreach fill [$block getInsts] {
        if {[lsearch -exact $fill_masters [[$fill getMaster] getName]] < 0} {
            continue
        }
        set box [$fill getBBox]
        foreach area $windows {
            lassign $area x_low y_low x_high y_high
            if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
                odb::dbInst_destroy $fill
                incr removed
                break
            }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set micron [$block getDbUnitsPerMicron]
    foreach inst $cells {
        puts [format "netlist.tcl: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {[lindex [$inst getLocation] 0] / double($micron)}] [expr {[lindex [$inst getLocation] 1] / double($micron)}]]
    }
    puts "netlist.tcl: $removed fill cells removed"
}

proc route_again {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "netlist.tcl: [llength $nets] nets to route"
}

place_new $added

# ROUTING
# Every net with a new or moved pin is routed again from scratch
route_again [dict values $touched]
set channel [open $::env(ECO_NETS) w]
puts $channel [join [dict keys $touched] "\n"]
close $channel
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1

# ANTENNAS
# The flow's antenna repair would also act on start nets within its ratio margin, so
# only the routed nets are judged, and each gate input that the check reports over
# the ratio gets a diode beside it
proc violating_pins {name report} {
    check_antennas -net $name -report_file $report
    set pins {}
    set pin ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {$pin ne "" && [string match *VIOLATED* $line] && [lsearch -exact $pins $pin] < 0} {
            lappend pins $pin
        }
    }
    close $channel
    return $pins
}

for {set pass 1} {$pass <= 3} {incr pass} {
    set nets {}
    set pins {}
    dict for {name net} $touched {
        if {[check_antennas -net $name] == 0} {
            continue
        }
        set net_pins [violating_pins $name $::env(REPORTS_DIR)/eco1_antenna_net.log]
        if {![llength $net_pins]} {
            error "netlist.tcl: $name breaks the antenna ratio, but the report names no pin"
        }
        puts "netlist.tcl: $name breaks the antenna ratio at [join $net_pins {, }], pass $pass"
        lappend nets $net
        foreach pin $net_pins {
            lappend pins $net $pin
        }
    }
    if {![llength $nets]} {
        break
    }
    global_route -start_incremental
    set diodes {}
    foreach {net pin} $pins {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set diode [new_cell sky130_fd_sc_hd__diode_2 eco1_antenna_[llength $::added] [pin_center $iterm]]
        [$diode findITerm DIODE] connect $net
        lappend diodes $diode
    }
    place_new $diodes
    route_again $nets
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1
}
set remaining [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log]
puts "netlist.tcl: [llength $added] cells added in all, $remaining nets over the antenna ratio"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
