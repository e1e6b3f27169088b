// Add-compare-select of one trellis state over up to three two-step predecessors.
module acs_slice #(
  parameter int PREDECESSORS = 3
) (
  input  logic        clk,             // gated, ticks once per pair
  input  logic        rst_n,
  input  logic [35:0] path_metrics,    // predecessor metrics, 12 bits each
  input  logic [23:0] branch_sums,     // 8 bits each
  output logic [11:0] path_metric,
  output logic [1:0]  decision
);

  logic [11:0] candidate [3];
  logic [1:0]  choice;
  logic [11:0] selected;

  // Carries into each bit of a 12-bit sum, Kogge-Stone. The adders are written out as
  // prefix trees because a ripple carry does not close the recursion at the slow corner.
  function automatic logic [11:0] carries(input logic [11:0] generate_bits,
                                          input logic [11:0] propagate_bits);
    logic [11:0] group_generate;
    logic [11:0] group_propagate;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int distance = 1; distance < 12; distance = distance * 2) begin
      for (int i = 11; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-distance];
      end
    end
    carries = {group_generate[10:0], 1'b0};
  endfunction

  function automatic logic [11:0] prefix_add(input logic [11:0] left, input logic [11:0] right);
    prefix_add = (left ^ right) ^ carries(left & right, left ^ right);
  endfunction

  // Sign of (metric_a + branch_a) - (metric_b + branch_b), taken straight from the
  // registers through two carry-save levels and one carry tree.
  function automatic logic less_than(input logic [11:0] metric_a, input logic [7:0] branch_a,
                                     input logic [11:0] metric_b, input logic [7:0] branch_b);
    logic [11:0] term0;
    logic [11:0] term1;
    logic [11:0] term2;
    logic [11:0] term3;
    logic [11:0] sum1;
    logic [11:0] shifted1;
    logic [11:0] sum2;
    logic [11:0] shifted2;
    // only the carry into the sign bit is needed
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] carry;
    /* verilator lint_on UNUSEDSIGNAL */
    term0 = metric_a;
    term1 = ~metric_b;
    term2 = {4'b0000, branch_a};
    term3 = ~{4'b0000, branch_b};
    sum1 = term0 ^ term1 ^ term2;
    shifted1 = {(term0[10:0] & term1[10:0]) | (term0[10:0] & term2[10:0]) | (term1[10:0] & term2[10:0]), 1'b1};
    sum2 = sum1 ^ shifted1 ^ term3;
    shifted2 = {(sum1[10:0] & shifted1[10:0]) | (sum1[10:0] & term3[10:0]) | (shifted1[10:0] & term3[10:0]), 1'b1};
    carry = carries(sum2 & shifted2, sum2 ^ shifted2);
    less_than = sum2[11] ^ shifted2[11] ^ carry[11];
  endfunction

  // ADD
  for (genvar k = 0; k < 3; k++) begin : g_add
    assign candidate[k] = prefix_add(path_metrics[12*k +: 12], {4'b0000, branch_sums[8*k +: 8]});
  end

  // COMPARE AND SELECT
  // Metrics wrap, so the sign of the difference orders two candidates whose distance stays
  // below 2048. The spread is bounded by 4 pairs x 254 plus one branch (1270).
  if (PREDECESSORS == 3) begin : g_three
    logic less01;
    logic less02;
    logic less12;

    assign less01 = less_than(path_metrics[11:0], branch_sums[7:0], path_metrics[23:12], branch_sums[15:8]);
    assign less02 = less_than(path_metrics[11:0], branch_sums[7:0], path_metrics[35:24], branch_sums[23:16]);
    assign less12 = less_than(path_metrics[23:12], branch_sums[15:8], path_metrics[35:24], branch_sums[23:16]);

    always_comb begin
      if (less01 && less02)
        choice = 2'd0;
      else if (!less01 && less12)
        choice = 2'd1;
      else
        choice = 2'd2;
    end
  end else if (PREDECESSORS == 2) begin : g_two
    logic less01;

    assign less01 = less_than(path_metrics[11:0], branch_sums[7:0], path_metrics[23:12], branch_sums[15:8]);
    assign choice = less01 ? 2'd0 : 2'd1;
  end else begin : g_one
    assign choice = 2'd0;
  end

  always_comb begin
    case (choice)
      2'd0:    selected = candidate[0];
      2'd1:    selected = candidate[1];
      default: selected = candidate[2];
    endcase
  end

  // METRIC AND DECISION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_metric <= '0;
      decision <= '0;
    end else begin
      path_metric <= selected;
      decision <= choice;
    end
  end

endmodule
