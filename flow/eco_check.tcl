# Slew, capacitance and fanout on the maximum-RC extraction at ss, and hold
# on the minimum-RC one at ff (and at ss). Writes the count of misses to ECO_COUNT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF_MIN)

report_check_types -max_slew -max_capacitance -max_fanout -violators
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay min -format full_clock_expanded
set misses [expr {$slews + $caps + $fanouts + ($hold < 0.0 ? 1 : 0)}]
puts [format "eco_check.tcl: %d slew, %d capacitance, %d fanout misses, hold %.3f ns" \
    $slews $caps $fanouts $hold]
set out [open $::env(ECO_COUNT) w]
puts $out $misses
close $out
