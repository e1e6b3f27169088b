// Proportional-integral loop filter setting the interpolator's NCO step.
module loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pd_valid,
  input  logic [11:0] phase_error,
  input  logic [15:0] freq_step,
  input  logic        freq_load,
  input  logic        locked,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  output logic [15:0] nco_step,      // u2.14 ADC samples per channel bit
  output logic [15:0] loop_freq      // u2.14, integrator without the proportional term
);

  localparam logic [15:0] STEP_RESET = 16'h55A9;            // 140 MS/s over 104.6 Mb/s
  localparam logic signed [33:0] INTEGRAL_HIGH = 34'sh0FFFFFFF;

  // GAIN PATHS
  // The integrator keeps 12 bits below the step LSB (u2.26). The proportional term stays in
  // nco_step until the next phase error.
  logic [27:0]        integral;
  logic signed [33:0] error_wide;
  logic signed [33:0] integral_term;
  logic signed [33:0] proportional_term;
  logic signed [33:0] integral_sum;
  logic signed [33:0] step_sum;
  logic [27:0]        integral_clamped;
  logic [15:0]        step_clamped;

  assign error_wide = 34'($signed(phase_error)) <<< 8;
  assign integral_term = error_wide >>> ki_shift;
  assign proportional_term = error_wide >>> kp_shift;
  assign integral_sum = $signed({6'b000000, integral}) + integral_term;
  assign step_sum = (integral_sum + (proportional_term <<< 12)) >>> 12;

  always_comb begin
    if (integral_sum < 34'sd0) begin
      integral_clamped = 28'd0;
    end else if (integral_sum > INTEGRAL_HIGH) begin
      integral_clamped = INTEGRAL_HIGH[27:0];
    end else begin
      integral_clamped = integral_sum[27:0];
    end
  end

  always_comb begin
    if (step_sum < 34'sd0) begin
      step_clamped = 16'd0;
    end else if (step_sum > 34'sd65535) begin
      step_clamped = 16'hFFFF;
    end else begin
      step_clamped = step_sum[15:0];
    end
  end

  // INTEGRATOR
  logic integral_enable;
  logic integral_clk;
  logic step_enable;
  logic step_clk;

  // The gates also open during reset, so the asynchronous reset is seen at a clock edge in a
  // two-state simulation that starts with reset already low.
  assign integral_enable = freq_load | (locked & pd_valid) | ~rst_n;
  assign step_enable = freq_load | ~locked | pd_valid | ~rst_n;

  clock_gate u_integral_gate (
    .clk         (clk),
    .enable      (integral_enable),
    .test_enable (scan_en),
    .gated_clk   (integral_clk)
  );

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge integral_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= {STEP_RESET, 12'd0};
    end else if (freq_load) begin
      integral <= {freq_step, 12'd0};
    end else begin
      integral <= integral_clamped;
    end
  end

  assign loop_freq = integral[27:12];

  // NCO STEP
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_step <= STEP_RESET;
    end else if (freq_load | ~locked) begin
      nco_step <= freq_step;
    end else begin
      nco_step <= step_clamped;
    end
  end

endmodule
