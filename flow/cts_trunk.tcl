source $::env(FLOW_DIR)/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# ORFS sources this file inside a procedure, so the helpers read the block
# from the trunk namespace.
namespace eval trunk {}
set trunk::block $block
set trunk::dbu $dbu

# Nearest row position to (x, y) um, in dbu, with that row's orientation
proc trunk::row_spot {x y} {
    set best ""
    set best_distance 1e30
    foreach row [$trunk::block getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max(round($x * $trunk::dbu), [$box xMin]), [$box xMax] - 20000)}]
        set distance [expr {abs($row_x - $x * $trunk::dbu) + abs([$box yMin] - $y * $trunk::dbu)}]
        if {$distance < $best_distance} {
            set site_width [[$row getSite] getWidth]
            set origin [lindex [$row getOrigin] 0]
            set snapped [expr {$origin + (($row_x - $origin) / $site_width) * $site_width}]
            set best [list $snapped [$box yMin] [$row getOrient]]
            set best_distance $distance
        }
    }
    return $best
}

proc trunk::add_buffer {master name x y} {
    lassign [trunk::row_spot $x $y] spot_x spot_y orient
    set inst [odb::dbInst_create $trunk::block $master $name]
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus PLACED
    return $inst
}

# A net never takes its driver's name, which Yosys refuses in a written netlist
proc trunk::add_net {name} {
    set net [odb::dbNet_create $trunk::block ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc trunk::centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $trunk::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $trunk::dbu}]]
}

# CLK_CORE SINKS
# Registers go to the taps and clock gates to the gate taps. The SRAM clock
# pins come off the net and are hung on the register tree once it is built,
# so that the tree builder does not give them a macro tree of their own.
set core_net [[$block findBTerm clk_core] getNet]
set core_sinks {}
set gates {}
set trunk::sram_pins {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend trunk::sram_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } elseif {[string match *dlclkp* [$master getName]]} {
        lappend gates $iterm
    } else {
        lappend core_sinks $iterm
    }
}

# REGIONS
# Columns follow the north macro row: west of the input delay line, under
# it, the central channel, the two survivor columns split at their channel,
# and the east end. The west column is full height and is split in four.
set north_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getOrient] eq "MX"} {
        lappend north_macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set north_macros [lsort -integer -index 0 $north_macros]
if {[llength $north_macros] != 3} {
    utl::error FLW 931 "cts_trunk.tcl: [llength $north_macros] macros in the north row, expected three"
}
lassign $north_macros delay_column survivor_a survivor_b
set bounds [list \
    [expr {[lindex $delay_column 0] / double($dbu)}] \
    [expr {[lindex $delay_column 1] / double($dbu)}] \
    [expr {[lindex $survivor_a 0] / double($dbu)}] \
    [expr {([lindex $survivor_a 1] + [lindex $survivor_b 0]) / 2.0 / $dbu}] \
    [expr {[lindex $survivor_b 1] / double($dbu)}]]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc trunk::region {x y bounds middle} {
    lassign $bounds west delay_east centre_east a_east b_east
    if {$x < $west} {
        set side [expr {$y >= $middle ? "north" : "south"}]
        return [expr {$x < $west / 2.0 ? "west_${side}_outer" : "west_${side}_inner"}]
    } elseif {$x < $delay_east} {
        return delay
    } elseif {$x < $centre_east} {
        return centre
    } elseif {$x < $a_east} {
        return survivor_a
    } elseif {$x < $b_east} {
        return survivor_b
    }
    return east
}

# A gate belongs to the region that holds most of its registers, and each
# tap sits at the mean position of the registers that it clocks.
proc trunk::mean {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [trunk::centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc trunk::gated_sinks {gate} {
    set sinks {}
    set net [[[$gate getInst] findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

set members [dict create]
set positions [dict create]
foreach iterm $core_sinks {
    lassign [trunk::centre $iterm] x y
    set region [trunk::region $x $y $bounds $middle]
    dict lappend members $region $iterm
    dict lappend positions $region $iterm
}
set gate_members [dict create]
foreach gate $gates {
    set sinks [trunk::gated_sinks $gate]
    if {![llength $sinks]} {
        set sinks [list $gate]
    }
    set votes [dict create]
    foreach iterm $sinks {
        lassign [trunk::centre $iterm] x y
        dict incr votes [trunk::region $x $y $bounds $middle]
    }
    set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict lappend gate_members $region $gate
    dict lappend positions $region {*}$sinks
}

# TRUNK
# The root sits under the north pin and drives the spine down the central
# channel to the middle band, where one buffer for each region feeds its
# taps.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMin] / double($dbu)}]

foreach iterm [concat $core_sinks $gates] {
    $iterm disconnect
}
foreach pin $trunk::sram_pins {
    [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] disconnect
}
set root [trunk::add_buffer $trunk_master clk_core_root $pin_x [expr {$pin_y - 12.0}]]
[$root findITerm A] connect $core_net
set spine [trunk::add_net clk_core_spine]
[$root findITerm X] connect $spine

# TAPS
# A tap drives its region's registers through a tree from the tree builder.
# A gate tap beside it drives the region's clock gates, which are moved
# next to it, so that a gated register sees the gate in place of the
# tree's first levels.
set regions {west_north_outer west_north_inner west_south_outer west_south_inner delay centre
    survivor_a survivor_b east}
set offset 0.0
set tap_nets {}
set trunk::gate_groups {}
foreach region $regions {
    if {![dict exists $positions $region]} {
        continue
    }
    set feed_inst [trunk::add_buffer $trunk_master clk_core_feed_$region [expr {$pin_x + $offset}] $middle]
    set offset [expr {$offset + 8.0}]
    [$feed_inst findITerm A] connect $spine
    set feed_net [trunk::add_net clk_core_feed_$region]
    [$feed_inst findITerm X] connect $feed_net
    lassign [trunk::mean [dict get $positions $region]] tap_x tap_y
    if {[dict exists $members $region]} {
        set tap [trunk::add_buffer $trunk_master clk_core_tap_$region $tap_x $tap_y]
        [$tap findITerm A] connect $feed_net
        set tap_net [trunk::add_net clk_core_tap_$region]
        [$tap findITerm X] connect $tap_net
        foreach iterm [dict get $members $region] {
            $iterm connect $tap_net
        }
        lappend tap_nets [$tap_net getName]
    }
    set gate_count 0
    if {[dict exists $gate_members $region]} {
        set gate_tap [trunk::add_buffer $trunk_master clk_core_gates_$region [expr {$tap_x + 6.0}] $tap_y]
        [$gate_tap findITerm A] connect $feed_net
        set gate_net [trunk::add_net clk_core_gates_$region]
        [$gate_tap findITerm X] connect $gate_net
        foreach gate [dict get $gate_members $region] {
            lassign [trunk::row_spot [expr {$tap_x + 12.0 + 4.0 * ($gate_count % 8)}] \
                [expr {$tap_y + 2.72 * ($gate_count / 8 - 1)}]] spot_x spot_y orient
            [$gate getInst] setOrient $orient
            [$gate getInst] setLocation $spot_x $spot_y
            $gate connect $gate_net
            lappend trunk::gate_groups [$gate getInst]
            incr gate_count
        }
    }
    puts [format "cts_trunk.tcl: tap %-10s %5d registers, %3d gates at (%7.1f %7.1f)" $region \
        [expr {[dict exists $members $region] ? [llength [dict get $members $region]] : 0}] \
        $gate_count $tap_x $tap_y]
}

# GATED BRANCHES
# Every gated branch has the same two levels below its gate: root buffers,
# each driving at most six leaf buffers, and a leaf buffer for each cluster of
# about 16 registers (k-means on position).
set leaf_size 16
set leaves_per_root 6

# A clock gate drives its group roots through a weak output, so the roots sit
# beside the gate and drive the long wires themselves. Roots at the mean of
# their leaves left the gate 210 um of wire, routed at 468 um, on u_dly_out's
# word gate, whose leaves lie on both sides of it.
set group_index 0
foreach gate_inst $trunk::gate_groups {
    set gated_net [[$gate_inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set sinks [trunk::gated_sinks [$gate_inst findITerm CLK]]
    if {![llength $sinks]} {
        continue
    }
    set points [lmap iterm $sinks {trunk::centre $iterm}]
    set count [expr {($leaf_size + [llength $sinks] - 1) / $leaf_size}]
    set step [expr {max(1, [llength $points] / $count)}]
    set sorted [lsort -real -index 0 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $sorted [expr {min($index * $step + $step / 2, [llength $sorted] - 1)}]]
    }
    for {set round 0} {$round < 12} {incr round} {
        set assignment {}
        foreach point $points {
            set best 0
            set best_distance 1e30
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lappend assignment $best
        }
        set new_centres {}
        for {set index 0} {$index < $count} {incr index} {
            set sum_x 0.0
            set sum_y 0.0
            set members_count 0
            foreach point $points cluster $assignment {
                if {$cluster == $index} {
                    set sum_x [expr {$sum_x + [lindex $point 0]}]
                    set sum_y [expr {$sum_y + [lindex $point 1]}]
                    incr members_count
                }
            }
            if {$members_count} {
                lappend new_centres [list [expr {$sum_x / $members_count}] [expr {$sum_y / $members_count}]]
            } else {
                lappend new_centres [lindex $centres $index]
            }
        }
        set centres $new_centres
    }

    foreach iterm $sinks {
        $iterm disconnect
    }
    set roots [expr {($count + $leaves_per_root - 1) / $leaves_per_root}]
    set root_nets {}
    for {set part 0} {$part < $roots} {incr part} {
        set part_centres [lrange [lsort -real -index 0 $centres] [expr {$part * $leaves_per_root}] \
            [expr {($part + 1) * $leaves_per_root - 1}]]
        lassign [trunk::centre [$gate_inst findITerm GCLK]] gate_x gate_y
        set group_root [trunk::add_buffer $trunk_master clk_core_group_${group_index}_$part \
            [expr {$gate_x + 6.0 * ($part + 1)}] $gate_y]
        [$group_root findITerm A] connect $gated_net
        set group_net [trunk::add_net clk_core_group_${group_index}_$part]
        [$group_root findITerm X] connect $group_net
        foreach centre $part_centres {
            dict set root_nets $centre $group_net
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] leaf_x leaf_y
        set leaf [trunk::add_buffer $trunk_master clk_core_leaf_${group_index}_$index $leaf_x $leaf_y]
        [$leaf findITerm A] connect [dict get $root_nets [lindex $centres $index]]
        set leaf_net [trunk::add_net clk_core_leaf_${group_index}_$index]
        [$leaf findITerm X] connect $leaf_net
        foreach iterm $sinks cluster $assignment {
            if {$cluster == $index} {
                $iterm connect $leaf_net
            }
        }
    }
    incr group_index
}
puts "cts_trunk.tcl: $group_index gated branches built"

# CLK_ADC
# The capture flops must see the clock 1.0 to 2.0 ns after the pin at the
# slow corner, while the lanes' data, launched 2 to 5 ns after the edge,
# still meets hold. A delay cell beside the pin puts the whole domain's tree
# behind it, so the capture flops and the FIFO writer stay balanced.
set adc_net [[$block findBTerm clk_adc] getNet]
set adc_box [[lindex [[$block findBTerm clk_adc] getBPins] 0] getBBox]
set adc_y [expr {([$adc_box yMin] + [$adc_box yMax]) / 2.0 / $dbu}]
set adc_sinks [lmap iterm [$adc_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $adc_sinks {
    $iterm disconnect
}
set chain_net $adc_net
set chain_index 0
set chain_x 8.0
foreach master_name {sky130_fd_sc_hd__clkdlybuf4s25_2} {
    set delay [trunk::add_buffer [[ord::get_db] findMaster $master_name] clk_adc_delay_[incr chain_index] $chain_x $adc_y]
    [$delay findITerm A] connect $chain_net
    set chain_net [trunk::add_net clk_adc_delay_$chain_index]
    [$delay findITerm X] connect $chain_net
    set chain_x [expr {$chain_x + 4.0}]
}
foreach iterm $adc_sinks {
    $iterm connect $chain_net
}

# OTHER GATED NETS
# With -clk_nets the tree builder only builds the nets it is given, so the
# gated nets of the other clocks are listed too.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]] && [lsearch -exact $trunk::gate_groups $inst] < 0} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets [$net getName]
        }
    }
}

# OTHER CLOCKS
set other_nets {}
lappend other_nets [$chain_net getName] [[[$block findBTerm clk_ring] getNet] getName]

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
    -buf_list sky130_fd_sc_hd__clkbuf_16 -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -clk_nets [join [concat $tap_nets $gated_nets $other_nets] " "]]
puts "cts_trunk.tcl: [llength $tap_nets] taps, [llength $gated_nets] gated nets, [llength $trunk::sram_pins] SRAM clock pins held back"
