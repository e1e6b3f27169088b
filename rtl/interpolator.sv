// Numerically controlled oscillator and cubic interpolator producing channel-rate sample pairs.
module interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        restart,
  input  logic        rd_valid,
  input  logic [15:0] rd_data,          // {odd, even}
  output logic        rd_pop,
  input  logic [15:0] nco_step,         // u2.14 ADC samples per channel bit
  output logic        itp_valid,
  output logic [9:0]  itp_sample0,      // older
  output logic [9:0]  itp_sample1       // newer
);

  // COEFFICIENT TABLE
  // The cubic Lagrange (Farrow) polynomials are evaluated here for 128 values of mu, taken at
  // the middle of each bin, so the datapath is one multiply stage and one add stage instead of
  // three serial Horner multiplies. Row: {|w-1| 6b, w0 9b, w1 9b, |w2| 6b}, units 2^-9.
  // The table is one packed vector, so that every simulator accepts it as a parameter.
  typedef logic [128*30-1:0] weight_table_t;

  function automatic weight_table_t weight_table_build();
    weight_table_t rows;
    for (int index = 0; index < 128; index++) begin
      real mu;
      int outer_early;
      logic [8:0] inner_early;
      int inner_late;
      int outer_late;
      mu = (real'(index) + 0.5) / 128.0;
      outer_early = int'(mu * (1.0 - mu) * (2.0 - mu) / 6.0 * 512.0);
      inner_late = int'((1.0 + mu) * mu * (2.0 - mu) / 2.0 * 512.0);
      outer_late = int'((1.0 + mu) * mu * (1.0 - mu) / 6.0 * 512.0);
      inner_early = 9'(512 + outer_early + outer_late - inner_late);
      rows[30 * index +: 30] = {outer_early[5:0], inner_early, inner_late[8:0], outer_late[5:0]};
    end
    return rows;
  endfunction

  localparam weight_table_t WEIGHTS = weight_table_build();
  localparam logic [17:0] PHASE_START = 18'h04000;   // 1.0: slot 0 needs one older sample
  localparam logic [17:0] PHASE_PAIR = 18'h08000;    // 2.0: one dropped pair

  // NCO AND SAMPLE WINDOW
  logic [17:0] phase;                   // u4.14 position of slot 0 in the window
  logic [2:0]  fill;                    // pairs held, 0 to 4
  logic [15:0] window [4];
  logic [17:0] step;
  logic [17:0] position1;
  logic [17:0] position2;
  logic [3:0]  index0;
  logic [3:0]  index1;
  logic [3:0]  fill_samples;
  logic        slot0_ready;
  logic        slot1_ready;
  logic [17:0] advanced;
  logic        drop;
  logic [2:0]  fill_kept;
  logic        flush;
  logic        window_enable;
  logic        window_clk;
  logic [7:0]  samples [8];

  assign flush = restart | ~run;
  assign step = {2'b00, nco_step};
  assign position1 = phase + step;
  assign position2 = phase + {step[16:0], 1'b0};
  assign index0 = phase[17:14];
  assign index1 = position1[17:14];
  assign fill_samples = {fill, 1'b0};
  assign slot0_ready = ({1'b0, index0} + 5'd3) <= {1'b0, fill_samples};
  assign slot1_ready = slot0_ready & (({1'b0, index1} + 5'd3) <= {1'b0, fill_samples});

  always_comb begin
    if (slot1_ready) begin
      advanced = position2;
    end else if (slot0_ready) begin
      advanced = position1;
    end else begin
      advanced = phase;
    end
  end

  // The oldest pair goes once slot 0 no longer reaches back into it.
  assign drop = (advanced[17:14] >= 4'd3) & (fill != 3'd0);
  assign fill_kept = fill - {2'b00, drop};
  // While stopped, pairs are read and dropped so that the FIFO never overflows
  assign rd_pop = rd_valid & (~run | (~restart & (fill_kept != 3'd4)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_START;
      fill <= 3'd0;
    end else if (flush) begin
      phase <= PHASE_START;
      fill <= 3'd0;
    end else begin
      phase <= drop ? (advanced - PHASE_PAIR) : advanced;
      fill <= fill_kept + {2'b00, rd_pop};
    end
  end

  assign window_enable = drop | rd_pop;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (rd_pop & (fill_kept == 3'(slot))) begin
        window[slot] <= rd_data;
      end else if (drop & (slot < 3)) begin
        window[slot] <= window[(slot + 1) % 4];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      samples[2 * slot] = window[slot][7:0];
      samples[2 * slot + 1] = window[slot][15:8];
    end
  end

  // STAGE A: SAMPLE SELECT AND WEIGHTS
  logic       a_valid [2];
  logic [7:0] a_sample [2][4];
  logic [29:0] a_weight [2];
  logic [3:0] a_base [2];
  logic [6:0] a_mu [2];

  assign a_base[0] = index0 - 4'd1;
  assign a_base[1] = index1 - 4'd1;
  assign a_mu[0] = phase[13:7];
  assign a_mu[1] = position1[13:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid[0] <= 1'b0;
      a_valid[1] <= 1'b0;
    end else begin
      a_valid[0] <= slot0_ready & ~flush;
      a_valid[1] <= slot1_ready & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int tap = 0; tap < 4; tap++) begin
        a_sample[slot][tap] <= samples[3'(a_base[slot] + 4'(tap))];
      end
      a_weight[slot] <= WEIGHTS[30 * a_mu[slot] +: 30];
    end
  end

  // STAGE B: PRODUCTS
  logic        b_valid [2];
  logic [14:0] b_early [2];             // s[i-1] * |w-1|, subtracted
  logic [17:0] b_center [2];            // s[i] * w0
  logic [17:0] b_next [2];              // s[i+1] * w1
  logic [14:0] b_late [2];              // s[i+2] * |w2|, subtracted

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid[0] <= 1'b0;
      b_valid[1] <= 1'b0;
    end else begin
      b_valid[0] <= a_valid[0] & ~flush;
      b_valid[1] <= a_valid[1] & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      b_early[slot] <= 15'($signed(a_sample[slot][0]) * $signed({1'b0, a_weight[slot][29:24]}));
      b_center[slot] <= 18'($signed(a_sample[slot][1]) * $signed({1'b0, a_weight[slot][23:15]}));
      b_next[slot] <= 18'($signed(a_sample[slot][2]) * $signed({1'b0, a_weight[slot][14:6]}));
      b_late[slot] <= 15'($signed(a_sample[slot][3]) * $signed({1'b0, a_weight[slot][5:0]}));
    end
  end

  // STAGE C: SUM, ROUND AND PAIR PACKING
  logic signed [18:0] c_sum [2];
  logic signed [11:0] c_rounded [2];
  logic [9:0]  c_value [2];
  logic        pending;
  logic [9:0]  held;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      c_sum[slot] = 19'($signed(b_center[slot])) + 19'($signed(b_next[slot]))
                  - 19'($signed(b_early[slot])) - 19'($signed(b_late[slot])) + 19'sd64;
      c_rounded[slot] = c_sum[slot][18:7];
      if (c_rounded[slot] > 12'sd511) begin
        c_value[slot] = 10'h1FF;
      end else if (c_rounded[slot] < -12'sd511) begin
        c_value[slot] = 10'h201;
      end else begin
        c_value[slot] = c_rounded[slot][9:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      itp_valid <= 1'b0;
    end else if (flush) begin
      pending <= 1'b0;
      itp_valid <= 1'b0;
    end else begin
      itp_valid <= b_valid[0] & (pending | b_valid[1]);
      pending <= pending ^ (b_valid[0] ^ b_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      itp_sample0 <= held;
      itp_sample1 <= c_value[0];
    end else begin
      itp_sample0 <= c_value[0];
      itp_sample1 <= c_value[1];
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid[1]) begin
      held <= c_value[1];
    end else if (b_valid[0]) begin
      held <= c_value[0];
    end
  end

endmodule
