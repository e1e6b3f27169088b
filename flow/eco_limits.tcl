# MACRO OUTPUTS
# The timer's violation counts and repair_design leave out the load limits of
# macro outputs, which sign-off judges, so the ECO reads each SRAM output's
# check itself. Returns {pin net load limit} for each output whose load is
# over its limit less the margin (percent).
proc macro_load_misses {margin} {
    set misses {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins $name]
            if {[llength $pin] != 1} {
                utl::error FLW 942 "eco_macro_loads.tcl: pin $name not found"
            }
            set net [get_nets -of_objects $pin]
            with_output_to_variable text [list report_check_types -max_capacitance -verbose -digits 5 -net $net]
            if {![regexp {max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $text -> limit load]} {
                utl::error FLW 941 "eco_macro_loads.tcl: no capacitance check read for $name"
            }
            if {$load > $limit * (1.0 - $margin / 100.0)} {
                lappend misses [list $name [$iterm getNet] $load $limit]
            }
        }
    }
    return $misses
}

# CLOCK LEAVES
# Sign-off holds register clock pins to 150 ps of slew at tt, a corner that
# the ECO does not load; 0.20 ns at ss stands in for it (a leaf at 195 ps at
# tt read 0.26 ns at ss). Returns {net worst} for each clk_core net driven by
# a buffer whose register clock pins see more than the limit at ss.
proc slow_clock_leaves {limit} {
    set worst [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![dict exists $worst $net] || [dict get $worst $net] < $slew} {
            dict set worst $net $slew
        }
    }
    set leaves {}
    dict for {net slew} $worst {
        if {$slew > $limit} {
            lappend leaves [list $net $slew]
        }
    }
    return $leaves
}

# OUTPUT PORTS
# A port's net runs from its last buffer to the pin on the block's edge. The
# round's repair_design finds such a net's slew in the SPEF but judges its
# buffers on the wire model (EST-0027, no estimated parasitics), and it left
# the derivative's scan_out[5] at 1.61 ns against 1.5 in three rounds.
# Returns {port net slew limit} for each output port over its slew limit at
# ss; every violator row of the report must be read.
proc port_slew_misses {} {
    set block [ord::get_db_block]
    with_output_to_variable text {report_check_types -max_slew -violators -digits 5}
    set misses {}
    set rows 0
    foreach line [split $text "\n"] {
        if {![regexp {\(VIOLATED\)} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
            utl::error FLW 944 "eco_limits.tcl: slew row not understood: $line"
        }
        incr rows
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            lappend misses [list $name [$bterm getNet] $slew $limit]
        }
    }
    if {$rows != [sta::max_slew_violation_count]} {
        utl::error FLW 943 "eco_limits.tcl: $rows slew rows read, [sta::max_slew_violation_count] counted"
    }
    return $misses
}

# SRAM INPUTS
# An SRAM input pin over its slew limit at ss, as {pin net slew limit}, from
# the same report as the ports; repair_design leaves such a net for the same
# reason.
proc macro_input_slew_misses {} {
    with_output_to_variable text {report_check_types -max_slew -violators -digits 5}
    set misses {}
    foreach line [split $text "\n"] {
        if {![regexp {\(VIOLATED\)} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
            utl::error FLW 947 "eco_limits.tcl: slew row not understood: $line"
        }
        if {[string first / $name] < 0} {
            continue
        }
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend misses [list $name [$iterm getNet] $slew $limit]
        }
    }
    return $misses
}
