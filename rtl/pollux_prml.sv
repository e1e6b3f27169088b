// Adaptive PRML read detector: ADC lanes in, channel-bit words out.
module pollux_prml #(
  parameter int TAPS = 9
) (
  input  logic        clk_adc,
  input  logic [7:0]  adc_even,
  input  logic [7:0]  adc_odd,
  input  logic        rst_adc_n,

  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic [15:0] demod_data,
  output logic        demod_valid,
  output logic        demod_sync,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int MAIN_TAP = 2;

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // RESETS
  // The FIFO's write side also clears on a core reset, so that it holds with clk_adc stopped
  logic adc_reset_in_n;
  logic adc_rst_n;
  logic core_rst_n;
  logic ring_rst_n;

  assign adc_reset_in_n = rst_adc_n & rst_core_n;

  reset_sync u_reset_adc (
    .clk       (clk_adc),
    .rst_in_n  (adc_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_n)
  );

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // CONFIGURATION
  logic        run;
  logic        format;
  logic        lms_enable;
  logic        ref_enable;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [3:0]  lms_shift;
  logic [3:0]  ref_shift;
  logic        tap_write_enable;
  logic [3:0]  tap_write_index;
  logic [15:0] tap_write_data;
  logic        level_write_enable;
  logic [3:0]  level_write_index;
  logic [15:0] level_write_data;

  // CAPTURE AND FIFO
  logic [15:0] capture_pair;
  logic        fifo_pop;
  logic        fifo_valid;
  logic [15:0] fifo_data;
  logic        fifo_restart;
  logic        fifo_overflow;

  adc_capture u_adc_capture (
    .clk_adc      (clk_adc),
    .adc_even     (adc_even),
    .adc_odd      (adc_odd),
    .capture_pair (capture_pair)
  );

  sample_fifo u_sample_fifo (
    .wr_clk        (clk_adc),
    .wr_rst_n      (adc_rst_n),
    .wr_data       (capture_pair),
    .rd_clk        (clk_core),
    .rd_rst_n      (core_rst_n),
    .test_mode     (test_mode),
    .rd_pop        (fifo_pop),
    .rd_valid      (fifo_valid),
    .rd_data       (fifo_data),
    .restart       (fifo_restart),
    .overflow_sync (fifo_overflow)
  );

  // TIMING LOOP
  logic [15:0] freq_step;
  logic        freq_load;
  logic        locked;
  logic [15:0] nco_step;
  logic [15:0] loop_freq;
  logic        itp_valid;
  logic [9:0]  itp_sample0;
  logic [9:0]  itp_sample1;
  logic [16*TAPS-1:0] tap_coeff;
  logic        eq_valid;
  logic [9:0]  eq_y0;
  logic [9:0]  eq_y1;
  logic [9:0]  eq_x0;
  logic [9:0]  eq_x1;
  logic        ts_valid;
  logic        ts_bit0;
  logic        ts_bit1;
  logic [9:0]  ts_y0;
  logic [9:0]  ts_y1;
  logic        pd_valid;
  logic [11:0] phase_error;

  freq_detect u_freq_detect (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .run        (run),
    .format     (format),
    .restart    (fifo_restart),
    .pair_valid (fifo_valid & fifo_pop),
    .pair_data  (fifo_data),
    .nco_step   (nco_step),
    .freq_step  (freq_step),
    .freq_load  (freq_load),
    .locked     (locked)
  );

  interpolator u_interpolator (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .run         (run),
    .restart     (fifo_restart),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .rd_pop      (fifo_pop),
    .nco_step    (nco_step),
    .itp_valid   (itp_valid),
    .itp_sample0 (itp_sample0),
    .itp_sample1 (itp_sample1)
  );

  equalizer #(
    .TAPS     (TAPS),
    .MAIN_TAP (MAIN_TAP)
  ) u_equalizer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .itp_valid   (itp_valid),
    .itp_sample0 (itp_sample0),
    .itp_sample1 (itp_sample1),
    .tap_coeff   (tap_coeff),
    .eq_valid    (eq_valid),
    .eq_y0       (eq_y0),
    .eq_y1       (eq_y1),
    .eq_x0       (eq_x0),
    .eq_x1       (eq_x1)
  );

  tentative_slicer u_tentative_slicer (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .eq_valid (eq_valid),
    .eq_y0    (eq_y0),
    .eq_y1    (eq_y1),
    .ts_valid (ts_valid),
    .ts_bit0  (ts_bit0),
    .ts_bit1  (ts_bit1),
    .ts_y0    (ts_y0),
    .ts_y1    (ts_y1)
  );

  phase_detect u_phase_detect (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .ts_valid    (ts_valid),
    .ts_bit0     (ts_bit0),
    .ts_bit1     (ts_bit1),
    .ts_y0       (ts_y0),
    .ts_y1       (ts_y1),
    .pd_valid    (pd_valid),
    .phase_error (phase_error)
  );

  loop_filter u_loop_filter (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pd_valid    (pd_valid),
    .phase_error (phase_error),
    .freq_step   (freq_step),
    .freq_load   (freq_load),
    .locked      (locked),
    .kp_shift    (kp_shift),
    .ki_shift    (ki_shift),
    .nco_step    (nco_step),
    .loop_freq   (loop_freq)
  );

  // DETECTOR
  logic [191:0] levels;
  logic [143:0] branch_sums;
  logic         branch_valid;
  logic [9:0]   decision;
  logic         decision_valid;
  logic [7:0]   write_column;
  logic [7:0]   read_column_a;
  logic [7:0]   read_column_b;
  logic [9:0]   read_data_a;
  logic [9:0]   read_data_b;
  logic         dec_valid;
  logic [1:0]   dec_bits;

  branch_metric u_branch_metric (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .step         (eq_valid),
    .sample0      (eq_y0),
    .sample1      (eq_y1),
    .levels       (levels),
    .branch_sums  (branch_sums),
    .branch_valid (branch_valid)
  );

  acs u_acs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .step           (eq_valid),
    .branch_sums    (branch_sums),
    .branch_valid   (branch_valid),
    .decision       (decision),
    .decision_valid (decision_valid)
  );

  survivor_mem u_survivor_mem (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .step           (eq_valid),
    .decision       (decision),
    .decision_valid (decision_valid),
    .write_column   (write_column),
    .read_column_a  (read_column_a),
    .read_column_b  (read_column_b),
    .read_data_a    (read_data_a),
    .read_data_b    (read_data_b)
  );

  traceback u_traceback (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .step          (eq_valid),
    .write_column  (write_column),
    .read_column_a (read_column_a),
    .read_column_b (read_column_b),
    .read_data_a   (read_data_a),
    .read_data_b   (read_data_b),
    .dec_valid     (dec_valid),
    .dec_bits      (dec_bits)
  );

  // ADAPTATION
  logic [9:0] dly_x0;
  logic [9:0] dly_x1;
  logic [9:0] dly_y0;
  logic [9:0] dly_y1;
  logic       tag_error_in;
  logic       tag_error_out;

  delay_line u_dly_in (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .step      (eq_valid),
    .sample0   (eq_x0),
    .sample1   (eq_x1),
    .dec_valid (dec_valid),
    .delayed0  (dly_x0),
    .delayed1  (dly_x1),
    .tag_error (tag_error_in)
  );

  delay_line u_dly_out (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .step      (eq_valid),
    .sample0   (eq_y0),
    .sample1   (eq_y1),
    .dec_valid (dec_valid),
    .delayed0  (dly_y0),
    .delayed1  (dly_y1),
    .tag_error (tag_error_out)
  );

  // Levels adapt only once the timing loop has locked
  logic level_adapt_enable;
  assign level_adapt_enable = ref_enable & locked;

  ref_adapt u_ref_adapt (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dec_valid    (dec_valid),
    .dec_bits     (dec_bits),
    .sample0      (dly_y0),
    .sample1      (dly_y1),
    .ref_enable   (level_adapt_enable),
    .ref_shift    (ref_shift),
    .write_enable (level_write_enable),
    .write_index  (level_write_index),
    .write_data   (level_write_data),
    .levels       (levels)
  );

  lms_update #(
    .TAPS     (TAPS),
    .MAIN_TAP (MAIN_TAP)
  ) u_lms_update (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .lms_en       (lms_enable),
    .locked       (locked),
    .lms_shift    (lms_shift),
    .dly_valid    (dec_valid),
    .dly_x0       (dly_x0),
    .dly_x1       (dly_x1),
    .dly_y0       (dly_y0),
    .dly_y1       (dly_y1),
    .dec_bits     (dec_bits),
    .write_enable (tap_write_enable),
    .write_index  (tap_write_index),
    .write_data   (tap_write_data),
    .tap_coeff    (tap_coeff)
  );

  // OUTPUT
  logic [15:0] frame_count;
  logic        sync_missed;

  demod_out u_demod_out (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .dec_valid   (dec_valid),
    .dec_bits    (dec_bits),
    .format      (format),
    .demod_data  (demod_data),
    .demod_valid (demod_valid),
    .demod_sync  (demod_sync),
    .frame_count (frame_count),
    .sync_missed (sync_missed)
  );

  // REGISTER RING
  logic        request;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        request_write;
  logic        acknowledge;
  logic [15:0] response_data;
  logic        core_ready;
  logic        ring_ready;

  ring_node u_ring_node (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .request         (request),
    .request_address (request_address),
    .request_data    (request_data),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .core_ready      (core_ready),
    .ring_ready      (ring_ready)
  );

  cfg_regs #(
    .TAPS (TAPS)
  ) u_cfg_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .request            (request),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .core_ready         (core_ready),
    .ring_ready         (ring_ready),
    .run                (run),
    .format             (format),
    .lms_enable         (lms_enable),
    .ref_enable         (ref_enable),
    .kp_shift           (kp_shift),
    .ki_shift           (ki_shift),
    .lms_shift          (lms_shift),
    .ref_shift          (ref_shift),
    .locked             (locked),
    .fifo_overflow      (fifo_overflow),
    .fifo_restart       (fifo_restart),
    .tag_error          (tag_error_in | tag_error_out),
    .sync_missed        (sync_missed),
    .nco_step           (nco_step),
    .loop_freq          (loop_freq),
    .frame_count        (frame_count),
    .tap_write_enable   (tap_write_enable),
    .tap_write_index    (tap_write_index),
    .tap_write_data     (tap_write_data),
    .tap_values         (tap_coeff),
    .level_write_enable (level_write_enable),
    .level_write_index  (level_write_index),
    .level_write_data   (level_write_data),
    .level_values       (levels)
  );

endmodule
