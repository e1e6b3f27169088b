`timescale 1ns/1ps
module four_state_tb;

  logic clk_core = 0;
  logic clk_adc = 0;
  logic clk_ring = 0;
  logic rst_core_n = 1'bx;
  logic rst_adc_n = 1'bx;
  logic rst_ring_n = 1'bx;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [15:0] demod_data;
  wire demod_valid;
  wire demod_sync;
  wire [7:0] scan_out;

  pollux_prml dut (
    .clk_adc(clk_adc), .adc_even(8'd0), .adc_odd(8'd0), .rst_adc_n(rst_adc_n),
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_ring(clk_ring), .rst_ring_n(rst_ring_n), .ring_in_data(8'd0), .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame),
    .demod_data(demod_data), .demod_valid(demod_valid), .demod_sync(demod_sync),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out));

  // CLOCKS
  always #6.25 clk_core = ~clk_core;
  always #7.1425 clk_adc = ~clk_adc;
  always #25 clk_ring = ~clk_ring;

  // OUTPUT CHECKS
  // +skip_reset=NAME leaves that reset high from the start, to show a failure
  logic checking = 0;
  int core_checks = 0;
  int ring_checks = 0;
  int unknowns = 0;

  // demod_data has no reset and is read only with demod_valid, so it is judged
  // in those cycles alone; the others are counted apart
  int idle_data_unknowns = 0;
  int valid_words = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      core_checks = core_checks + 1;
      if ((^{demod_valid, demod_sync, scan_out}) === 1'bx || (demod_valid !== 1'b0 && (^demod_data) === 1'bx)) begin
        unknowns = unknowns + 1;
        if (unknowns <= 5)
          $display("UNKNOWN at %t: demod_data %b demod_valid %b demod_sync %b scan_out %b",
                   $realtime, demod_data, demod_valid, demod_sync, scan_out);
      end
      if (demod_valid === 1'b1)
        valid_words = valid_words + 1;
      else if ((^demod_data) === 1'bx)
        idle_data_unknowns = idle_data_unknowns + 1;
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      ring_checks = ring_checks + 1;
      if ((^{ring_out_data, ring_out_frame}) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 5)
          $display("UNKNOWN at %t: ring_out_data %b ring_out_frame %b", $realtime, ring_out_data, ring_out_frame);
      end
    end
  end

  // RESETS
  // All three together from power-up, then each alone in mid-run. Checks start
  // once the first reset has been held for 16 ring cycles (64 core cycles).
  string skip = "";
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("skip_reset=%s", skip));
    #3;
    rst_core_n = (skip == "core");
    rst_adc_n = (skip == "adc");
    rst_ring_n = (skip == "ring");
    repeat (16) @(posedge clk_ring);
    checking = 1;
    repeat (16) @(posedge clk_ring);
    #3;
    rst_core_n = 1;
    rst_adc_n = 1;
    rst_ring_n = 1;
    repeat (400) @(posedge clk_core);

    #3;
    rst_core_n = (skip == "core");
    repeat (40) @(posedge clk_core);
    #3;
    rst_core_n = 1;
    repeat (300) @(posedge clk_core);

    #3;
    rst_adc_n = (skip == "adc");
    repeat (40) @(posedge clk_adc);
    #3;
    rst_adc_n = 1;
    repeat (300) @(posedge clk_core);

    #3;
    rst_ring_n = (skip == "ring");
    repeat (10) @(posedge clk_ring);
    #3;
    rst_ring_n = 1;
    repeat (300) @(posedge clk_core);

    $display("FOUR_STATE checked %0d core and %0d ring cycles, %0d with an unknown output",
             core_checks, ring_checks, unknowns);
    $display("FOUR_STATE demod_data unknown while demod_valid is low in %0d cycles, valid words %0d",
             idle_data_unknowns, valid_words);
    $finish;
  end

endmodule
