/^set_case_analysis .*\[get_ports {scan_en}\]/d
