// Equalizer tap adaptation from delayed samples and final decisions.
module lms_update #(
  parameter int TAPS = 11,
  parameter int MAIN_TAP = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               lms_en,
  input  logic [3:0]         lms_shift,
  input  logic               dly_valid,
  input  logic [9:0]         dly_x0,
  input  logic [9:0]         dly_x1,
  input  logic [9:0]         dly_y0,
  input  logic [9:0]         dly_y1,
  input  logic [1:0]         dec_bits,      // [0] older
  input  logic               write_enable,
  input  logic [3:0]         write_index,
  input  logic [15:0]        write_data,
  output logic [16*TAPS-1:0] tap_coeff      // s2.14, tap 0 multiplies the newest sample
);

  initial begin
    assert (TAPS >= 9 && TAPS <= 15);
    assert (MAIN_TAP >= 1 && MAIN_TAP <= TAPS - 2);
  end

  localparam int ATOMS = TAPS - 2;
  localparam int PRIME_PAIRS = (TAPS + 1) / 2;

  // TARGET LEVELS
  function automatic logic signed [11:0] target_level(input logic [4:0] pattern);
    logic signed [11:0] level;
    level = 12'sd0;
    level = level + (pattern[4] ? 12'sd48 : -12'sd48);
    level = level + (pattern[3] ? 12'sd108 : -12'sd108);
    level = level + (pattern[2] ? 12'sd144 : -12'sd144);
    level = level + (pattern[1] ? 12'sd108 : -12'sd108);
    level = level + (pattern[0] ? 12'sd48 : -12'sd48);
    return level;
  endfunction

  // INPUT REGISTERS
  logic       in_valid;
  logic [9:0] in_x0;
  logic [9:0] in_x1;
  logic [9:0] in_y0;
  logic [9:0] in_y1;
  logic [1:0] in_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dly_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_x0 <= dly_x0;
    in_x1 <= dly_x1;
    in_y0 <= dly_y0;
    in_y1 <= dly_y1;
    in_bits <= dec_bits;
  end

  // ERROR SIGNS
  // Sign-error LMS: only the sign of y minus its fixed-target level is used.
  logic [3:0]         bit_history;      // [0] newest
  logic signed [11:0] error0;
  logic signed [11:0] error1;
  logic               sign_valid;
  logic [1:0]         sign0;            // {negative, nonzero}
  logic [1:0]         sign1;
  logic [3:0]         prime_count;
  logic               primed;

  assign error0 = 12'($signed(in_y0)) - target_level({bit_history, in_bits[0]});
  assign error1 = 12'($signed(in_y1)) - target_level({bit_history[2:0], in_bits[0], in_bits[1]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_history <= 4'd0;
      prime_count <= 4'd0;
    end else if (in_valid) begin
      bit_history <= {bit_history[1:0], in_bits[0], in_bits[1]};
      if (!primed) begin
        prime_count <= prime_count + 4'd1;
      end
    end
  end

  assign primed = prime_count == 4'(PRIME_PAIRS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_valid <= 1'b0;
    end else begin
      sign_valid <= in_valid & primed;
    end
  end

  always_ff @(posedge clk) begin
    sign0 <= {error0[11], error0 != 12'sd0};
    sign1 <= {error1[11], error1 != 12'sd0};
  end

  // SECOND DIFFERENCES OF THE INPUT
  // curvature[i] holds x(n+1) - 2x(n) + x(n-1) for the input two pairs back. Correlating the
  // error with these gives the gradient along each (1, -2, 1) atom directly.
  logic [9:0]         last_x0;
  logic [9:0]         last_x1;
  logic signed [11:0] curvature [TAPS-1];
  logic signed [11:0] curvature_new0;
  logic signed [11:0] curvature_new1;
  logic               curvature_clk;

  assign curvature_new0 = 12'($signed(in_x0)) - 12'($signed(last_x1)) - 12'($signed(last_x1))
                        + 12'($signed(last_x0));
  assign curvature_new1 = 12'($signed(in_x1)) - 12'($signed(in_x0)) - 12'($signed(in_x0))
                        + 12'($signed(last_x1));

  // The gates also open during reset, so the asynchronous reset is seen at a clock edge in a
  // two-state simulation that starts with reset already low.
  clock_gate u_curvature_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (curvature_clk)
  );

  always_ff @(posedge curvature_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_x0 <= 10'd0;
      last_x1 <= 10'd0;
      for (int index = 0; index < TAPS - 1; index++) begin
        curvature[index] <= 12'sd0;
      end
    end else begin
      last_x0 <= in_x0;
      last_x1 <= in_x1;
      curvature[0] <= curvature_new1;
      curvature[1] <= curvature_new0;
      for (int index = 2; index < TAPS - 1; index++) begin
        curvature[index] <= curvature[index - 2];
      end
    end
  end

  // ATOM GRADIENTS
  // The pair in the sign stage is (x(2n), x(2n+1)); curvature[0] is centred on x(2n), so
  // atom j (centred on tap j) sees curvature[j] with y0 and curvature[j - 1] with y1.
  logic signed [12:0] gradient [ATOMS];
  logic               gradient_valid;

  function automatic logic signed [12:0] signed_term(input logic [1:0] sign,
                                                     input logic signed [11:0] value);
    if (!sign[0]) begin
      return 13'sd0;
    end else if (sign[1]) begin
      return -13'(value);
    end else begin
      return 13'(value);
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_valid <= 1'b0;
    end else begin
      gradient_valid <= sign_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int atom = 0; atom < ATOMS; atom++) begin
      gradient[atom] <= signed_term(sign0, curvature[atom + 1])
                      + signed_term(sign1, curvature[atom]);
    end
  end

  // STEP SCALING
  // Each atom keeps an 8-bit residue below the tap LSB, so steps far smaller than one LSB per
  // pair still add up; the long decision delay needs such small steps to stay stable. Rounding
  // half away from zero keeps the scaled gradient free of a constant bias.
  logic signed [12:0] rounded [ATOMS];
  logic signed [5:0]  scaled [ATOMS];
  logic [7:0]         residue [ATOMS];
  logic signed [13:0] total [ATOMS];
  logic               scaled_valid;
  logic signed [13:0] round_up;
  logic signed [13:0] round_down;
  logic               residue_clk;

  assign round_up = (lms_shift == 4'd0) ? 14'sd0 : (14'sd1 <<< (lms_shift - 4'd1));
  assign round_down = (lms_shift == 4'd0) ? 14'sd0 : (round_up - 14'sd1);

  always_comb begin
    for (int atom = 0; atom < ATOMS; atom++) begin
      logic signed [13:0] biased;
      biased = 14'(gradient[atom]) + (gradient[atom][12] ? round_down : round_up);
      rounded[atom] = 13'(biased >>> lms_shift);
      total[atom] = $signed({6'b000000, residue[atom]}) + 14'(rounded[atom]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= gradient_valid & lms_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int atom = 0; atom < ATOMS; atom++) begin
      scaled[atom] <= total[atom][13:8];
    end
  end

  clock_gate u_residue_gate (
    .clk         (clk),
    .enable      ((gradient_valid & lms_en) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int atom = 0; atom < ATOMS; atom++) begin
        residue[atom] <= 8'd0;
      end
    end else begin
      for (int atom = 0; atom < ATOMS; atom++) begin
        residue[atom] <= total[atom][7:0];
      end
    end
  end

  // TAP STEPS
  // Each tap moves by -(a[k-1] - 2a[k] + a[k+1]), a sum of whole atoms, so the sum of the taps
  // and their first moment never change.
  logic signed [15:0] delta [TAPS];
  logic               delta_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      logic signed [15:0] left;
      logic signed [15:0] centre;
      logic signed [15:0] right;
      left = 16'sd0;
      centre = 16'sd0;
      right = 16'sd0;
      if (tap >= 2) begin
        left = 16'(scaled[tap - 2]);
      end
      if (tap >= 1 && tap <= ATOMS) begin
        centre = 16'(scaled[tap - 1]);
      end
      if (tap <= ATOMS - 1) begin
        right = 16'(scaled[tap]);
      end
      delta[tap] <= centre + centre - left - right;
    end
  end

  // TAP ACCUMULATORS
  logic signed [15:0] taps [TAPS];
  logic signed [16:0] updated [TAPS];
  logic [TAPS-1:0]    overflow;
  logic               update;
  logic [TAPS-1:0]    write_hit;
  logic [TAPS-1:0]    tap_clk;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      updated[tap] = 17'(taps[tap]) + 17'(delta[tap]);
      overflow[tap] = updated[tap][16] != updated[tap][15];
      write_hit[tap] = write_enable & (write_index == 4'(tap));
    end
  end

  // An update that would overflow any tap is dropped whole, so the two sums still hold.
  assign update = delta_valid & lms_en & (overflow == '0);

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (update | write_hit[tap] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tap_clk[tap])
    );

    logic [15:0] accumulator;

    always_ff @(posedge tap_clk[tap] or negedge rst_n) begin
      if (!rst_n) begin
        accumulator <= (tap == MAIN_TAP) ? 16'h4000 : 16'h0000;
      end else if (write_hit[tap]) begin
        accumulator <= write_data;
      end else begin
        accumulator <= updated[tap][15:0];
      end
    end

    assign taps[tap] = accumulator;
    assign tap_coeff[16 * tap +: 16] = accumulator;
  end

endmodule
