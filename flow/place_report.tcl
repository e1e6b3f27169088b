# PLACED FIGURES
report_design_area
foreach scene [sta::scenes] {
    set found [sta::find_scene $scene]
    puts [format "place_report: %-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $scene \
        [expr {1e9 * [sta::worst_slack_scene $found max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $found max]}] \
        [expr {1e9 * [sta::worst_slack_scene $found min]}]]
}
