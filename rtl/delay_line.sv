// Equalizer pairs held in a 256 x 32 SRAM until the final decisions for them return.
module delay_line #(
  parameter int DELAY = 197            // final decision latency in pairs
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       step,
  input  logic [9:0] sample0,          // older sample
  input  logic [9:0] sample1,
  input  logic       dec_valid,
  output logic [9:0] delayed0,
  output logic [9:0] delayed1,
  output logic       tag_error         // one cycle per mismatch
);

  logic        clk_write;
  logic        clk_word;
  logic        clk_count;
  logic [7:0]  write_address;          // pair count, also the sequence tag
  logic [7:0]  read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;              // [31:28] spare, written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_pending;
  logic [7:0]  tag;
  logic [7:0]  decision_count;
  logic        checks_off;

  initial begin
    assert (DELAY > 1 && DELAY <= 255);
  end

  if (DELAY < 2 || DELAY > 255) begin : g_delay_check
    delay_outside_2_to_255 u_check ();
  end

  // WRITE ADDRESS
  // The gate is open during reset, so that a reset held from power-up still clears the group.
  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n)
      write_address <= '0;
    else
      write_address <= write_address + 8'd1;
  end

  // MACRO
  // Word layout: [9:0] older sample, [19:10] newer sample, [27:20] tag, [31:28] zero.
  // The pair read at a step is the one needed at the next step, one pair ahead of the
  // decisions, so its word can be registered before the decisions arrive.
  assign read_address = write_address - 8'(DELAY - 1);

  sram_256x32 u_sram (
    .clk           (clk),
    .write_enable  (step),
    .write_address (write_address),
    .write_data    ({4'b0000, write_address, sample1, sample0}),
    .read_enable   (step),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // READ REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= step;
  end

  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (clk_word)
  );

  always_ff @(posedge clk_word) begin
    tag <= read_data[27:20];
    delayed1 <= read_data[19:10];
    delayed0 <= read_data[9:0];
  end

  // TAG CHECK
  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (dec_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n)
      decision_count <= '0;
    else
      decision_count <= decision_count + 8'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tag_error <= 1'b0;
    else
      tag_error <= dec_valid && (tag != decision_count);
  end

  assign checks_off = ~rst_n;

  always_ff @(posedge clk) begin
    if (!checks_off && dec_valid)
      assert (tag == decision_count);
  end

endmodule
