source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GROUTE_DB)
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# GLOBAL ROUTE
# The placed design with ideal clocks, routed as the route stage will route it,
# so that congestion is judged before the tree is built
source $::env(FLOW_DIR)/route_setup.tcl
global_route -congestion_report_file $::env(GROUTE_REPORT) -allow_congestion -verbose

# TIMING ON THE GLOBAL ROUTES
estimate_parasitics -global_routing
foreach scene [sta::scenes] {
    set found [sta::find_scene $scene]
    puts [format "place_groute: %-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $scene \
        [expr {1e9 * [sta::worst_slack_scene $found max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $found max]}] \
        [expr {1e9 * [sta::worst_slack_scene $found min]}]]
}
report_checks -path_delay max -group_path_count 5 -format end -fields {slew cap}
report_checks -path_delay max -fields {slew cap input_pins} -digits 3
