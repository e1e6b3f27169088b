# Slew, capacitance, fanout and clock leaf slew on the maximum-RC extraction
# at ss, hold on the minimum-RC one at ff (and at ss), and antenna ratios.
# Writes the count of misses to ECO_COUNT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF_MIN)

source $::env(FLOW_DIR)/eco_limits.tcl
set macro_loads [macro_load_misses 0]
foreach miss $macro_loads {
    lassign $miss name net load limit
    puts [format "eco_check.tcl: %s drives %.2f fF against %.2f" $name [expr {$load * 1000}] [expr {$limit * 1000}]]
}

set slow_leaves [slow_clock_leaves 0.20]
foreach leaf $slow_leaves {
    lassign $leaf net slew
    puts [format "eco_check.tcl: %s reaches its clock pins with %.3f ns at ss" [$net getName] $slew]
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set antennas [check_antennas]
set caps [expr {$caps + [llength $macro_loads]}]
report_checks -path_delay min -format full_clock_expanded
set misses [expr {$slews + $caps + $fanouts + [llength $slow_leaves] + $antennas + ($hold < 0.0 ? 1 : 0)}]
puts [format "eco_check.tcl: %d slew, %d capacitance, %d fanout misses, %d slow clock leaves, %d antenna nets, hold %.3f ns" \
    $slews $caps $fanouts [llength $slow_leaves] $antennas $hold]
set out [open $::env(ECO_COUNT) w]
puts $out $misses
close $out
