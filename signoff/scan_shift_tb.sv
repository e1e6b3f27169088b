`timescale 1ns/1ps
module scan_shift_tb;

  logic clk_core = 0;
  logic clk_adc = 0;
  logic clk_ring = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  pollux_prml dut (
    .clk_adc(clk_adc), .clk_core(clk_core), .clk_ring(clk_ring),
    .rst_adc_n(1'b1), .rst_core_n(1'b1), .rst_ring_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1),
    .adc_even(8'd0), .adc_odd(8'd0), .ring_in_data(8'd0), .ring_in_frame(1'b0),
    .demod_data(), .demod_valid(), .demod_sync(), .ring_out_data(), .ring_out_frame(),
    .scan_in(scan_in), .scan_out(scan_out));

  // CHAIN SETTINGS
  // +length<i>=N from the netlist trace, +invert=MASK for chains with an odd
  // number of inverters between their ends
  int length [8];
  int invert = 0;
  int half_period = 20;
  int errors [8];
  int checked [8];
  int first_error [8];
  int cycle [8];
  int last_cycle = 0;

  // Walking one, then alternating bits, each length + 16 bits long
  function automatic logic stimulus(int chain, int bit_index);
    int span;
    span = length[chain] + 16;
    if (bit_index < span)
      return bit_index == 0;
    if (bit_index < 2 * span)
      return (bit_index - span) % 2 == 0;
    return 1'b0;
  endfunction

  initial begin
    for (int i = 0; i < 8; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]))
        $fatal(1, "no +length%0d", i);
      errors[i] = 0;
      checked[i] = 0;
      first_error[i] = -1;
      cycle[i] = 1;
      if (length[i] + 2 * (length[i] + 16) + 4 > last_cycle)
        last_cycle = length[i] + 2 * (length[i] + 16) + 4;
    end
    void'($value$plusargs("invert=%d", invert));
    void'($value$plusargs("half_period=%d", half_period));
    for (int i = 0; i < 8; i++)
      scan_in[i] = stimulus(i, 0);
  end

  // CLOCKS
  // All three at the shift period, in different phases
  initial begin
    #1;
    forever #(half_period) clk_core = ~clk_core;
  end
  initial begin
    #(1 + half_period / 3);
    forever #(half_period) clk_adc = ~clk_adc;
  end
  initial begin
    #(1 + 2 * half_period / 3);
    forever #(half_period) clk_ring = ~clk_ring;
  end

  // SHIFT AND COMPARE
  // After rising edge m the chain's last flop holds the bit sent at m - length
  for (genvar i = 0; i < 8; i++) begin : chain
    wire clock = (i < 6) ? clk_core : ((i == 6) ? clk_adc : clk_ring);
    always @(negedge clock) begin
      int sent;
      sent = cycle[i] - length[i];
      if (sent >= 0 && sent < 2 * (length[i] + 16)) begin
        checked[i] = checked[i] + 1;
        if (scan_out[i] !== (stimulus(i, sent) ^ invert[i])) begin
          errors[i] = errors[i] + 1;
          if (first_error[i] < 0)
            first_error[i] = sent;
        end
      end
      scan_in[i] <= stimulus(i, cycle[i]);
      cycle[i] = cycle[i] + 1;
    end
  end

  // REPORT
  initial begin
    #1;
    wait (last_cycle > 0);
    repeat (last_cycle) @(negedge clk_ring);
    for (int i = 0; i < 8; i++)
      $display("CHAIN %0d checked %0d errors %0d first_error %0d", i, checked[i], errors[i], first_error[i]);
    $finish;
  end

endmodule
