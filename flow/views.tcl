# One corner per session: with several loaded, a timing model takes the slow
# clock-to-output at the fast corner too
set corner $::env(VIEW_CORNER)
set handoff $::env(VIEW_OUT)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
if {[[ord::get_db] hasHierarchy]} {
    error "views.tcl: $::env(VIEW_DB) holds a hierarchy, and the views are written flat"
}

# NAMES AS SIGN-OFF READS THEM
# The tree builder escapes the slashes of names under a kept module. Sign-off
# renames them, so the netlist and SPEF here do the same.
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

# CONSTRAINTS
# The integrator's drivers replace ours, and a driving cell counts into every
# arc of the timing model (70 to 110 ps here). set_drive 0 does not undo it,
# so the SDC is read with set_driving_cell switched off.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell

# NETLIST AND ABSTRACT
# Both come before extraction, which drops the router's patches. Cells with no
# signal pin (taps, fill, decap) leave the netlist. Antenna diodes stay, since
# the SPEF names their pins.
if {$corner eq "slow"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $handoff/pollux_prml.v

    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            [$block findBTerm [get_full_name $source]] setSigType CLOCK
        }
    }
    write_abstract_lef -bloat_occupied_layers $handoff/pollux_prml.lef.full

    # Signals route on met1 to met4 and met5 holds only the supply straps,
    # which are the VDD and VSS pins, so only met1 to met4 are obstructed
    set full [open $handoff/pollux_prml.lef.full]
    set lef [open $handoff/pollux_prml.lef w]
    set in_obstruction 0
    set keep 1
    while {[gets $full line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set keep [expr {$layer in {met1 met2 met3 met4}}]
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set keep 1
        }
        if {$keep} {
            puts $lef $line
        }
    }
    close $full
    close $lef
    file delete $handoff/pollux_prml.lef.full
}

# PARASITICS
# Cut resistances are the kit's technology LEF values, as in sign-off's own
# extraction, whatever the platform set
set tech_lef [open $::env(VIEW_TECH_LEF)]
set layer ""
while {[gets $tech_lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne ""} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
            $tech_layer setResistance $ohms
            puts "cut $layer $ohms ohm"
        }
    } elseif {[regexp {^\s*END\s} $line]} {
        set layer ""
    }
}
close $tech_lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $handoff/pollux_prml_$corner.spef.raw

# Flat names hold slashes, so the SPEF's divider is another character, as in
# sign-off's
set raw [open $handoff/pollux_prml_$corner.spef.raw]
set spef [open $handoff/pollux_prml_$corner.spef w]
set header 1
while {[gets $raw line] >= 0} {
    if {$header && [string match {\*DIVIDER *} $line]} {
        set line "*DIVIDER |"
        set header 0
    }
    puts $spef $line
}
close $raw
close $spef
file delete $handoff/pollux_prml_$corner.spef.raw

# TIMING MODEL
sta::set_path_divider |
read_spef $handoff/pollux_prml_$corner.spef
sta::set_path_divider /
write_timing_model -library_name pollux_prml_$corner $handoff/pollux_prml_$corner.lib
