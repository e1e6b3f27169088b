set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own at the nearest row, fed from
# the net that feeds the nearest leaf buffer of the register tree, so that
# the SRAM is clocked with the flops around it.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_*clk_core_tap_* [$inst getName]]} {
        set registers 0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $inst
        }
    }
}
if {![llength $leaves]} {
    utl::error FLW 932 "cts_finish.tcl: no leaf buffer of the clk_core tree found"
}
set sram_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set sram_index 0
foreach pin $::trunk::sram_pins {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [::trunk::add_buffer $sram_master clk_core_sram_[incr sram_index] $pin_x $pin_y]
    lassign [$buffer getLocation] x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clk_core_sram_${sram_index}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    puts [format "cts_finish.tcl: %s/%s from a buffer %.0f um away, beside %s" $inst_name $pin_name \
        [expr {(abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y))}] [$best getName]]
}

# BALANCE
# Branches are the register taps and the clock gates. A branch whose latest
# register is more than 0.12 ns ahead of the latest branch gets delay cells
# at its input, chosen by their nominal slow-corner delay, in two rounds.
namespace eval balance {}
set balance::block $block

proc balance::branch_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set name [$driver getName]
        if {[string match clk_core_tap_* $name] || [string match *dlclkp* [[$driver getMaster] getName]]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc balance::latest {} {
    set latest [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set branch [balance::branch_of $iterm]
        if {$branch eq ""} {
            continue
        }
        set time [get_property $pin arrival_max_rise]
        if {![dict exists $latest $branch] || [dict get $latest $branch] < $time} {
            dict set latest $branch $time
        }
    }
    return $latest
}

set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.90
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.50
    sky130_fd_sc_hd__clkdlybuf4s18_2 0.35
    sky130_fd_sc_hd__clkbuf_8 0.22
}
set_propagated_clock [all_clocks]
set inserted 0
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set latest [balance::latest]
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    puts [format "cts_finish.tcl: round %d, %d branches, %.3f to %.3f ns" $round [dict size $latest] \
        [tcl::mathfunc::min {*}[dict values $latest]] $target]
    dict for {branch time} $latest {
        set deficit [expr {$target - $time}]
        set input [expr {[string match *dlclkp* [[$branch getMaster] getName]] ? [$branch findITerm CLK] : [$branch findITerm A]}]
        lassign [$branch getLocation] x y
        foreach {master_name nominal} $delay_cells {
            while {$deficit - $nominal > -0.03 && $deficit > 0.12} {
                set net [$input getNet]
                set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clk_core_balance_[incr inserted]]
                $cell setOrient [$branch getOrient]
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                $input disconnect
                [$cell findITerm A] connect $net
                set new_net [odb::dbNet_create $block clk_core_balance_${inserted}_net]
                $new_net setSigType CLOCK
                [$cell findITerm X] connect $new_net
                $input connect $new_net
                set deficit [expr {$deficit - $nominal}]
            }
        }
    }
}
estimate_parasitics -placement
set latest [balance::latest]
puts [format "cts_finish.tcl: %d delay cells, branches now %.3f to %.3f ns" $inserted \
    [tcl::mathfunc::min {*}[dict values $latest]] [tcl::mathfunc::max {*}[dict values $latest]]]
detailed_placement

source $::env(FLOW_DIR)/cts_post.tcl
