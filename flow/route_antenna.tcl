# ANTENNAS
# Diodes go in on a first global route, with a margin on the ratio, so that
# the flow's own route and repair that follow take them as loads. Repair after
# repair_antennas in the same route stops with EST-0104.
global_route -congestion_iterations 30
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
