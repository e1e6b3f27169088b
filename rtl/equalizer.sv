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
  logic signed [23:0] sum0;
  logic signed [23:0] sum1;
  logic signed [15:0] rounded0;
  logic signed [15:0] rounded1;

  always_comb begin
    sum0 = 24'sd128;
    sum1 = 24'sd128;
    for (int tap = 0; tap < TAPS; tap++) begin
      sum0 = sum0 + 24'(product0[tap]);
      sum1 = sum1 + 24'(product1[tap]);
    end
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
