// Phase detector comparing equalized samples at bit edges with the fixed-target reference.
module phase_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ts_valid,
  input  logic        ts_bit0,
  input  logic        ts_bit1,
  input  logic [9:0]  ts_y0,
  input  logic [9:0]  ts_y1,
  output logic        pd_valid,
  output logic [11:0] phase_error    // positive when sampling early
);

  // TARGET LEVELS
  // Level of a five-bit NRZ pattern, oldest bit in [4], for the target (4, 9, 12, 9, 4).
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

  // BIT HISTORY
  logic       last_bit1;                // newest bit of the previous pair
  logic       last_bit2;
  logic       last_bit3;
  logic [9:0] last_y;                   // newest sample of the previous pair

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bit1 <= 1'b0;
      last_bit2 <= 1'b0;
      last_bit3 <= 1'b0;
      last_y <= 10'd0;
    end else if (ts_valid) begin
      last_bit1 <= ts_bit1;
      last_bit2 <= ts_bit0;
      last_bit3 <= last_bit1;
      last_y <= ts_y1;
    end
  end

  // EDGE ERRORS
  // An edge that ends a run of at least three fixes the patterns of the two samples around it,
  // because the new run is at least three long too: (p p p ~p ~p) and (p p ~p ~p ~p).
  logic               edge0;
  logic               edge1;
  logic               prior0;
  logic               prior1;
  logic signed [11:0] error0;
  logic signed [11:0] error1;
  logic signed [11:0] term0;
  logic signed [11:0] term1;

  assign edge0 = (ts_bit0 != last_bit1) & (last_bit1 == last_bit2) & (last_bit2 == last_bit3);
  assign edge1 = (ts_bit1 != ts_bit0) & (ts_bit0 == last_bit1) & (last_bit1 == last_bit2);
  assign prior0 = last_bit1;
  assign prior1 = ts_bit0;

  assign error0 = 12'($signed(last_y)) - target_level({prior0, prior0, prior0, ~prior0, ~prior0})
                + 12'($signed(ts_y0)) - target_level({prior0, prior0, ~prior0, ~prior0, ~prior0});
  assign error1 = 12'($signed(ts_y0)) - target_level({prior1, prior1, prior1, ~prior1, ~prior1})
                + 12'($signed(ts_y1)) - target_level({prior1, prior1, ~prior1, ~prior1, ~prior1});

  // A rising edge sampled late reads high, so its error is negated.
  assign term0 = edge0 ? (prior0 ? error0 : -error0) : 12'sd0;
  assign term1 = edge1 ? (prior1 ? error1 : -error1) : 12'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_valid <= 1'b0;
      phase_error <= 12'd0;
    end else begin
      pd_valid <= ts_valid;
      phase_error <= ts_valid ? (term0 + term1) : 12'd0;
    end
  end

endmodule
