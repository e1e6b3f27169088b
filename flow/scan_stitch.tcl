source $::env(FLOW_DIR)/scan_common.tcl

set block [ord::get_db_block]

# DOMAINS
set domains [dict create clk_core {} clk_adc {} clk_ring {}]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set clock [clock_source_port [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        utl::error FLW 910 "scan_stitch.tcl: [$inst getName] is clocked from '$clock'"
    }
    set location [$inst getLocation]
    dict lappend domains $clock [list $inst [lindex $location 0] [lindex $location 1]]
}

proc up_and_down {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $west $east]
}

# CHAINS
# One clock domain each: 0 to 5 on clk_core, 6 on clk_adc and 7 on clk_ring.
# The core flops are cut into six strips by x, west to east, and a chain runs
# up the west half of its strip and back down the east half, so that both of
# its ends lie near the scan pins on the south edge.
set chains [dict create]
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set strip [expr {int(ceil([llength $core_flops] / 6.0))}]
for {set chain 0} {$chain < 6} {incr chain} {
    set first [expr {$chain * $strip}]
    dict set chains $chain [up_and_down [lrange $core_flops $first [expr {$first + $strip - 1}]]]
}
dict set chains 6 [up_and_down [dict get $domains clk_adc]]
dict set chains 7 [up_and_down [dict get $domains clk_ring]]

# STITCH
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
dict for {chain flops} $chains {
    if {![llength $flops]} {
        utl::error FLW 911 "scan_stitch.tcl: chain $chain has no flops"
    }
    # scan_in is unread in the RTL, so the chain gets its input buffer here
    set port [$block findBTerm "scan_in\[$chain\]"]
    set buffer_name "scan_in_buffer_$chain"
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        [$buffer findITerm A] connect [$port getNet]
        [$buffer findITerm X] connect $previous
    }
    set previous [[$buffer findITerm X] getNet]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2000}]
    $buffer setPlacementStatus PLACED

    foreach flop $flops {
        set inst [lindex $flop 0]
        set input [$inst findITerm SCD]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
    }

    # scan_out is tied low in the RTL: the tie gives way to a buffer from
    # the last flop of the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    if {[llength [$port_net getBTerms]] > 1} {
        set port_net [odb::dbNet_create $block "scan_out_$chain"]
        $port disconnect
        $port connect $port_net
    }
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer_name "scan_out_buffer_$chain"
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    }
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    set last [lindex $flops end 0]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED

    puts [format "scan_stitch.tcl: chain %d holds %5d flops" $chain [llength $flops]]
}
global_connect
