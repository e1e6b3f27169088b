// Frequency acquisition from the spacing of sync marks in the raw ADC samples.
module freq_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        format,          // 0 DVD, 1 CD
  input  logic        restart,
  input  logic        pair_valid,
  input  logic [15:0] pair_data,       // {odd, even}
  input  logic [15:0] nco_step,
  output logic [15:0] freq_step,       // u2.14 ADC samples per channel bit
  output logic        freq_load,
  output logic        locked
);

  localparam logic [15:0] STEP_RESET = 16'h55A9;
  localparam logic [18:0] SCALE_DVD = 19'd180401;   // 2^28 / 1488
  localparam logic [18:0] SCALE_CD = 19'd456524;    // 2^28 / 588
  localparam logic [13:0] SPACING_LIMIT = 14'h3FFF;
  localparam logic [13:0] FRAME_DVD = 14'd8928;     // quarters in a DVD frame at step 1.5
  localparam logic [13:0] FRAME_CD = 14'd3528;

  // INPUT REGISTERS
  logic             in_valid;
  logic [7:0]       in_even;
  logic [7:0]       in_odd;
  logic [7:0]       prev_sample;
  logic             clear;
  logic             apply_format;
  logic             saturated;

  assign clear = restart | ~run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pair_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    in_even <= pair_data[7:0];
    in_odd <= pair_data[15:8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_sample <= 8'd0;
    end else if (in_valid) begin
      prev_sample <= in_odd;
    end
  end

  // ZERO CROSSINGS
  // A crossing is placed to a quarter sample by comparing the two magnitudes around it. Two
  // crossings inside one pair are a one-sample glitch and are both ignored.
  logic             cross_early;
  logic             cross_late;
  logic             crossing_now;
  logic             crossing;
  logic [7:0]       ahead_sample;
  logic [7:0]       behind_sample;
  logic [9:0]       magnitude_ahead;
  logic [9:0]       magnitude_behind;
  logic [1:0]       quarter;
  logic signed [3:0] offset_now;       // crossing position in quarters from the even sample
  logic signed [3:0] offset;
  logic             counted;           // pair counted by the run and spacing counters

  assign cross_early = prev_sample[7] ^ in_even[7];
  assign cross_late = in_even[7] ^ in_odd[7];
  assign crossing_now = in_valid & (cross_early ^ cross_late);
  assign ahead_sample = cross_early ? prev_sample : in_even;
  assign behind_sample = cross_early ? in_even : in_odd;
  assign magnitude_ahead = ahead_sample[7] ? 10'(-$signed(ahead_sample)) : 10'(ahead_sample);
  assign magnitude_behind = behind_sample[7] ? 10'(-$signed(behind_sample)) : 10'(behind_sample);

  always_comb begin
    if ((magnitude_ahead + (magnitude_ahead << 1)) < magnitude_behind) begin
      quarter = 2'd0;
    end else if (magnitude_ahead < magnitude_behind) begin
      quarter = 2'd1;
    end else if (magnitude_ahead < (magnitude_behind + (magnitude_behind << 1))) begin
      quarter = 2'd2;
    end else begin
      quarter = 2'd3;
    end
  end

  assign offset_now = (cross_early ? -4'sd4 : 4'sd0) + $signed({2'b00, quarter});

  // The counters see each crossing one cycle later, to split the crossing search from the mark
  // tests.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= 1'b0;
      crossing <= 1'b0;
    end else begin
      counted <= in_valid & ~clear;
      crossing <= crossing_now & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    offset <= offset_now;
  end

  // RUN LENGTHS
  logic [7:0]       run_count;         // quarters from the last crossing to the even sample
  logic [8:0]       run_sum;
  logic [7:0]       run_length;
  logic [7:0]       last_run;
  logic [8:0]       run_next;

  assign run_sum = 9'(run_count) + 9'($signed(offset));
  assign run_length = run_sum[8] ? 8'hFF : run_sum[7:0];
  assign run_next = 9'(run_count) + 9'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= 8'hFF;
      last_run <= 8'hFF;
    end else if (clear | apply_format) begin
      run_count <= 8'hFF;
      last_run <= 8'hFF;
    end else if (crossing) begin
      run_count <= 8'(8'sd8 - 8'($signed(offset)));
      last_run <= run_length;
    end else if (counted) begin
      run_count <= run_next[8] ? 8'hFF : run_next[7:0];
    end
  end

  // MARK CANDIDATES
  // A DVD mark is one run near the longest plausible run seen (14T against 11T at most in data).
  // A CD mark is two long runs in a row (11T + 11T against 11T + 10T at most in data). Its test
  // is on the sum of the two runs, where the crossing between them cancels, against the longest
  // such sum seen; each run only has to pass a loose floor.
  logic             active_format;
  logic [7:0]       peak;
  logic [7:0]       threshold;
  logic [7:0]       run_floor;
  logic [7:0]       peak_limit;
  logic             run_plausible;
  logic             last_plausible;
  logic             candidate;
  logic             long_run;
  logic [7:0]       mark_length;
  logic [13:0]      peak_age;          // quarters since the peak last grew
  logic             mature;
  logic [14:0]      peak_age_next;
  logic [13:0]      peak_idle;         // quarters since the peak last grew or a run reached it
  logic [14:0]      peak_idle_next;
  logic             stale;

  always_comb begin
    if (active_format) begin
      run_plausible = (run_length >= 8'd32) & (run_length <= 8'd68);
      last_plausible = (last_run >= 8'd32) & (last_run <= 8'd68);
      mark_length = run_length + last_run;
      long_run = crossing & run_plausible & last_plausible & (mark_length >= threshold)
               & (run_length >= run_floor) & (last_run >= run_floor);
    end else begin
      run_plausible = (run_length >= 8'd44) & (run_length <= 8'd88);
      last_plausible = 1'b1;
      mark_length = run_length;
      long_run = crossing & run_plausible & (run_length >= threshold);
    end
  end

  // A run only counts as a mark once the peak has stood for a whole frame at the slowest rate,
  // so the peak is known to come from a mark and not from data. Growth within the threshold
  // band is mark jitter and does not restart the wait.
  assign mature = peak_age >= (active_format ? FRAME_CD : FRAME_DVD);
  assign candidate = long_run & mature;
  assign peak_age_next = 15'(peak_age) + 15'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_age <= 14'd0;
    end else if (clear | apply_format | saturated | stale) begin
      peak_age <= 14'd0;
    end else if (crossing & run_plausible & last_plausible & (mark_length > peak_limit)) begin
      peak_age <= 14'd0;
    end else if (counted) begin
      peak_age <= peak_age_next[14] ? SPACING_LIMIT : peak_age_next[13:0];
    end
  end

  // SPACING WINDOW
  logic [13:0]      since_reference;   // quarters from the reference mark to the even sample
  logic             reference_valid;
  logic [7:0]       reference_length;
  logic [14:0]      spacing_sum;
  logic [13:0]      spacing;
  logic [13:0]      expected;
  logic [13:0]      window_low;
  logic [13:0]      window_high;
  logic             too_short;
  logic             in_window;
  logic             accept;
  logic             set_reference;
  logic [14:0]      since_next;

  assign spacing_sum = 15'(since_reference) + 15'($signed(offset));
  assign spacing = spacing_sum[14] ? SPACING_LIMIT : spacing_sum[13:0];
  assign too_short = reference_valid & (spacing < window_low);
  assign in_window = reference_valid & ~too_short & (spacing <= window_high);
  assign saturated = reference_valid & (since_reference == SPACING_LIMIT);
  assign apply_format = (format != active_format) & (candidate | saturated | ~reference_valid);
  assign accept = candidate & in_window & ~apply_format;
  assign set_reference = candidate & ~too_short & ~apply_format;
  assign since_next = 15'(since_reference) + 15'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_format <= 1'b0;
    end else if (clear | apply_format) begin
      active_format <= format;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reference <= 14'd0;
      reference_valid <= 1'b0;
      reference_length <= 8'd0;
    end else if (clear | apply_format) begin
      since_reference <= 14'd0;
      reference_valid <= 1'b0;
    end else if (set_reference) begin
      since_reference <= 14'(8'sd8 - 8'($signed(offset)));
      reference_valid <= 1'b1;
      reference_length <= mark_length;
    end else if (saturated) begin
      reference_valid <= 1'b0;
    end else if (counted) begin
      since_reference <= since_next[14] ? SPACING_LIMIT : since_next[13:0];
    end
  end

  // While no reference is held, a peak that no run has reached for 16,383 quarters (1.8 frames
  // at the slowest rate, where a mark's peak is reached every frame) came from noise or a defect
  // above the marks' reach, and is dropped, so that acquisition starts again on the marks.
  assign stale = ~reference_valid & (peak_idle == SPACING_LIMIT);
  assign peak_idle_next = 15'(peak_idle) + 15'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_idle <= 14'd0;
    end else if (clear | apply_format | saturated | stale) begin
      peak_idle <= 14'd0;
    end else if (long_run | (crossing & run_plausible & last_plausible & (mark_length > peak))) begin
      peak_idle <= 14'd0;
    end else if (counted) begin
      peak_idle <= peak_idle_next[14] ? SPACING_LIMIT : peak_idle_next[13:0];
    end
  end

  // The peak follows every mark that sets a reference, accepted or not. A mark that only renews
  // the reference must pull it down too, or after a step to a faster disc the peak stays above
  // the marks and no spacing is accepted to unlock. A CD peak moves half way, because a single
  // mark stretched by noise would otherwise set a threshold that the next marks miss.
  logic [7:0]       peak_average;

  assign peak_average = 8'((9'(peak) + 9'(mark_length) + 9'd1) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 8'd0;
    end else if (clear | apply_format | saturated | stale) begin
      peak <= 8'd0;
    end else if (set_reference) begin
      peak <= active_format ? peak_average : mark_length;
    end else if (crossing & run_plausible & last_plausible & (mark_length > peak)) begin
      peak <= mark_length;
    end
  end

  // Window centre: the reference mark's own length times 1488/14 (DVD, 106.25 used) or times
  // 588/22 (CD, 26.75 used), then plus and minus one sixteenth.
  always_ff @(posedge clk) begin
    threshold <= active_format ? (peak - (peak >> 5)) : (peak - (peak >> 3));
    run_floor <= (peak >> 1) - (peak >> 4);
    peak_limit <= active_format ? (peak + (peak >> 4)) : (peak + (peak >> 3));
    if (active_format) begin
      expected <= (14'(reference_length) << 4) + (14'(reference_length) << 3)
                + (14'(reference_length) << 1) + (14'(reference_length) >> 1)
                + (14'(reference_length) >> 2);
    end else begin
      expected <= (14'(reference_length) << 6) + (14'(reference_length) << 5)
                + (14'(reference_length) << 3) + (14'(reference_length) << 1)
                + (14'(reference_length) >> 2);
    end
    window_low <= expected - (expected >> 4);
    window_high <= expected + (expected >> 4);
  end

  // STEP FROM SPACING
  // A serial shift-and-add multiply, one spacing bit a cycle; marks are hundreds of cycles apart.
  // It starts one cycle after the accept, to keep the mark test off the wide load.
  logic             start_product;
  logic             reference_only;    // a new reference without an accepted spacing
  logic [13:0]      accepted_spacing;
  logic [13:0]      multiplier;
  logic [32:0]      addend;
  logic [32:0]      product;
  logic [3:0]       product_count;
  logic             product_busy;
  logic             product_done;
  logic             pair_agrees;
  logic             step_mismatch;
  logic [15:0]      new_step;
  logic [15:0]      last_step;
  logic             last_step_valid;
  logic [1:0]       mismatch_count;
  logic [16:0]      last_difference;
  logic [16:0]      nco_difference;
  logic [16:0]      last_magnitude;
  logic [16:0]      nco_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_product <= 1'b0;
      reference_only <= 1'b0;
    end else begin
      start_product <= accept & ~clear;
      reference_only <= set_reference & ~accept & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    accepted_spacing <= spacing;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_busy <= 1'b0;
      product_done <= 1'b0;
      product_count <= 4'd0;
    end else if (clear) begin
      product_busy <= 1'b0;
      product_done <= 1'b0;
      product_count <= 4'd0;
    end else if (start_product) begin
      product_busy <= 1'b1;
      product_done <= 1'b0;
      product_count <= 4'd0;
    end else if (product_busy) begin
      product_count <= product_count + 4'd1;
      product_busy <= product_count != 4'd13;
      product_done <= product_count == 4'd13;
    end else begin
      product_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_product) begin
      multiplier <= accepted_spacing;
      addend <= 33'(active_format ? SCALE_CD : SCALE_DVD);
      product <= 33'd0;
    end else if (product_busy) begin
      multiplier <= multiplier >> 1;
      addend <= addend << 1;
      product <= multiplier[0] ? (product + addend) : product;
    end
  end

  assign new_step = 16'((product + 33'h8000) >> 16);
  assign last_difference = 17'(new_step) - 17'(last_step);
  assign nco_difference = 17'(new_step) - 17'(nco_step);
  assign last_magnitude = last_difference[16] ? -last_difference : last_difference;
  assign nco_magnitude = nco_difference[16] ? -nco_difference : nco_difference;
  assign pair_agrees = last_step_valid & (last_magnitude <= 17'(last_step >> 8));
  assign step_mismatch = nco_magnitude > 17'(nco_step >> 6);

  // LOCK
  // Acquisition hands over after two spacings in a row that agree within 1/256, and only then
  // is the step changed, so one false spacing never reaches the NCO. Once locked the
  // step is left to the loop filter, and only four accepted spacings in a row that disagree
  // with it by more than 1/64 start acquisition again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_step <= STEP_RESET;
      freq_load <= 1'b0;
      locked <= 1'b0;
      last_step <= 16'd0;
      last_step_valid <= 1'b0;
      mismatch_count <= 2'd0;
    end else if (clear | apply_format) begin
      freq_load <= 1'b0;
      locked <= 1'b0;
      last_step_valid <= 1'b0;
      mismatch_count <= 2'd0;
    end else if (reference_only) begin
      freq_load <= 1'b0;
      last_step_valid <= 1'b0;
    end else if (product_done & ~locked) begin
      if (pair_agrees) begin
        freq_step <= new_step;
      end
      freq_load <= pair_agrees;
      locked <= pair_agrees;
      last_step <= new_step;
      last_step_valid <= 1'b1;
    end else if (product_done & locked) begin
      freq_load <= 1'b0;
      if (~step_mismatch) begin
        mismatch_count <= 2'd0;
      end else if (mismatch_count == 2'd3) begin
        locked <= 1'b0;
        last_step_valid <= 1'b0;
        mismatch_count <= 2'd0;
      end else begin
        mismatch_count <= mismatch_count + 2'd1;
      end
    end else begin
      freq_load <= 1'b0;
    end
  end

endmodule
