source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS
# Names that match nothing show as STA warnings in this session's log, which
# the Makefile rejects.
# The reset ports are asynchronous: they carry a maximum delay and no input delay.
set resets {rst_adc_n rst_core_n rst_ring_n}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $error 1 end]
    if {[string match "*missing set_input_delay*" [lindex $error 0]]} {
        set others {}
        foreach object $objects {
            if {$object ni $resets} {
                lappend others $object
            }
        }
        set objects $others
        if {![llength $objects]} {
            continue
        }
    }
    lappend failures "[lindex $error 0] [lrange $objects 0 9]"
}

# SRAMS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % $grid != 0} {
            lappend failures "$name is off the [expr {double($grid) / $dbu}] um manufacturing grid"
        }
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "$name is oriented [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    foreach other [lrange $macros [expr {$i + 1}] end] {
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
            && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend failures "[[lindex $macros $i] getName] overlaps [$other getName]"
        }
    }
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr open] <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
# The grid alone: cells are not legal yet at global placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid of $net: $message"
    }
}

# Each SRAM ring reaches the met5 straps through vias inside its outline
foreach inst $macros {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set vias 0
        foreach wire [[$block findNet $net] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
                    && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    incr vias
                }
            }
        }
        if {$vias == 0} {
            lappend failures "[$inst getName] has no $net via to the grid"
        }
    }
}

foreach failure $failures {
    puts "check_placed: FAIL $failure"
}
if {[llength $failures]} {
    utl::error FLW 920 "check_placed: [llength $failures] failures on $::env(CHECK_DB) in mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : {flow}}]"
}
puts "check_placed: PASS $::env(CHECK_DB)"
