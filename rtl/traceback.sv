// Two-pointer traceback of the survivor memory with a reordering stack for the final bits.
module traceback (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       step,
  input  logic [7:0] write_column,
  output logic [7:0] read_column_a,
  output logic [7:0] read_column_b,
  input  logic [9:0] read_data_a,      // late in the cycle, straight from the macros
  input  logic [9:0] read_data_b,
  output logic       dec_valid,
  output logic [1:0] dec_bits          // [0] older
);

  localparam int TRACE_LENGTH = 48;                       // L columns to merge, L to decode
  localparam int COLUMNS = 4 * TRACE_LENGTH;
  localparam int PERIOD = 2 * TRACE_LENGTH;

  // Branch metrics 3, ACS register 1, survivor write 1, then 4L through both trace phases
  // and the stack, the output register included.
  localparam int DECISION_LATENCY = 4 * TRACE_LENGTH + 5;

  // The delay lines hold 256 pairs, so a longer latency must stop elaboration.
  initial begin
    assert (DECISION_LATENCY <= 255);
  end

  if (DECISION_LATENCY > 255) begin : g_latency_check
    decision_latency_above_255 u_check ();
  end

  logic       clk_control;
  logic       clk_pointer_a;
  logic       clk_pointer_b;
  logic       clk_stack;
  logic [6:0] phase;
  logic [7:0] filled;                   // steps since reset, held at the latency
  logic       restart_a;
  logic       restart_b;
  logic       decode_b;
  logic [7:0] newest_column;
  logic [7:0] column_a;
  logic [7:0] column_b;
  logic [7:0] next_column_a;
  logic [7:0] next_column_b;
  logic [2:0] state_a;
  logic [2:0] state_b;
  logic [1:0] push_bits;
  logic [1:0] stack [TRACE_LENGTH];
  logic [1:0] pop_bits;

  // Two-step predecessor selected by the decision bits of a state
  function automatic logic [2:0] predecessor(input logic [2:0] state, input logic [9:0] decisions);
    case (state)
      3'd0:    predecessor = decisions[1] ? 3'd7 : (decisions[0] ? 3'd6 : 3'd0);
      3'd1:    predecessor = decisions[3] ? 3'd7 : (decisions[2] ? 3'd6 : 3'd0);
      3'd2:    predecessor = decisions[4] ? 3'd7 : 3'd0;
      3'd3:    predecessor = 3'd1;
      3'd4:    predecessor = decisions[6] ? 3'd4 : (decisions[5] ? 3'd3 : 3'd2);
      3'd5:    predecessor = decisions[8] ? 3'd4 : (decisions[7] ? 3'd3 : 3'd2);
      3'd6:    predecessor = decisions[9] ? 3'd4 : 3'd3;
      default: predecessor = 3'd5;
    endcase
  endfunction

  // Two newest bits of a state, [0] older
  function automatic logic [1:0] state_bits(input logic [2:0] state);
    case (state)
      3'd1:    state_bits = 2'b10;
      3'd2:    state_bits = 2'b11;
      3'd3:    state_bits = 2'b11;
      3'd4:    state_bits = 2'b11;
      3'd5:    state_bits = 2'b01;
      default: state_bits = 2'b00;
    endcase
  endfunction

  // PHASE AND FILL
  // The gate is open during reset, so that a reset held from power-up still clears the group.
  clock_gate u_gate_control (
    .clk         (clk),
    .enable      (step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      filled <= '0;
    end else begin
      phase <= (phase == 7'(PERIOD - 1)) ? 7'd0 : phase + 7'd1;
      filled <= (filled == 8'(DECISION_LATENCY)) ? filled : filled + 8'd1;
    end
  end

  assign restart_a = (phase == 7'd0);
  assign restart_b = (phase == 7'(TRACE_LENGTH));
  assign decode_b = (phase != 7'd0) && (phase <= 7'(TRACE_LENGTH));

  // READ ADDRESSES
  // The macros take the address that the column registers will hold, so the read data in
  // every cycle belongs to the column now held.
  assign newest_column = (write_column == 8'd0) ? 8'(COLUMNS - 1) : write_column - 8'd1;

  always_comb begin
    if (restart_a)
      next_column_a = newest_column;
    else if (column_a == 8'd0)
      next_column_a = 8'(COLUMNS - 1);
    else
      next_column_a = column_a - 8'd1;
  end

  always_comb begin
    if (restart_b)
      next_column_b = newest_column;
    else if (column_b == 8'd0)
      next_column_b = 8'(COLUMNS - 1);
    else
      next_column_b = column_b - 8'd1;
  end

  assign read_column_a = step ? next_column_a : column_a;
  assign read_column_b = step ? next_column_b : column_b;

  // POINTERS
  // The state update takes the read data straight into the predecessor mux, so nothing else
  // may sit on this path.
  clock_gate u_gate_pointer_a (
    .clk         (clk),
    .enable      (step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pointer_a)
  );

  clock_gate u_gate_pointer_b (
    .clk         (clk),
    .enable      (step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pointer_b)
  );

  always_ff @(posedge clk_pointer_a or negedge rst_n) begin
    if (!rst_n) begin
      column_a <= '0;
      state_a <= '0;
    end else begin
      column_a <= next_column_a;
      state_a <= restart_a ? 3'd0 : predecessor(state_a, read_data_a);
    end
  end

  always_ff @(posedge clk_pointer_b or negedge rst_n) begin
    if (!rst_n) begin
      column_b <= '0;
      state_b <= '0;
    end else begin
      column_b <= next_column_b;
      state_b <= restart_b ? 3'd0 : predecessor(state_b, read_data_b);
    end
  end

  // STACK
  // Each block is pushed newest first and popped oldest first while the next block is pushed
  // in its place, so the shift direction alternates with the decoding pointer.
  clock_gate u_gate_stack (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (clk_stack)
  );

  assign push_bits = decode_b ? state_bits(state_b) : state_bits(state_a);
  assign pop_bits = decode_b ? stack[0] : stack[TRACE_LENGTH-1];

  always_ff @(posedge clk_stack) begin
    if (decode_b) begin
      stack[TRACE_LENGTH-1] <= push_bits;
      for (int i = 0; i < TRACE_LENGTH - 1; i++)
        stack[i] <= stack[i+1];
    end else begin
      stack[0] <= push_bits;
      for (int i = 1; i < TRACE_LENGTH; i++)
        stack[i] <= stack[i-1];
    end
  end

  // OUTPUT
  always_ff @(posedge clk_stack) begin
    dec_bits <= pop_bits;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dec_valid <= 1'b0;
    else
      dec_valid <= step && (filled == 8'(DECISION_LATENCY));
  end

endmodule
