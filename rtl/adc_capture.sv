// Capture flops for the two ADC sample lanes, placed beside the west pins.
module adc_capture (
  input  logic       clk_adc,
  input  logic [7:0] adc_even,
  input  logic [7:0] adc_odd,
  output logic [15:0] capture_pair   // {odd, even}
);

  always_ff @(posedge clk_adc) begin
    capture_pair <= {adc_odd, adc_even};
  end

endmodule
