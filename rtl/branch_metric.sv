// Squared-error branch metrics of one equalizer pair, summed over the two-step branches.
module branch_metric (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         step,
  input  logic [9:0]   sample0,        // older sample, s10
  input  logic [9:0]   sample1,
  // Only the integer part of each level accumulator is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0] levels,         // 12 x s10.6 accumulators
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [143:0] branch_sums,    // 18 x u8
  output logic         branch_valid
);

  // Level indices of the two samples on each branch, branch 17 leftmost, order as in acs
  localparam logic [71:0] FIRST_LEVEL = {
    4'd9, 4'd10, 4'd4, 4'd11, 4'd5, 4'd3, 4'd11, 4'd5, 4'd3, 4'd2, 4'd7, 4'd1, 4'd6, 4'd8, 4'd0, 4'd6, 4'd8, 4'd0
  };
  localparam logic [71:0] SECOND_LEVEL = {
    4'd8, 4'd9, 4'd9, 4'd10, 4'd10, 4'd4, 4'd11, 4'd11, 4'd5, 4'd3, 4'd2, 4'd2, 4'd1, 4'd7, 4'd1, 4'd0, 4'd6, 4'd0
  };

  logic clk_distance;
  logic clk_metric;
  logic clk_sum;

  logic [7:0] distance [2][12];        // |y - level| / 2, 128 means 128 or more
  logic [6:0] metric [2][12];
  logic [7:0] sum [18];
  logic [2:0] stage_full;

  // CLOCK GATES
  clock_gate u_gate_distance (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (clk_distance)
  );

  clock_gate u_gate_metric (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (clk_metric)
  );

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  // DISTANCE
  // Distances count in steps of 2, so that a metric saturates only at |y - level| >= 256.
  // Saturating at 128 gave about ten times the error rate of an exact Viterbi detector.
  for (genvar p = 0; p < 12; p++) begin : g_level
    logic signed [10:0] level;
    logic signed [10:0] error0;
    logic signed [10:0] error1;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] magnitude0;           // bit 0 dropped, distances count in steps of 2
    logic [10:0] magnitude1;
    /* verilator lint_on UNUSEDSIGNAL */

    assign level = 11'(signed'(levels[16*p+6 +: 10]));
    assign error0 = 11'(signed'(sample0)) - level;
    assign error1 = 11'(signed'(sample1)) - level;
    assign magnitude0 = error0[10] ? 11'(-error0) : 11'(error0);
    assign magnitude1 = error1[10] ? 11'(-error1) : 11'(error1);

    always_ff @(posedge clk_distance) begin
      distance[0][p] <= (magnitude0 > 11'd255) ? 8'd128 : {1'b0, magnitude0[7:1]};
      distance[1][p] <= (magnitude1 > 11'd255) ? 8'd128 : {1'b0, magnitude1[7:1]};
    end
  end

  // SQUARE
  for (genvar s = 0; s < 2; s++) begin : g_sample
    for (genvar p = 0; p < 12; p++) begin : g_square
      /* verilator lint_off UNUSEDSIGNAL */
      logic [13:0] square;             // [6:0] dropped by the scaling
      /* verilator lint_on UNUSEDSIGNAL */

      assign square = distance[s][p][6:0] * distance[s][p][6:0];

      always_ff @(posedge clk_metric) begin
        metric[s][p] <= distance[s][p][7] ? 7'd127 : square[13:7];
      end
    end
  end

  // TWO-STEP SUMS
  for (genvar i = 0; i < 18; i++) begin : g_branch
    always_ff @(posedge clk_sum) begin
      sum[i] <= 8'(metric[0][FIRST_LEVEL[4*i +: 4]]) + 8'(metric[1][SECOND_LEVEL[4*i +: 4]]);
    end

    assign branch_sums[8*i +: 8] = sum[i];
  end

  // PIPELINE FILL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_full <= 3'b000;
    else if (step)
      stage_full <= {stage_full[1:0], 1'b1};
  end

  assign branch_valid = stage_full[2];

endmodule
