# Run by scripts/check_views.py in a fresh sta. Prints one FAIL line per
# fault and DONE at the end; any warning of the timer fails the caller too.

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design pollux_prml
read_spef $::env(CHECK_SPEF)
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "FAIL read_sdc: $message"
    exit 1
}

# An input without an input delay must be bounded by set_max_delay at every
# endpoint that it reaches, as the asynchronous resets are
proc bounded {port} {
    set ends [find_timing_paths -from [get_ports $port] -unconstrained -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        return 0
    }
    foreach end $ends {
        if {[$end is_unconstrained] || ![$end is_path_delay]} {
            return 0
        }
    }
    return [llength $ends]
}

# CHECK_SETUP
set categories {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks}
foreach category $categories {
    set flags [lmap other $categories {expr {$other eq $category}}]
    foreach fault [sta::check_timing_cmd {*}$flags] {
        set objects [lrange $fault 1 end]
        if {$category ne "no_input_delay"} {
            set more [expr {[llength $objects] > 10 ? ", and [expr {[llength $objects] - 10}] more" : ""}]
            puts "FAIL check_setup: [lindex $fault 0] [join [lrange $objects 0 9] { }]$more"
            continue
        }
        foreach port $objects {
            set ends [bounded $port]
            if {$ends} {
                puts "INFO $port has no input delay and is bounded by set_max_delay to $ends endpoints"
            } else {
                puts "FAIL $port has no input delay and some path from it is not bounded by set_max_delay"
            }
        }
    }
}

# UNCONSTRAINED PATHS
set unconstrained 0
set ends [find_timing_paths -unconstrained -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
foreach end $ends {
    if {[$end is_unconstrained]} {
        incr unconstrained
        if {$unconstrained <= 20} {
            puts "FAIL unconstrained endpoint [get_full_name [$end pin]]"
        }
    }
}
if {$unconstrained > 20} {
    puts "FAIL [expr {$unconstrained - 20}] more unconstrained endpoints"
}
puts "INFO [llength $ends] endpoints, $unconstrained unconstrained"
puts "INFO worst slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns setup, [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns hold"
puts "DONE"
