// Equalizer tap adaptation from delayed samples and final decisions.
module lms_update #(
  parameter int TAPS = 11,
  parameter int MAIN_TAP = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               lms_en,
  input  logic               locked,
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
    assert (MAIN_TAP >= 2 && MAIN_TAP <= TAPS - 3);
  end

  localparam int PRIME_PAIRS = (TAPS + 1) / 2;
  localparam int CURVES = MAIN_TAP + 2;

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
  // error with these gives the gradient along each (1, -2, 1) atom directly. Only the atoms
  // centred on MAIN_TAP - 1 .. MAIN_TAP + 1 are needed.
  logic [9:0]         last_x0;
  logic [9:0]         last_x1;
  logic signed [11:0] curvature [CURVES];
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
      for (int index = 0; index < CURVES; index++) begin
        curvature[index] <= 12'sd0;
      end
    end else begin
      last_x0 <= in_x0;
      last_x1 <= in_x1;
      curvature[0] <= curvature_new1;
      curvature[1] <= curvature_new0;
      for (int index = 2; index < CURVES; index++) begin
        curvature[index] <= curvature[index - 2];
      end
    end
  end

  // SYMMETRIC ATOM GRADIENTS
  // The pair in the sign stage is (x(2n), x(2n+1)); curvature[0] is centred on x(2n), so the
  // atom centred on tap j sees curvature[j] with y0 and curvature[j - 1] with y1. The LMS moves
  // only along outer = (1, -2, 2, -2, 1) on MAIN_TAP - 2 .. MAIN_TAP + 2 (the atoms on
  // MAIN_TAP - 1 and MAIN_TAP + 1 tied) and inner = (1, -2, 1) on MAIN_TAP - 1 .. MAIN_TAP + 1.
  // Both are even about the main tap, so the equalizer keeps its linear phase and cannot shift
  // the sampling phase away from the timing loop.
  logic signed [13:0] gradient_outer;
  logic signed [13:0] gradient_inner;
  logic               gradient_valid;

  function automatic logic signed [13:0] signed_term(input logic [1:0] sign,
                                                     input logic signed [12:0] value);
    if (!sign[0]) begin
      return 14'sd0;
    end else if (sign[1]) begin
      return -14'(value);
    end else begin
      return 14'(value);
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
    gradient_outer <= signed_term(sign0, 13'(curvature[MAIN_TAP - 1]) + 13'(curvature[MAIN_TAP + 1]))
                    + signed_term(sign1, 13'(curvature[MAIN_TAP - 2]) + 13'(curvature[MAIN_TAP]));
    gradient_inner <= signed_term(sign0, 13'(curvature[MAIN_TAP]))
                    + signed_term(sign1, 13'(curvature[MAIN_TAP - 1]));
  end

  // STEP SCALING
  // Each atom keeps an 8-bit residue below the tap LSB, so steps far smaller than one LSB per
  // pair still add up; the long decision delay needs such small steps to stay stable. Rounding
  // half away from zero keeps the scaled gradient free of a constant bias.
  // Updates wait for lock, because decisions taken while the rate is still wrong would pull the
  // taps away from the target.
  logic signed [13:0] gradient [2];
  logic signed [13:0] rounded [2];
  logic signed [6:0]  scaled [2];
  logic [7:0]         residue [2];
  logic signed [14:0] total [2];
  logic               adapt;
  logic               scaled_valid;
  logic signed [15:0] round_up;           // 2^14 at LMS_SHIFT 15
  logic signed [15:0] round_down;
  logic               residue_clk;

  assign adapt = lms_en & locked;
  assign gradient[0] = gradient_outer;
  assign gradient[1] = gradient_inner;
  assign round_up = (lms_shift == 4'd0) ? 16'sd0 : (16'sd1 <<< (lms_shift - 4'd1));
  assign round_down = (lms_shift == 4'd0) ? 16'sd0 : (round_up - 16'sd1);

  always_comb begin
    for (int atom = 0; atom < 2; atom++) begin
      logic signed [15:0] biased;
      biased = 16'(gradient[atom]) + (gradient[atom][13] ? round_down : round_up);
      rounded[atom] = 14'(biased >>> lms_shift);
      total[atom] = $signed({7'b0000000, residue[atom]}) + 15'(rounded[atom]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= gradient_valid & adapt;
    end
  end

  always_ff @(posedge clk) begin
    for (int atom = 0; atom < 2; atom++) begin
      scaled[atom] <= total[atom][14:8];
    end
  end

  clock_gate u_residue_gate (
    .clk         (clk),
    .enable      ((gradient_valid & adapt) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int atom = 0; atom < 2; atom++) begin
        residue[atom] <= 8'd0;
      end
    end else begin
      for (int atom = 0; atom < 2; atom++) begin
        residue[atom] <= total[atom][7:0];
      end
    end
  end

  // TAP STEPS
  // Taps move by minus (outer * a_outer + inner * a_inner), whole atoms, so the sum of the taps
  // and their first moment never change. Index 0 is MAIN_TAP - 2.
  logic signed [15:0] delta [5];
  logic               delta_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    delta[0] <= -16'(scaled[0]);
    delta[1] <= 16'(scaled[0]) + 16'(scaled[0]) - 16'(scaled[1]);
    delta[2] <= 16'(scaled[1]) + 16'(scaled[1]) - 16'(scaled[0]) - 16'(scaled[0]);
    delta[3] <= 16'(scaled[0]) + 16'(scaled[0]) - 16'(scaled[1]);
    delta[4] <= -16'(scaled[0]);
  end

  // TAP ACCUMULATORS
  // Taps outside MAIN_TAP - 2 .. MAIN_TAP + 2 are not adapted and keep their ring value.
  logic signed [16:0] updated [5];
  logic [4:0]         overflow;
  logic               update;
  logic [TAPS-1:0]    write_hit;
  logic [TAPS-1:0]    tap_clk;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      write_hit[tap] = write_enable & (write_index == 4'(tap));
    end
  end

  // An update that would overflow any tap is dropped whole, so the two sums still hold.
  assign update = delta_valid & adapt & (overflow == '0);

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    localparam bit ADAPTED = tap >= MAIN_TAP - 2 && tap <= MAIN_TAP + 2;

    logic [15:0] accumulator;
    logic        load;

    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tap_clk[tap])
    );

    if (ADAPTED) begin : g_adapted
      localparam int SLOT = tap - MAIN_TAP + 2;

      assign updated[SLOT] = 17'($signed(accumulator)) + 17'(delta[SLOT]);
      assign overflow[SLOT] = updated[SLOT][16] != updated[SLOT][15];
      assign load = update | write_hit[tap];

      always_ff @(posedge tap_clk[tap] or negedge rst_n) begin
        if (!rst_n) begin
          accumulator <= (tap == MAIN_TAP) ? 16'h4000 : 16'h0000;
        end else if (write_hit[tap]) begin
          accumulator <= write_data;
        end else begin
          accumulator <= updated[SLOT][15:0];
        end
      end
    end else begin : g_fixed
      assign load = write_hit[tap];

      always_ff @(posedge tap_clk[tap] or negedge rst_n) begin
        if (!rst_n) begin
          accumulator <= 16'h0000;
        end else begin
          accumulator <= write_data;
        end
      end
    end

    assign tap_coeff[16 * tap +: 16] = accumulator;
  end

endmodule
