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
# Every driver of register or SRAM clock pins (a leaf) is brought within
# 0.08 ns of the latest leaf by delay cells at its input. Branches (register
# taps and clock gates) are balanced first, so that their leaves share the
# cells, then each leaf. The target is taken once, before any cell goes in,
# so that an overshoot does not raise it, and each round chooses its cells
# by their delays measured in place in the round before.
namespace eval balance {}
set balance::block $block

proc balance::driver {net} {
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

proc balance::input {inst} {
    set input [$inst findITerm A]
    return [expr {$input eq "NULL" ? [$inst findITerm CLK] : $input}]
}

proc balance::branch_of {leaf} {
    set inst $leaf
    for {set depth 0} {$depth < 40 && $inst ne ""} {incr depth} {
        if {[string match clk_core_tap_* [$inst getName]] || [string match *dlclkp* [[$inst getMaster] getName]]} {
            return $inst
        }
        set input [balance::input $inst]
        if {$input eq "NULL"} {
            return ""
        }
        set inst [balance::driver [$input getNet]]
    }
    return ""
}

# Latest sink of each leaf, or of each branch with level "branch"
proc balance::latest {level} {
    set latest [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set key [balance::driver [$iterm getNet]]
        if {$key eq "" || [$key findITerm A] eq "NULL"} {
            continue
        }
        if {$level eq "branch"} {
            set key [balance::branch_of $key]
            if {$key eq ""} {
                continue
            }
        }
        set time [get_property $pin arrival_max_rise]
        if {![dict exists $latest $key] || [dict get $latest $key] < $time} {
            dict set latest $key $time
        }
    }
    return $latest
}

proc balance::insert {inst master_name} {
    set input [balance::input $inst]
    set net [$input getNet]
    set name clk_core_balance_[incr ::balance::inserted]
    set cell [odb::dbInst_create $::balance::block [[ord::get_db] findMaster $master_name] $name]
    lassign [$inst getLocation] x y
    $cell setOrient [$inst getOrient]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $input disconnect
    [$cell findITerm A] connect $net
    set new_net [odb::dbNet_create $::balance::block ${name}_net]
    $new_net setSigType CLOCK
    [$cell findITerm X] connect $new_net
    $input connect $new_net
    lappend ::balance::cells $cell
}

# Mean delay of each master among the cells placed so far
proc balance::measure {table} {
    set sums [dict create]
    foreach cell $::balance::cells {
        set name [$cell getName]
        set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        dict lappend sums [[$cell getMaster] getName] $delay
    }
    set measured {}
    foreach {master_name nominal} $table {
        if {[dict exists $sums $master_name]} {
            set values [dict get $sums $master_name]
            set nominal [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
        }
        lappend measured $master_name $nominal
    }
    return $measured
}

set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.97
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.52
    sky130_fd_sc_hd__clkdlybuf4s18_2 0.37
    sky130_fd_sc_hd__clkbuf_8 0.22
    sky130_fd_sc_hd__clkbuf_2 0.20
}
set balance::inserted 0
set balance::cells {}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest [balance::latest leaf]
set target [tcl::mathfunc::max {*}[dict values $latest]]
puts [format "cts_finish.tcl: %d leaves, %.3f to %.3f ns before balancing" [dict size $latest] \
    [tcl::mathfunc::min {*}[dict values $latest]] $target]
foreach level {branch branch leaf leaf} {
    estimate_parasitics -placement
    set delay_cells [balance::measure $delay_cells]
    set latest [balance::latest $level]
    puts [format "cts_finish.tcl: %s round, %d drivers, %.3f to %.3f ns, target %.3f, cells %s" $level [dict size $latest] \
        [tcl::mathfunc::min {*}[dict values $latest]] [tcl::mathfunc::max {*}[dict values $latest]] $target \
        [lmap {name delay} $delay_cells {format "%s %.3f" [regsub {sky130_fd_sc_hd__} $name {}] $delay}]]
    dict for {inst time} $latest {
        set deficit [expr {$target - $time}]
        foreach {master_name delay} $delay_cells {
            while {$deficit > 0.08 && $deficit - $delay > -0.04} {
                balance::insert $inst $master_name
                set deficit [expr {$deficit - $delay}]
            }
        }
    }
}
estimate_parasitics -placement
set latest [balance::latest leaf]
puts [format "cts_finish.tcl: %d delay cells, leaves now %.3f to %.3f ns" $balance::inserted \
    [tcl::mathfunc::min {*}[dict values $latest]] [tcl::mathfunc::max {*}[dict values $latest]]]
detailed_placement

source $::env(FLOW_DIR)/cts_post.tcl
