// Radix-4 add-compare-select over the eight run-length-limited states.
module acs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         step,
  input  logic [143:0] branch_sums,
  input  logic         branch_valid,
  output logic [9:0]   decision,
  output logic         decision_valid
);

  logic        clk_slices;
  logic [11:0] metric [8];
  logic [1:0]  choice [8];

  // The gate is open during reset, so that a reset held from power-up still clears the group.
  clock_gate u_gate (
    .clk         (clk),
    .enable      ((step & branch_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_slices)
  );

  // TRELLIS
  // Predecessors of each state in increasing index order; the decision code is the position
  // of the chosen predecessor in that list.
  acs_slice #(.PREDECESSORS(3)) u_slice0 (
    .clk          (clk_slices),
    .rst_n        (rst_n),
    .path_metrics ({metric[7], metric[6], metric[0]}),
    .branch_sums  (branch_sums[0*8 +: 24]),
    .path_metric  (metric[0]),
    .decision     (choice[0])
  );

  acs_slice #(.PREDECESSORS(3)) u_slice1 (
    .clk          (clk_slices),
    .rst_n        (rst_n),
    .path_metrics ({metric[7], metric[6], metric[0]}),
    .branch_sums  (branch_sums[3*8 +: 24]),
    .path_metric  (metric[1]),
    .decision     (choice[1])
  );

  acs_slice #(.PREDECESSORS(2)) u_slice2 (
    .clk          (clk_slices),
    .rst_n        (rst_n),
    .path_metrics ({12'd0, metric[7], metric[0]}),
    .branch_sums  ({8'd0, branch_sums[6*8 +: 16]}),
    .path_metric  (metric[2]),
    .decision     (choice[2])
  );

  acs_slice #(.PREDECESSORS(1)) u_slice3 (
    .clk          (clk_slices),
    .rst_n        (rst_n),
    .path_metrics ({24'd0, metric[1]}),
    .branch_sums  ({16'd0, branch_sums[8*8 +: 8]}),
    .path_metric  (metric[3]),
    .decision     (choice[3])
  );

  acs_slice #(.PREDECESSORS(3)) u_slice4 (
    .clk          (clk_slices),
    .rst_n        (rst_n),
    .path_metrics ({metric[4], metric[3], metric[2]}),
    .branch_sums  (branch_sums[9*8 +: 24]),
    .path_metric  (metric[4]),
    .decision     (choice[4])
  );

  acs_slice #(.PREDECESSORS(3)) u_slice5 (
    .clk          (clk_slices),
    .rst_n        (rst_n),
    .path_metrics ({metric[4], metric[3], metric[2]}),
    .branch_sums  (branch_sums[12*8 +: 24]),
    .path_metric  (metric[5]),
    .decision     (choice[5])
  );

  acs_slice #(.PREDECESSORS(2)) u_slice6 (
    .clk          (clk_slices),
    .rst_n        (rst_n),
    .path_metrics ({12'd0, metric[4], metric[3]}),
    .branch_sums  ({8'd0, branch_sums[15*8 +: 16]}),
    .path_metric  (metric[6]),
    .decision     (choice[6])
  );

  acs_slice #(.PREDECESSORS(1)) u_slice7 (
    .clk          (clk_slices),
    .rst_n        (rst_n),
    .path_metrics ({24'd0, metric[5]}),
    .branch_sums  ({16'd0, branch_sums[17*8 +: 8]}),
    .path_metric  (metric[7]),
    .decision     (choice[7])
  );

  // DECISION WORD
  assign decision = {choice[6][0], choice[5], choice[4], choice[2][0], choice[1], choice[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decision_valid <= 1'b0;
    else if (step && branch_valid)
      decision_valid <= 1'b1;
  end

endmodule
