/if (step_sum < 34'sd0) begin/,/^    end$/c\    step_clamped = step_sum[15:0];
