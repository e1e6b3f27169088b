name,figure,value
pollux_prml,bench_acquisition_us,57.91
pollux_prml,bench_bits_checked,16640
pollux_prml,bench_blank_lead_bits,0
pollux_prml,bench_blank_recovery_bits,0
pollux_prml,bench_blank_relock_us,91.2
pollux_prml,bench_channel_mbps,159.824
pollux_prml,bench_cycles,20404
pollux_prml,bench_defect_bits_wrong,210
pollux_prml,bench_fill_bits_checked,268
pollux_prml,bench_flywheel_restarts,7
pollux_prml,bench_format_relock_us_cd,40
pollux_prml,bench_format_relock_us_dvd,71.4
pollux_prml,bench_format_unlock_us_cd,15.2
pollux_prml,bench_format_unlock_us_dvd,6.4
pollux_prml,bench_frames_checked,12
pollux_prml,bench_kp_scatter_ratio,2.03
pollux_prml,bench_level_distance_early,85.3
pollux_prml,bench_level_distance_late,58.7
pollux_prml,bench_level_error_worst,2.4
pollux_prml,bench_level_reads,16
pollux_prml,bench_level_worst_units_shift0,17
pollux_prml,bench_level_worst_units_shift1,9
pollux_prml,bench_levels_adapted,12
pollux_prml,bench_loop_freq_below_us_ramps,514
pollux_prml,bench_loop_freq_clamp_us_high,454
pollux_prml,bench_loop_freq_clamp_us_low,5706.8
pollux_prml,bench_loop_freq_clamped_reads_high,16
pollux_prml,bench_loop_freq_clamped_reads_low,16
pollux_prml,bench_loop_freq_error_ppm_cd24x,52
pollux_prml,bench_loop_freq_error_ppm_dvd4x,57
pollux_prml,bench_loop_freq_error_ppm_full,47
pollux_prml,bench_loop_freq_minus_nco_mean_cd24x,1.3
pollux_prml,bench_loop_freq_minus_nco_mean_dvd4x,0.7
pollux_prml,bench_loop_freq_minus_nco_mean_full,1
pollux_prml,bench_loop_freq_scatter_cd24x,0.47
pollux_prml,bench_loop_freq_scatter_dvd4x,0.33
pollux_prml,bench_loop_freq_scatter_full,0.17
pollux_prml,bench_loop_kick_ppm_cd24x,-2780
pollux_prml,bench_loop_kick_ppm_dvd4x,-2086
pollux_prml,bench_loop_kick_ppm_full,-4433
pollux_prml,bench_loop_recovery_ns_cd24x,1500
pollux_prml,bench_loop_recovery_ns_dvd4x,1500
pollux_prml,bench_loop_recovery_ns_full,1000
pollux_prml,bench_nco_centre_ppm,200
pollux_prml,bench_nco_step_defect_read_ppm,2307
pollux_prml,bench_nco_step_error_ppm,47
pollux_prml,bench_nco_step_move_ppm,545
pollux_prml,bench_nco_step_quiet_read_ppm,1934
pollux_prml,bench_nco_step_scatter_cd24x,6.81
pollux_prml,bench_nco_step_scatter_dvd4x,7.8
pollux_prml,bench_nco_step_scatter_full,9.86
pollux_prml,bench_nco_swing_ppm,2628
pollux_prml,bench_overflow_us_after_adc_reset,2.8
pollux_prml,bench_overflow_us_first,106.4
pollux_prml,bench_rate_step_error_ppm,693
pollux_prml,bench_rate_step_failures,0
pollux_prml,bench_rate_step_handover_frames,2.1
pollux_prml,bench_rate_step_unlock_frames_down,5.8
pollux_prml,bench_rate_step_unlock_frames_up,12.2
pollux_prml,bench_rate_steps,48
pollux_prml,bench_recovery_us_adc,48.9
pollux_prml,bench_recovery_us_adc_clock_pause,53.89
pollux_prml,bench_recovery_us_adc_clock_stopped_in_reset,17.78
pollux_prml,bench_recovery_us_core,12.59
pollux_prml,bench_recovery_us_overrun,8.47
pollux_prml,bench_ref_change_level_worst_units_cd,52
pollux_prml,bench_ref_change_level_worst_units_dvd,54
pollux_prml,bench_ref_changes_cd,12
pollux_prml,bench_ref_changes_dvd,12
pollux_prml,bench_ref_changes_failed_cd,0
pollux_prml,bench_ref_changes_failed_dvd,0
pollux_prml,bench_ring_bytes_checked,5089
pollux_prml,bench_short_words_checked,67
pollux_prml,bench_tap_movement,3.6013
pollux_prml,bench_taps,9
pollux_prml,bench_words_checked,1040
pollux_prml,cell_area_um2,456889
pollux_prml,core_area_um2,3.42514e+06
pollux_prml,die_area_um2,3.50934e+06
pollux_prml,excepted_endpoints,4054
pollux_prml,exceptions,14
pollux_prml,hold_slack_ns,0.046739
pollux_prml,max_delays_ns,12.5
pollux_prml,period_ns,12.5
pollux_prml,power_mw,103.409
pollux_prml,setup_slack_ns,0.156373
pollux_prml,synth_cells,73649
pollux_prml,timed_endpoints,17050
pollux_prml,wire_length_um,2.16719e+06
pollux_prml_compact,bench_acquisition_us,57.91
pollux_prml_compact,bench_bits_checked,16640
pollux_prml_compact,bench_blank_lead_bits,0
pollux_prml_compact,bench_blank_recovery_bits,0
pollux_prml_compact,bench_blank_relock_us,91.2
pollux_prml_compact,bench_channel_mbps,159.824
pollux_prml_compact,bench_cycles,20404
pollux_prml_compact,bench_defect_bits_wrong,210
pollux_prml_compact,bench_fill_bits_checked,268
pollux_prml_compact,bench_flywheel_restarts,7
pollux_prml_compact,bench_format_relock_us_cd,40
pollux_prml_compact,bench_format_relock_us_dvd,71.4
pollux_prml_compact,bench_format_unlock_us_cd,15.2
pollux_prml_compact,bench_format_unlock_us_dvd,6.4
pollux_prml_compact,bench_frames_checked,12
pollux_prml_compact,bench_kp_scatter_ratio,2.03
pollux_prml_compact,bench_level_distance_early,85.3
pollux_prml_compact,bench_level_distance_late,58.7
pollux_prml_compact,bench_level_error_worst,2.4
pollux_prml_compact,bench_level_reads,16
pollux_prml_compact,bench_level_worst_units_shift0,17
pollux_prml_compact,bench_level_worst_units_shift1,9
pollux_prml_compact,bench_levels_adapted,12
pollux_prml_compact,bench_loop_freq_below_us_ramps,514
pollux_prml_compact,bench_loop_freq_clamp_us_high,454
pollux_prml_compact,bench_loop_freq_clamp_us_low,5706.8
pollux_prml_compact,bench_loop_freq_clamped_reads_high,16
pollux_prml_compact,bench_loop_freq_clamped_reads_low,16
pollux_prml_compact,bench_loop_freq_error_ppm_cd24x,52
pollux_prml_compact,bench_loop_freq_error_ppm_dvd4x,57
pollux_prml_compact,bench_loop_freq_error_ppm_full,47
pollux_prml_compact,bench_loop_freq_minus_nco_mean_cd24x,1.3
pollux_prml_compact,bench_loop_freq_minus_nco_mean_dvd4x,0.7
pollux_prml_compact,bench_loop_freq_minus_nco_mean_full,1
pollux_prml_compact,bench_loop_freq_scatter_cd24x,0.47
pollux_prml_compact,bench_loop_freq_scatter_dvd4x,0.33
pollux_prml_compact,bench_loop_freq_scatter_full,0.17
pollux_prml_compact,bench_loop_kick_ppm_cd24x,-2780
pollux_prml_compact,bench_loop_kick_ppm_dvd4x,-2086
pollux_prml_compact,bench_loop_kick_ppm_full,-4433
pollux_prml_compact,bench_loop_recovery_ns_cd24x,1500
pollux_prml_compact,bench_loop_recovery_ns_dvd4x,1500
pollux_prml_compact,bench_loop_recovery_ns_full,1000
pollux_prml_compact,bench_nco_centre_ppm,200
pollux_prml_compact,bench_nco_step_defect_read_ppm,2307
pollux_prml_compact,bench_nco_step_error_ppm,47
pollux_prml_compact,bench_nco_step_move_ppm,545
pollux_prml_compact,bench_nco_step_quiet_read_ppm,1934
pollux_prml_compact,bench_nco_step_scatter_cd24x,6.81
pollux_prml_compact,bench_nco_step_scatter_dvd4x,7.8
pollux_prml_compact,bench_nco_step_scatter_full,9.86
pollux_prml_compact,bench_nco_swing_ppm,2628
pollux_prml_compact,bench_overflow_us_after_adc_reset,2.8
pollux_prml_compact,bench_overflow_us_first,106.4
pollux_prml_compact,bench_rate_step_error_ppm,693
pollux_prml_compact,bench_rate_step_failures,0
pollux_prml_compact,bench_rate_step_handover_frames,2.1
pollux_prml_compact,bench_rate_step_unlock_frames_down,5.8
pollux_prml_compact,bench_rate_step_unlock_frames_up,12.2
pollux_prml_compact,bench_rate_steps,48
pollux_prml_compact,bench_recovery_us_adc,48.9
pollux_prml_compact,bench_recovery_us_adc_clock_pause,53.89
pollux_prml_compact,bench_recovery_us_adc_clock_stopped_in_reset,17.78
pollux_prml_compact,bench_recovery_us_core,12.59
pollux_prml_compact,bench_recovery_us_overrun,8.47
pollux_prml_compact,bench_ref_change_level_worst_units_cd,52
pollux_prml_compact,bench_ref_change_level_worst_units_dvd,54
pollux_prml_compact,bench_ref_changes_cd,12
pollux_prml_compact,bench_ref_changes_dvd,12
pollux_prml_compact,bench_ref_changes_failed_cd,0
pollux_prml_compact,bench_ref_changes_failed_dvd,0
pollux_prml_compact,bench_ring_bytes_checked,5089
pollux_prml_compact,bench_short_words_checked,67
pollux_prml_compact,bench_tap_movement,3.6013
pollux_prml_compact,bench_taps,9
pollux_prml_compact,bench_words_checked,1040
pollux_prml_compact,cell_area_um2,459038
pollux_prml_compact,core_area_um2,2.72474e+06
pollux_prml_compact,die_area_um2,2.79992e+06
pollux_prml_compact,excepted_endpoints,4134
pollux_prml_compact,exceptions,14
pollux_prml_compact,hold_slack_ns,0.010771
pollux_prml_compact,max_delays_ns,12.5
pollux_prml_compact,period_ns,12.5
pollux_prml_compact,power_mw,104.274
pollux_prml_compact,setup_slack_ns,0.162643
pollux_prml_compact,synth_cells,73649
pollux_prml_compact,timed_endpoints,17090
pollux_prml_compact,wire_length_um,2.26485e+06
pollux_prml_loop_freq,bench_acquisition_us,57.91
pollux_prml_loop_freq,bench_bits_checked,16640
pollux_prml_loop_freq,bench_blank_lead_bits,0
pollux_prml_loop_freq,bench_blank_recovery_bits,0
pollux_prml_loop_freq,bench_channel_mbps,159.824
pollux_prml_loop_freq,bench_cycles,20404
pollux_prml_loop_freq,bench_defect_bits_wrong,210
pollux_prml_loop_freq,bench_fill_bits_checked,268
pollux_prml_loop_freq,bench_flywheel_restarts,7
pollux_prml_loop_freq,bench_format_relock_us_cd,40
pollux_prml_loop_freq,bench_format_relock_us_dvd,71.4
pollux_prml_loop_freq,bench_format_unlock_us_cd,15.2
pollux_prml_loop_freq,bench_format_unlock_us_dvd,6.4
pollux_prml_loop_freq,bench_frames_checked,12
pollux_prml_loop_freq,bench_kp_scatter_ratio,2.03
pollux_prml_loop_freq,bench_level_distance_early,85.3
pollux_prml_loop_freq,bench_level_distance_late,58.7
pollux_prml_loop_freq,bench_level_error_worst,2.9
pollux_prml_loop_freq,bench_levels_adapted,12
pollux_prml_loop_freq,bench_loop_freq_below_us_ramps,514
pollux_prml_loop_freq,bench_loop_freq_clamp_us_high,454
pollux_prml_loop_freq,bench_loop_freq_clamp_us_low,5706.8
pollux_prml_loop_freq,bench_loop_freq_clamped_reads_high,16
pollux_prml_loop_freq,bench_loop_freq_clamped_reads_low,16
pollux_prml_loop_freq,bench_loop_freq_error_ppm_cd24x,52
pollux_prml_loop_freq,bench_loop_freq_error_ppm_dvd4x,57
pollux_prml_loop_freq,bench_loop_freq_error_ppm_full,47
pollux_prml_loop_freq,bench_loop_freq_minus_nco_mean_cd24x,1.3
pollux_prml_loop_freq,bench_loop_freq_minus_nco_mean_dvd4x,0.7
pollux_prml_loop_freq,bench_loop_freq_minus_nco_mean_full,1
pollux_prml_loop_freq,bench_loop_freq_scatter_cd24x,0.47
pollux_prml_loop_freq,bench_loop_freq_scatter_dvd4x,0.33
pollux_prml_loop_freq,bench_loop_freq_scatter_full,0.17
pollux_prml_loop_freq,bench_loop_kick_ppm_cd24x,-2780
pollux_prml_loop_freq,bench_loop_kick_ppm_dvd4x,-2086
pollux_prml_loop_freq,bench_loop_kick_ppm_full,-4433
pollux_prml_loop_freq,bench_loop_recovery_ns_cd24x,1500
pollux_prml_loop_freq,bench_loop_recovery_ns_dvd4x,1500
pollux_prml_loop_freq,bench_loop_recovery_ns_full,1000
pollux_prml_loop_freq,bench_nco_centre_ppm,200
pollux_prml_loop_freq,bench_nco_step_defect_read_ppm,2307
pollux_prml_loop_freq,bench_nco_step_error_ppm,47
pollux_prml_loop_freq,bench_nco_step_move_ppm,545
pollux_prml_loop_freq,bench_nco_step_quiet_read_ppm,1934
pollux_prml_loop_freq,bench_nco_step_scatter_cd24x,6.81
pollux_prml_loop_freq,bench_nco_step_scatter_dvd4x,7.8
pollux_prml_loop_freq,bench_nco_step_scatter_full,9.86
pollux_prml_loop_freq,bench_nco_swing_ppm,2628
pollux_prml_loop_freq,bench_overflow_us_after_adc_reset,2.8
pollux_prml_loop_freq,bench_overflow_us_first,106.4
pollux_prml_loop_freq,bench_recovery_us_adc,48.9
pollux_prml_loop_freq,bench_recovery_us_adc_clock_pause,53.89
pollux_prml_loop_freq,bench_recovery_us_adc_clock_stopped_in_reset,74.68
pollux_prml_loop_freq,bench_recovery_us_core,12.59
pollux_prml_loop_freq,bench_recovery_us_overrun,8.47
pollux_prml_loop_freq,bench_ring_bytes_checked,5089
pollux_prml_loop_freq,bench_short_words_checked,67
pollux_prml_loop_freq,bench_tap_movement,3.6013
pollux_prml_loop_freq,bench_taps,9
pollux_prml_loop_freq,bench_words_checked,1040
pollux_prml_loop_freq,cell_area_um2,456742
pollux_prml_loop_freq,core_area_um2,3.42514e+06
pollux_prml_loop_freq,die_area_um2,3.50934e+06
pollux_prml_loop_freq,excepted_endpoints,3972
pollux_prml_loop_freq,exceptions,14
pollux_prml_loop_freq,hold_slack_ns,0.045975
pollux_prml_loop_freq,max_delays_ns,12.5
pollux_prml_loop_freq,period_ns,12.5
pollux_prml_loop_freq,power_mw,102.749
pollux_prml_loop_freq,setup_slack_ns,0.702482
pollux_prml_loop_freq,synth_cells,73317
pollux_prml_loop_freq,timed_endpoints,17015
pollux_prml_loop_freq,wire_length_um,2.21644e+06
