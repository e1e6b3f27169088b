proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no register $name in the start database"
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
    error "eco1: no register u_loop_filter/integral\\\[$bit\\\] in the start database"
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

# Each new cell goes to the nearest row position where it covers only fill and no
# unchanged wire runs on li1 or met1 over it (sites.py), so that the unchanged wires
# can all be held while the changed nets are routed. Fill under the new cells goes.
proc place_on_sites {cells out} {
    set block [ord::get_db_block]
    set stem [file rootname $out]_sites
    set channel [open $stem.nets w]
    puts $channel [join [dict keys $::touched] "\n"]
    close $channel
    set channel [open $stem.cells w]
    puts $channel [join [lmap inst $cells {$inst getName}] "\n"]
    close $channel
    write_db $stem.odb
    exec openroad -python -no_splash -exit $::env(PROJECT_DIR)/eco/loop_freq/sites.py \
        $stem.odb $stem.nets $stem.cells $stem.txt >@ stdout 2>@ stderr
    file delete $stem.odb
    set fill_masters $::env(FILL_CELLS)
    set channel [open $stem.txt]
    set places [split [string trim [read $channel]] "\n"]
    close $channel
    if {[llength $places] != [llength $cells]} {
        error "eco1: sites.py placed [llength $places] of [llength $cells] cells"
    }
    set fills {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
            set box [$inst getBBox]
            lappend fills [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set removed 0
    foreach line $places {
        lassign $line name x y orient
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        set kept {}
        foreach fill $fills {
            lassign $fill other x_low y_low x_high y_high
            if {$x_high > [$box xMin] && $x_low < [$box xMax] && $y_high > [$box yMin] && $y_low < [$box yMax]} {
                odb::dbInst_destroy $other
                incr removed
            } else {
                lappend kept $fill
            }
        }
        set fills $kept
    }
    puts "eco1: $removed fill cells removed"
}

proc route_again {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco1: [llength $nets] nets to route"
}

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

