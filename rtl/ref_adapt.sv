// Reference levels adapted toward the delayed equalizer output of each decided pattern.
module ref_adapt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         dec_valid,
  input  logic [1:0]   dec_bits,       // [0] older
  input  logic [9:0]   sample0,        // delayed equalizer output, older
  input  logic [9:0]   sample1,
  input  logic         ref_enable,
  input  logic [3:0]   ref_shift,
  input  logic         write_enable,
  input  logic [3:0]   write_index,
  input  logic [15:0]  write_data,
  output logic [191:0] levels          // 12 x s10.6
);

  // Target levels 12 * (4, 9, 12, 9, 4) applied to each pattern in s10.6, pattern 11 leftmost
  localparam logic [191:0] TARGET = {
    16'sd29184, 16'sd23040, 16'sd9216, -16'sd9216, -16'sd16896, -16'sd23040,
    16'sd23040, 16'sd16896, 16'sd9216, -16'sd9216, -16'sd23040, -16'sd29184
  };

  logic               clk_index;
  logic               clk_error;
  logic               clk_step;
  logic [3:0]         history;         // four previous final bits, [0] newest
  logic [1:0]         warm;
  logic [3:0]         index0_next;
  logic [3:0]         index1_next;
  logic               allowed0;
  logic               allowed1;

  logic               select0;
  logic               select1;
  logic [3:0]         index0;
  logic [3:0]         index1;
  logic [9:0]         held0;
  logic [9:0]         held1;
  logic [18:0]        target0;         // 64 y plus half a step
  logic [18:0]        target1;
  logic signed [15:0] current0;        // level as read, without the updates in flight
  logic signed [15:0] current1;
  logic [18:0]        partial0;
  logic [18:0]        partial1;

  logic               update0;
  logic               update1;
  logic signed [18:0] error0;          // error before the update of the pair ahead
  logic signed [18:0] error1;
  logic [3:0]         error_index0;
  logic [3:0]         error_index1;
  logic [3:0]         error_shift;     // REF_SHIFT of the half step in error0 and error1
  logic [18:0]        settled0;
  logic [18:0]        settled1;
  logic               same_level_deadbeat;

  logic               taken0;          // the deltas of the pair that lands this cycle
  logic               taken1;
  logic [3:0]         delta_index0;
  logic [3:0]         delta_index1;
  logic [11:0]        apply0;          // one-hot level selects of the deltas
  logic [11:0]        apply1;
  logic signed [16:0] delta0;
  logic signed [16:0] delta1;
  logic [18:0]        half;

  logic signed [15:0] level [12];

  // Pattern index of a five-bit window, oldest bit first
  function automatic logic [4:0] pattern_index(input logic [4:0] pattern);
    case (pattern)
      5'b00000: pattern_index = {1'b1, 4'd0};
      5'b00001: pattern_index = {1'b1, 4'd1};
      5'b00011: pattern_index = {1'b1, 4'd2};
      5'b00111: pattern_index = {1'b1, 4'd3};
      5'b01110: pattern_index = {1'b1, 4'd4};
      5'b01111: pattern_index = {1'b1, 4'd5};
      5'b10000: pattern_index = {1'b1, 4'd6};
      5'b10001: pattern_index = {1'b1, 4'd7};
      5'b11000: pattern_index = {1'b1, 4'd8};
      5'b11100: pattern_index = {1'b1, 4'd9};
      5'b11110: pattern_index = {1'b1, 4'd10};
      5'b11111: pattern_index = {1'b1, 4'd11};
      default:  pattern_index = {1'b0, 4'd0};
    endcase
  endfunction

  // 19-bit sum with carry in, Kogge-Stone, so that no ripple carry sets the cycle
  function automatic logic [18:0] prefix_add(input logic [18:0] left, input logic [18:0] right,
                                             input logic carry_in);
    logic [18:0] group_generate;
    logic [18:0] group_propagate;
    group_generate = left & right;
    group_propagate = left ^ right;
    group_generate[0] = group_generate[0] | (group_propagate[0] & carry_in);
    for (int distance = 1; distance < 19; distance = distance * 2) begin
      for (int i = 18; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-distance];
      end
    end
    prefix_add = (left ^ right) ^ {group_generate[17:0], carry_in};
  endfunction

  // Sum minus two terms: a + ~b + ~c + 2 through one carry-save level, the two ones in the free
  // carry bit and the carry in
  function automatic logic [18:0] subtract_two(input logic [18:0] left, input logic [18:0] first,
                                               input logic [18:0] second);
    logic [18:0] partial;
    logic [18:0] carry;
    partial = left ^ ~first ^ ~second;
    carry = {(left[17:0] & ~first[17:0]) | (left[17:0] & ~second[17:0]) | (~first[17:0] & ~second[17:0]), 1'b1};
    subtract_two = prefix_add(partial, carry, 1'b1);
  endfunction

  // PATTERN
  assign {allowed0, index0_next} = pattern_index({history, dec_bits[0]});
  assign {allowed1, index1_next} = pattern_index({history[2:0], dec_bits[0], dec_bits[1]});

  clock_gate u_gate_index (
    .clk         (clk),
    .enable      (dec_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_index)
  );

  always_ff @(posedge clk_index) begin
    index0 <= index0_next;
    index1 <= index1_next;
    held0 <= sample0;
    held1 <= sample1;
  end

  // The first two pairs after reset have no complete history.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      warm <= '0;
      select0 <= 1'b0;
      select1 <= 1'b0;
      update0 <= 1'b0;
      update1 <= 1'b0;
      taken0 <= 1'b0;
      taken1 <= 1'b0;
      apply0 <= '0;
      apply1 <= '0;
    end else begin
      select0 <= dec_valid && ref_enable && warm[1] && allowed0;
      select1 <= dec_valid && ref_enable && warm[1] && allowed1;
      update0 <= select0;
      update1 <= select1;
      taken0 <= update0 && !same_level_deadbeat;
      taken1 <= update1;
      apply0 <= (update0 && !same_level_deadbeat) ? 12'(1 << error_index0) : 12'd0;
      apply1 <= update1 ? 12'(1 << error_index1) : 12'd0;
      if (dec_valid) begin
        history <= {history[1:0], dec_bits[0], dec_bits[1]};
        warm <= {warm[0], 1'b1};
      end
    end
  end

  // ERROR
  // Every update is computed from the level that it is added to. A level is read two cycles
  // before the update lands, so the deltas of the two pairs ahead, which land in between, are
  // taken off the error: the pair that lands in the read cycle here, the next one in the cycle
  // after. Half a step is added before the shift, so that the levels carry no rounding bias.
  // The REF_SHIFT of the half step is registered with the error, and the shift and the REF_SHIFT 0
  // rule below take that copy, so each update is computed with one REF_SHIFT and a ring write of
  // ADAPT_GAIN between the two stages moves no level by more than its own update.
  assign half = (19'd1 << ref_shift) >> 1;
  assign target0 = prefix_add(19'(signed'({held0, 6'b000000})), half, 1'b0);
  assign target1 = prefix_add(19'(signed'({held1, 6'b000000})), half, 1'b0);

  assign current0 = level[index0];
  assign current1 = level[index1];

  function automatic logic [18:0] landing(input logic [3:0] index, input logic taken,
                                          input logic [3:0] delta_index, input logic signed [16:0] delta);
    landing = (taken && (delta_index == index)) ? 19'(delta) : 19'd0;
  endfunction

  assign partial0 = subtract_two(target0, landing(index0, taken0, delta_index0, delta0),
                                 landing(index0, taken1, delta_index1, delta1));
  assign partial1 = subtract_two(target1, landing(index1, taken0, delta_index0, delta0),
                                 landing(index1, taken1, delta_index1, delta1));

  clock_gate u_gate_error (
    .clk         (clk),
    .enable      (select0 | select1),
    .test_enable (scan_en),
    .gated_clk   (clk_error)
  );

  always_ff @(posedge clk_error) begin
    error0 <= prefix_add(partial0, ~19'(current0), 1'b1);
    error1 <= prefix_add(partial1, ~19'(current1), 1'b1);
    error_index0 <= index0;
    error_index1 <= index1;
    error_shift <= ref_shift;
  end

  // STEP SIZE
  assign settled0 = subtract_two(error0, landing(error_index0, taken0, delta_index0, delta0),
                                 landing(error_index0, taken1, delta_index1, delta1));
  assign settled1 = subtract_two(error1, landing(error_index1, taken0, delta_index0, delta0),
                                 landing(error_index1, taken1, delta_index1, delta1));

  // At REF_SHIFT 0 each update alone sets its level to the sample, so when both samples of a
  // pair select one level only the newer update is taken; summed, the two would reflect the old
  // error instead of removing it.
  assign same_level_deadbeat = update1 && (error_index1 == error_index0) && (error_shift == 4'd0);

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (update0 | update1),
    .test_enable (scan_en),
    .gated_clk   (clk_step)
  );

  always_ff @(posedge clk_step) begin
    delta0 <= 17'(signed'(settled0) >>> error_shift);
    delta1 <= 17'(signed'(settled1) >>> error_shift);
    delta_index0 <= error_index0;
    delta_index1 <= error_index1;
  end

  // ACCUMULATORS
  // Both updates of one level in a pair are added, except at REF_SHIFT 0 (above). A ring write
  // wins over an update.
  for (genvar p = 0; p < 12; p++) begin : g_level
    logic               clk_level;
    logic signed [15:0] accumulator;
    logic               hit0;
    logic               hit1;
    logic               written;
    logic [18:0]        term0;
    logic [18:0]        term1;
    logic [18:0]        term2;
    logic [18:0]        partial;
    logic [18:0]        carry;
    logic [18:0]        total;
    logic [15:0]        saturated;

    assign hit0 = apply0[p];
    assign hit1 = apply1[p];
    assign written = write_enable && (write_index == 4'(p));

    // three terms through one carry-save level
    assign term0 = 19'(accumulator);
    assign term1 = hit0 ? 19'(delta0) : 19'd0;
    assign term2 = hit1 ? 19'(delta1) : 19'd0;
    assign partial = term0 ^ term1 ^ term2;
    assign carry = {(term0[17:0] & term1[17:0]) | (term0[17:0] & term2[17:0]) | (term1[17:0] & term2[17:0]), 1'b0};
    assign total = prefix_add(partial, carry, 1'b0);

    always_comb begin
      if (!total[18] && (total[17:15] != 3'b000))
        saturated = 16'h7fff;
      else if (total[18] && (total[17:15] != 3'b111))
        saturated = 16'h8000;
      else
        saturated = total[15:0];
    end

    // open during reset, so that a reset held from power-up still loads the target
    clock_gate u_gate_level (
      .clk         (clk),
      .enable      (hit0 | hit1 | written | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_level)
    );

    always_ff @(posedge clk_level or negedge rst_n) begin
      if (!rst_n)
        accumulator <= TARGET[16*p +: 16];
      else if (written)
        accumulator <= write_data;
      else
        accumulator <= saturated;
    end

    assign level[p] = accumulator;
    assign levels[16*p +: 16] = accumulator;
  end

endmodule
