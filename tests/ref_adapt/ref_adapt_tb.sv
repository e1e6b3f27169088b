// Drives ref_adapt with decided pairs from a file and writes its levels after every edge.
module ref_adapt_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         dec_valid = 1'b0;
  logic [1:0]   dec_bits = '0;
  logic [9:0]   sample0 = '0;
  logic [9:0]   sample1 = '0;
  logic [3:0]   ref_shift = '0;
  logic [191:0] levels;

  ref_adapt dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .dec_valid    (dec_valid),
    .dec_bits     (dec_bits),
    .sample0      (sample0),
    .sample1      (sample1),
    .ref_enable   (1'b1),
    .ref_shift    (ref_shift),
    .write_enable (1'b0),
    .write_index  (4'd0),
    .write_data   (16'd0),
    .levels       (levels)
  );

  always #5 clk = ~clk;

  int stimulus;
  int trace;
  int shift;
  int valid;
  int bit0;
  int bit1;
  int y0;
  int y1;

  task automatic write_levels();
    for (int p = 0; p < 12; p++)
      $fwrite(trace, "%0d ", $signed(levels[16*p +: 16]));
    $fwrite(trace, "\n");
  endtask

  initial begin
    string stimulus_name;
    string trace_name;
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("trace=%s", trace_name))
      $fatal(1, "usage: +stimulus=FILE +trace=FILE");
    stimulus = $fopen(stimulus_name, "r");
    trace = $fopen(trace_name, "w");
    if (stimulus == 0 || trace == 0)
      $fatal(1, "cannot open the stimulus or the trace");
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // one line per cycle: valid, two final bits (older first), two samples, REF_SHIFT
    while ($fscanf(stimulus, "%d %d %d %d %d %d\n", valid, bit0, bit1, y0, y1, shift) == 6) begin
      @(negedge clk);
      ref_shift = 4'(shift);
      dec_valid = valid[0];
      dec_bits = {bit1[0], bit0[0]};
      sample0 = 10'(y0);
      sample1 = 10'(y1);
      @(posedge clk);
      #1 write_levels();
    end

    @(negedge clk);
    dec_valid = 1'b0;
    repeat (6) begin
      @(posedge clk);
      #1 write_levels();
    end
    $fclose(trace);
    $finish;
  end

endmodule
