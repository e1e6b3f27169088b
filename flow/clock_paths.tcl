# Prints the clk_core tree path of the latest and earliest register clock
# pins at one corner, and where each gated group sits against its gate.
# Run by `make clock-paths`.

set corner $::env(CLOCK_CORNER)
set views $::env(CLOCK_VIEWS)
set count $::env(CLOCK_PATHS)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_names {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# DESIGN AND CORNER
read_db $::env(CLOCK_DB)
if {$corner eq "ss"} {
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach name $sram_names {
        read_liberty $views/${name}_TT_1p8V_25C.lib
    }
} else {
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
    foreach name $sram_names {
        read_liberty $views/${name}_TT_1p8V_25C_fast.lib
    }
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set source "SPEF $::env(CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
    set source "placement estimate"
}
puts "PATHS corner $corner, parasitics from $source"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Half perimeter of the net's pins
proc net_span {net} {
    set box [$net getTermBBox]
    return [format "%.0f" [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($::dbu)}]]
}

proc leg {from to} {
    lassign [centre [$from getInst]] x1 y1
    lassign [centre [$to getInst]] x2 y2
    return [format "%.0f" [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

# PATH OF ONE SINK
# From the clock pin back to the port: each stage's cell, its input arrival,
# its delay and the length of the net that it drives.
proc trace {iterm} {
    set rows {}
    set sink_time [late [pin_name $iterm]]
    set net [$iterm getNet]
    set load $iterm
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            lappend rows [format "    port %-44s net span %5s um" [$net getName] [net_span $net]]
            break
        }
        set inst [$driver getInst]
        set input [clock_input $inst]
        set out_time [late [pin_name $driver]]
        if {$input eq ""} {
            break
        }
        set in_time [late [pin_name $input]]
        lassign [centre $inst] x y
        lappend rows [format "    %-42s %-20s in %.3f delay %.3f wire %.3f leg %4s span %5s um fanout %3d at (%.0f %.0f)" \
            [$inst getName] [regsub {sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] $in_time \
            [expr {$out_time - $in_time}] [expr {[late [pin_name $load]] - $out_time}] [leg $driver $load] \
            [net_span $net] [expr {[llength [$net getITerms]] - 1}] $x $y]
        set load $input
        set net [$input getNet]
    }
    puts [format "SINK %-60s %.3f ns" [pin_name $iterm] $sink_time]
    foreach row $rows {
        puts $row
    }
}

# LATEST AND EARLIEST SINKS
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set master_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {dlclkp} $master_name]} {
        continue
    }
    lappend sinks [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set sinks [lsort -real -index 1 $sinks]
puts [format "FIGURE sinks %d" [llength $sinks]]
puts [format "FIGURE earliest_ns %.4f" [lindex $sinks 0 1]]
puts [format "FIGURE latest_ns %.4f" [lindex $sinks end 1]]
puts [format "FIGURE skew_ns %.4f" [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]]

puts "LATEST $count"
foreach sink [lrange [lreverse $sinks] 0 [expr {$count - 1}]] {
    trace [sta::sta_to_db_pin [get_pins [lindex $sink 0]]]
}
puts "EARLIEST $count"
foreach sink [lrange $sinks 0 [expr {$count - 1}]] {
    trace [sta::sta_to_db_pin [get_pins [lindex $sink 0]]]
}

# GATED GROUPS
# For each clock gate: its place, its registers' spread and mean distance
# from it, and the latest and earliest of its registers.
puts "GATES"
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [centre $inst] gate_x gate_y
    set registers {}
    set frontier [list [[$inst findITerm GCLK] getNet]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master getType] eq "BLOCK"} {
                lappend registers $iterm
            } else {
                set output [[$iterm getInst] findITerm X]
                if {$output ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        }
    }
    if {![llength $registers]} {
        continue
    }
    set xs {}
    set ys {}
    set times {}
    set distance 0.0
    foreach iterm $registers {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
        set distance [expr {$distance + abs($x - $gate_x) + abs($y - $gate_y)}]
        lappend times [late [pin_name $iterm]]
    }
    puts [format "GATE %-48s regs %4d at (%.0f %.0f) span x %.0f-%.0f y %.0f-%.0f mean distance %.0f um clock %.3f-%.3f ns" \
        [$inst getName] [llength $registers] $gate_x $gate_y [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [expr {$distance / [llength $registers]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
# BRANCHES
# A branch starts at a region tap or a clock gate. For each: its earliest and
# latest register, the delay cells at its input and its input arrival.
proc branch_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match clk_core_tap_* [$inst getName]] || [string match *dlclkp* [[$inst getMaster] getName]]} {
            return $inst
        }
        set input [clock_input $inst]
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set first [dict create]
set last [dict create]
foreach sink $sinks {
    lassign $sink name time
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set branch [branch_of $iterm]
    if {$branch eq ""} {
        continue
    }
    set key [$branch getName]
    if {![dict exists $first $key]} {
        dict set first $key $iterm
    }
    dict set last $key $iterm
}
puts "BRANCHES"
dict for {key early_pin} [dict get $first] {
    set branch [$block findInst $key]
    set input [clock_input $branch]
    set pads 0
    set net [$input getNet]
    while {[set driver [driver_of $net]] ne "" && [string match clk_core_balance_* [[$driver getInst] getName]]} {
        incr pads
        set net [[clock_input [$driver getInst]] getNet]
    }
    set late_pin [dict get $last $key]
    puts [format "BRANCH %-46s input %.3f pads %d early %.3f late %.3f spread %.3f" $key [late [pin_name $input]] $pads \
        [late [pin_name $early_pin]] [late [pin_name $late_pin]] \
        [expr {[late [pin_name $late_pin]] - [late [pin_name $early_pin]]}]]
    if {$::env(CLOCK_BRANCH_PATHS) ne "" && [string match $::env(CLOCK_BRANCH_PATHS) $key]} {
        trace $early_pin
        trace $late_pin
    }
}
puts "DONE"
