// Survivor decision history in four SRAM macros, one copy per traceback pointer.
module survivor_mem (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       step,
  input  logic [9:0] decision,
  input  logic       decision_valid,
  output logic [7:0] write_column,     // column written at this step, 0 to 191
  input  logic [7:0] read_column_a,
  input  logic [7:0] read_column_b,
  output logic [9:0] read_data_a,
  output logic [9:0] read_data_b
);

  localparam int COLUMNS = 192;        // four blocks of 48 columns

  logic       write;
  logic       clk_column;
  logic       checks_off;

  // Each macro word holds five decision bits, [7:5] are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] data_a0;
  logic [7:0] data_a1;
  logic [7:0] data_b0;
  logic [7:0] data_b1;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write = step & decision_valid;

  // WRITE COLUMN
  // The gate is open during reset, so that a reset held from power-up still clears the group.
  clock_gate u_gate_column (
    .clk         (clk),
    .enable      (write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_column)
  );

  always_ff @(posedge clk_column or negedge rst_n) begin
    if (!rst_n)
      write_column <= '0;
    else if (write_column == 8'(COLUMNS - 1))
      write_column <= '0;
    else
      write_column <= write_column + 8'd1;
  end

  // POINTER A COPY
  sram_1024x8 u_surv_a0 (
    .clk           (clk),
    .write_enable  (write),
    .write_address ({2'b00, write_column}),
    .write_data    ({3'b000, decision[4:0]}),
    .read_enable   (1'b1),
    .read_address  ({2'b00, read_column_a}),
    .read_data     (data_a0)
  );

  sram_1024x8 u_surv_a1 (
    .clk           (clk),
    .write_enable  (write),
    .write_address ({2'b00, write_column}),
    .write_data    ({3'b000, decision[9:5]}),
    .read_enable   (1'b1),
    .read_address  ({2'b00, read_column_a}),
    .read_data     (data_a1)
  );

  // POINTER B COPY
  sram_1024x8 u_surv_b0 (
    .clk           (clk),
    .write_enable  (write),
    .write_address ({2'b00, write_column}),
    .write_data    ({3'b000, decision[4:0]}),
    .read_enable   (1'b1),
    .read_address  ({2'b00, read_column_b}),
    .read_data     (data_b0)
  );

  sram_1024x8 u_surv_b1 (
    .clk           (clk),
    .write_enable  (write),
    .write_address ({2'b00, write_column}),
    .write_data    ({3'b000, decision[9:5]}),
    .read_enable   (1'b1),
    .read_address  ({2'b00, read_column_b}),
    .read_data     (data_b1)
  );

  assign read_data_a = {data_a1[4:0], data_a0[4:0]};
  assign read_data_b = {data_b1[4:0], data_b0[4:0]};

  // The macros give no defined result when both ports meet on one address in a cycle.
  assign checks_off = ~rst_n;

  always_ff @(posedge clk) begin
    if (!checks_off && write) begin
      assert (read_column_a != write_column);
      assert (read_column_b != write_column);
    end
  end

endmodule
