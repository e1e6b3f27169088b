// Short-latency bit decisions for the timing loop.
module tentative_slicer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       eq_valid,
  input  logic [9:0] eq_y0,
  input  logic [9:0] eq_y1,
  output logic       ts_valid,
  output logic       ts_bit0,      // bit b(m-2) decided from y(m), older sample
  output logic       ts_bit1,
  output logic [9:0] ts_y0,
  output logic [9:0] ts_y1
);

  // With the symmetric target the largest weight sits two samples back, and every allowed
  // pattern keeps at least 144 between the sign of y and that bit's level.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_valid <= 1'b0;
    end else begin
      ts_valid <= eq_valid;
    end
  end

  always_ff @(posedge clk) begin
    ts_bit0 <= ~eq_y0[9];
    ts_bit1 <= ~eq_y1[9];
    ts_y0 <= eq_y0;
    ts_y1 <= eq_y1;
  end

endmodule
