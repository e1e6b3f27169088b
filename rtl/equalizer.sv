// Two-parallel FIR equalizer shaping interpolated samples to the partial-response target.
module equalizer #(
  parameter int TAPS = 11,
  parameter int MAIN_TAP = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               itp_valid,
  input  logic [9:0]         itp_sample0,
  input  logic [9:0]         itp_sample1,
  input  logic [16*TAPS-1:0] tap_coeff,   // s2.14 per tap, tap 0 multiplies the newest sample
  output logic               eq_valid,
  output logic [9:0]         eq_y0,
  output logic [9:0]         eq_y1,
  output logic [9:0]         eq_x0,
  output logic [9:0]         eq_x1
);

  initial begin
    assert (TAPS >= 9 && TAPS <= 15);
    assert (MAIN_TAP >= 1 && MAIN_TAP <= TAPS - 2);
  end

  // COEFFICIENTS
  // The s2.14 accumulators are rounded to s2.8 and registered, so the rounding adder stays
  // out of the product stage.
  logic signed [9:0] coeff [TAPS];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      logic signed [16:0] rounded;
      rounded = 17'($signed(tap_coeff[16 * tap +: 16])) + 17'sd32;
      if (rounded > 17'sd32767) begin
        coeff[tap] <= 10'sd511;
      end else begin
        coeff[tap] <= rounded[15:6];
      end
    end
  end

  // TAP LINE
  // history[0] is the newer sample of the previous pair.
  logic [9:0] history [TAPS-1];
  logic       history_clk;

  // The gate also opens during reset, so the asynchronous reset is seen at a clock edge in a
  // two-state simulation that starts with reset already low.
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (itp_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < TAPS - 1; index++) begin
        history[index] <= 10'd0;
      end
    end else begin
      history[0] <= itp_sample1;
      history[1] <= itp_sample0;
      for (int index = 2; index < TAPS - 1; index++) begin
        history[index] <= history[index - 2];
      end
    end
  end

  // STAGE 1: PRODUCTS
  logic signed [9:0]  window0 [TAPS];
  logic signed [9:0]  window1 [TAPS];
  logic signed [19:0] product0 [TAPS];
  logic signed [19:0] product1 [TAPS];
  logic               product_valid;
  logic [9:0]         product_x0;
  logic [9:0]         product_x1;

  always_comb begin
    window0[0] = itp_sample0;
    window1[0] = itp_sample1;
    window1[1] = itp_sample0;
    for (int tap = 1; tap < TAPS; tap++) begin
      window0[tap] = history[tap - 1];
    end
    for (int tap = 2; tap < TAPS; tap++) begin
      window1[tap] = history[tap - 2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= itp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product0[tap] <= window0[tap] * coeff[tap];
      product1[tap] <= window1[tap] * coeff[tap];
    end
    product_x0 <= itp_sample0;
    product_x1 <= itp_sample1;
  end

  // STAGE 2: SUM, ROUND AND SATURATE
  // The products and the rounding constant are reduced by a tree of 3:2 compressors to two
  // vectors, which a prefix adder then adds: a chain of adders does not fit one cycle.
  localparam int OPERANDS = TAPS + 1;
  localparam int SLOTS = 16;
  localparam int LEVELS = 6;

  function automatic logic [47:0] compress(input logic [24*SLOTS-1:0] operand);
    logic [23:0] current [SLOTS];
    logic [23:0] next [SLOTS];
    logic [23:0] first;
    logic [23:0] second;
    logic [23:0] third;
    logic [22:0] majority;
    int          count;
    int          groups;
    for (int slot = 0; slot < SLOTS; slot++) begin
      current[slot] = operand[24*slot +: 24];
    end
    count = OPERANDS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = count / 3;
      for (int slot = 0; slot < SLOTS; slot++) begin
        next[slot] = 24'd0;
      end
      for (int group = 0; group < SLOTS / 3; group++) begin
        if (group < groups) begin
          first = current[3*group];
          second = current[3*group+1];
          third = current[3*group+2];
          majority = (first[22:0] & second[22:0]) | (first[22:0] & third[22:0]) | (second[22:0] & third[22:0]);
          next[2*group] = first ^ second ^ third;
          next[2*group+1] = {majority, 1'b0};
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < count - 3 * groups) begin
          next[2*groups+rest] = current[3*groups+rest];
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        current[slot] = next[slot];
      end
      count = 2 * groups + (count - 3 * groups);
    end
    compress = {current[1], current[0]};
  endfunction

  function automatic logic [23:0] prefix_add(input logic [23:0] left, input logic [23:0] right);
    logic [23:0] group_generate;
    logic [23:0] group_propagate;
    group_generate = left & right;
    group_propagate = left ^ right;
    for (int distance = 1; distance < 24; distance = distance * 2) begin
      for (int bit_index = 23; bit_index >= distance; bit_index--) begin
        group_generate[bit_index] = group_generate[bit_index]
                                  | (group_propagate[bit_index] & group_generate[bit_index-distance]);
        group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index-distance];
      end
    end
    prefix_add = (left ^ right) ^ {group_generate[22:0], 1'b0};
  endfunction

  logic [24*SLOTS-1:0] operand0;
  logic [24*SLOTS-1:0] operand1;
  logic [47:0]        pair0;
  logic [47:0]        pair1;
  logic signed [15:0] rounded0;
  logic signed [15:0] rounded1;

  always_comb begin
    operand0 = '0;
    operand1 = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      operand0[24*tap +: 24] = 24'(product0[tap]);
      operand1[24*tap +: 24] = 24'(product1[tap]);
    end
    operand0[24*TAPS +: 24] = 24'd128;
    operand1[24*TAPS +: 24] = 24'd128;
  end

  assign pair0 = compress(operand0);
  assign pair1 = compress(operand1);
  always_comb begin
    // The eight bits below the rounding point are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] sum0;
    logic [23:0] sum1;
    /* verilator lint_on UNUSEDSIGNAL */
    sum0 = prefix_add(pair0[23:0], pair0[47:24]);
    sum1 = prefix_add(pair1[23:0], pair1[47:24]);
    rounded0 = sum0[23:8];
    rounded1 = sum1[23:8];
  end

  function automatic logic [9:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd511) begin
      return 10'h1FF;
    end else if (value < -16'sd511) begin
      return 10'h201;
    end else begin
      return value[9:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    eq_y0 <= saturate(rounded0);
    eq_y1 <= saturate(rounded1);
    eq_x0 <= product_x0;
    eq_x1 <= product_x1;
  end

endmodule
