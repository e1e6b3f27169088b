# One corner per session: with several loaded, a timing model takes the slow
# clock-to-output at the fast corner too
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# The integrator's own drivers replace ours, so the ports are ideal here
set_drive 0 [all_inputs]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/pollux_prml_$corner.spef
read_spef $handoff/pollux_prml_$corner.spef
write_timing_model -library_name pollux_prml_$corner $handoff/pollux_prml_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/pollux_prml.lef
}
