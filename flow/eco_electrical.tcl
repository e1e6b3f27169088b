source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# PARASITICS
# Diodes that the antenna repairs add after the last repair load their nets,
# so slew and capacitance are repaired once more on the extracted wires.
read_spef $::env(ECO_SPEF)
report_check_types -max_slew -max_capacitance -violators

# REPAIR
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
detailed_placement
check_placement -verbose

# Every net of a new, moved or resized cell is routed again
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *__fill_* [[$inst getMaster] getName]]} {
        continue
    }
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_electrical.tcl: [dict size $changed] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# ANTENNAS AND FILL
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
