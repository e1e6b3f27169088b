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
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_frame = 1'b0;

  pollux_prml dut (
    .clk_adc(clk_adc), .adc_even(8'd0), .adc_odd(8'd0), .rst_adc_n(rst_adc_n),
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_ring(clk_ring), .rst_ring_n(rst_ring_n), .ring_in_data(ring_in_data), .ring_in_frame(ring_in_frame),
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

  // RING READS
  // After each reset every mapped register is read over the ring, so that an
  // unknown register value shows at ring_out_data. A frame is six bytes (node
  // 0x50, command 0x00, address, two data bytes, status) and two idle cycles;
  // each byte comes back 9 clk_ring cycles after it was driven, with the data
  // and status bytes of a read replaced by the node. A read counts as
  // answered only if its status byte is 0x81, so that a refused read can
  // never pass as a known value.
  int ring_cycle = 0;
  int sent_address [64];
  int sent_role [64];
  int reads_sent = 0;
  int reads_answered = 0;
  logic [7:0] read_queue [$];
  bit frame_queue [$];
  int address_queue [$];
  int role_queue [$];

  initial for (int i = 0; i < 64; i++) begin
    sent_address[i] = -1;
    sent_role[i] = 0;
  end

  always @(posedge clk_ring) begin
    int slot;
    ring_cycle = ring_cycle + 1;
    slot = ring_cycle % 64;
    #10;
    if (read_queue.size() > 0) begin
      ring_in_data = read_queue.pop_front();
      ring_in_frame = frame_queue.pop_front();
      sent_address[slot] = address_queue.pop_front();
      sent_role[slot] = role_queue.pop_front();
    end else begin
      ring_in_data = 8'h00;
      ring_in_frame = 1'b0;
      sent_address[slot] = -1;
      sent_role[slot] = 0;
    end
  end

  task automatic read_all();
    int addresses [$];
    for (int a = 8'h00; a <= 8'h07; a++) addresses.push_back(a);
    for (int a = 8'h10; a <= 8'h1E; a++) addresses.push_back(a);
    for (int a = 8'h20; a <= 8'h2B; a++) addresses.push_back(a);
    foreach (addresses[i]) begin
      logic [7:0] frame [6];
      frame = '{8'h50, 8'h00, 8'(addresses[i]), 8'h00, 8'h00, 8'h00};
      for (int b = 0; b < 8; b++) begin
        read_queue.push_back(b < 6 ? frame[b] : 8'h00);
        frame_queue.push_back(b < 6);
        address_queue.push_back(b < 6 ? addresses[i] : -1);
        role_queue.push_back(b < 6 ? b : 0);
      end
      reads_sent = reads_sent + 1;
    end
    while (read_queue.size() > 0) @(posedge clk_ring);
    repeat (12) @(posedge clk_ring);
  endtask

  always @(negedge clk_ring) begin
    int source;
    source = (ring_cycle + 64 - 9) % 64;
    if (checking) begin
      ring_checks = ring_checks + 1;
      if ((^{ring_out_data, ring_out_frame}) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 5) begin
          if (sent_address[source] >= 0)
            $display("UNKNOWN at %t: ring_out_data %b ring_out_frame %b, byte %0d of the read of register 0x%h",
                     $realtime, ring_out_data, ring_out_frame, sent_role[source], sent_address[source][7:0]);
          else
            $display("UNKNOWN at %t: ring_out_data %b ring_out_frame %b", $realtime, ring_out_data, ring_out_frame);
        end
      end
    end
    if (ring_cycle > 9 && sent_address[source] >= 0 && sent_role[source] == 5) begin
      if (ring_out_data === 8'h81)
        reads_answered = reads_answered + 1;
      else
        $display("FOUR_STATE read of register 0x%h answered with status %b", sent_address[source][7:0], ring_out_data);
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
    repeat (40) @(posedge clk_core);
    read_all();
    repeat (100) @(posedge clk_core);

    #3;
    rst_core_n = (skip == "core");
    repeat (40) @(posedge clk_core);
    #3;
    rst_core_n = 1;
    repeat (40) @(posedge clk_core);
    read_all();
    repeat (100) @(posedge clk_core);

    #3;
    rst_adc_n = (skip == "adc");
    repeat (40) @(posedge clk_adc);
    #3;
    rst_adc_n = 1;
    repeat (40) @(posedge clk_core);
    read_all();
    repeat (100) @(posedge clk_core);

    #3;
    rst_ring_n = (skip == "ring");
    repeat (10) @(posedge clk_ring);
    #3;
    rst_ring_n = 1;
    repeat (40) @(posedge clk_core);
    read_all();
    repeat (100) @(posedge clk_core);

    $display("FOUR_STATE checked %0d core and %0d ring cycles, %0d with an unknown output",
             core_checks, ring_checks, unknowns);
    $display("FOUR_STATE ring reads %0d sent, %0d answered 0x81", reads_sent, reads_answered);
    $display("FOUR_STATE demod_data unknown while demod_valid is low in %0d cycles, valid words %0d",
             idle_data_unknowns, valid_words);
    $finish;
  end

endmodule
