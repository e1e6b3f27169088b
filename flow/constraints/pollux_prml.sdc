# MODE
# Sign-off reads func and shift. With SIGNOFF_MODE unset the flow gets the
# func clocks with scan_en and test_mode left free, so that shift paths are
# repaired for hold too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "pollux_prml.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
    set core_period 40.0
    set adc_period  40.0
    set ring_period 40.0
} else {
    set core_period 12.5
    set adc_period  14.285
    set ring_period 50.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_adc  -period $adc_period  [get_ports clk_adc]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode: scan shift is off, so every flop takes its D input
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test bypasses of the synchronizers and resets are off
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: resets come straight from their ports
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The SRAMs have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set adc_outside  [at_mean_arrival clk_adc]
set ring_outside [at_mean_arrival clk_ring]

# ADC LANES
if {$mode eq "shift"} {
    set_input_delay {*}$adc_outside -min 0.0 [get_ports {adc_even[*] adc_odd[*]}]
    set_input_delay {*}$adc_outside -max [expr {0.25 * $adc_period}] [get_ports {adc_even[*] adc_odd[*]}]
} else {
    # Source-synchronous lanes are timed from the clk_adc pin, not from the tree
    set_input_delay -clock clk_adc -min 2.0 [get_ports {adc_even[*] adc_odd[*]}]
    set_input_delay -clock clk_adc -max 5.0 [get_ports {adc_even[*] adc_odd[*]}]
}

# REGISTER RING
if {$mode eq "shift"} {
    set ring_delay [expr {0.25 * $ring_period}]
} else {
    set ring_delay 25.0
}
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -max $ring_delay [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -max $ring_delay [get_ports {ring_out_data[*] ring_out_frame}]

# DEMODULATOR WORD
if {$mode eq "shift"} {
    set demod_delay [expr {0.25 * $core_period}]
} else {
    set demod_delay 5.6
}
set_output_delay {*}$core_outside -min 0.0 [get_ports {demod_data[*] demod_valid demod_sync}]
set_output_delay {*}$core_outside -max $demod_delay [get_ports {demod_data[*] demod_valid demod_sync}]

# SCAN PORTS
# Chains 0 to 5 shift on clk_core, chain 6 on clk_adc and chain 7 on clk_ring.
if {$mode eq "shift"} {
    set core_scan_delay 10.0
    set adc_scan_delay  10.0
    set ring_scan_delay 10.0
} else {
    set core_scan_delay [expr {0.25 * $core_period}]
    set adc_scan_delay  [expr {0.25 * $adc_period}]
    set ring_scan_delay [expr {0.25 * $ring_period}]
}
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_outside -max $core_scan_delay [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -max $core_scan_delay [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$adc_outside -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$adc_outside -max $adc_scan_delay [get_ports {scan_in[6]}]
set_output_delay {*}$adc_outside -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$adc_outside -max $adc_scan_delay [get_ports {scan_out[6]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -max $ring_scan_delay [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -max $ring_scan_delay [get_ports {scan_out[7]}]

# The flow times scan_en and test_mode from clk_core; their paths into the
# other domains are bounded as crossings below
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports {scan_en test_mode}]
}

# RESETS
# Resets are asserted asynchronously and released through reset_sync, so
# their ports are bounded within one core period instead of timed to a clock.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_adc_n rst_core_n rst_ring_n}]
# Asynchronous reset ports have no hold requirement
set_false_path -hold -from [get_ports {rst_adc_n rst_core_n rst_ring_n}]

# CLOCK DOMAIN CROSSINGS
# Sample FIFO write pointer, data and writer ready into clk_core; the Gray
# pointer bits must arrive within one core period of each other
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
# Sample FIFO read pointer and reader ready back into clk_adc
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
# Ring request, held address and data, and ring ready into clk_core
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring acknowledge, read data and core ready into clk_ring
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
