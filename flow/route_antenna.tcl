# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# DRIVERS AFTER THE DIODES
# The diodes load their nets after the last repair, which left 1,149 pins over
# the slew limit at the slow corner once extracted. Slew, capacitance and
# timing are repaired again with the diodes in place.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
