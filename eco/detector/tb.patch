diff --git a/tb/pollux_prml_tb.sv b/tb/pollux_prml_tb.sv
index dbdff38..ac9dd53 100644
--- a/tb/pollux_prml_tb.sv
+++ b/tb/pollux_prml_tb.sv
@@ -631,6 +631,8 @@ module pollux_prml_tb;
   int minimum_frames = 8;
   bit expect_locked = 1;
   real watchdog_us = 3000.0;
+  real test_start_ns = 0.0;
+  bit more_tests = 0;                  // another test follows in this run
   bit finished = 0;
 
   task automatic summary();
@@ -657,8 +659,9 @@ module pollux_prml_tb;
     if (expect_locked && !status[STATUS_LOCKED]) report_error("STATUS.LOCKED is clear at the end of the run");
     if (frames_checked < minimum_frames)
       report_error($sformatf("only %0d frames were checked, %0d needed", frames_checked, minimum_frames));
-    finished = 1;
     summary();
+    if (more_tests) return;
+    finished = 1;
     errors += u_ring.errors;
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
@@ -667,7 +670,7 @@ module pollux_prml_tb;
 
   initial begin
     #10;
-    while ($realtime < watchdog_us * 1000.0) #1000;
+    while ($realtime - test_start_ns < watchdog_us * 1000.0) #1000;
     if (!finished) begin
       finished = 1;
       report_error($sformatf("watchdog: test %s did not finish within %0.0f us", test_name, watchdog_us));
@@ -677,6 +680,35 @@ module pollux_prml_tb;
     end
   end
 
+  // A later test of the same run starts from the bench's defaults and its own power-up. Errors and
+  // the ring master's checks carry over to the one verdict at the end.
+  task automatic next_test();
+    stop_checking();
+    polling = 0;
+    pattern_checking = 0;
+    u_ring.wait_idle();
+    u_channel.hold = 0;
+    u_channel.repeat_on = 0;
+    u_channel.signal_on = 1;
+    adc_clock_running = 1;
+    core_clock_running = 1;
+    test_mode = 1'b0;
+    output_cd = 0;
+    minimum_frames = 8;
+    expect_locked = 1;
+    acquisition_bits = 24000.0;
+    frames_checked = 0;
+    words_checked = 0;
+    bits_checked = 0;
+    short_words_checked = 0;
+    fill_bits_checked = 0;
+    words_skipped = 0;
+    acquisition_drops = 0;
+    mark_restarts.delete();
+    flywheel_restarts.delete();
+    test_start_ns = $realtime;
+  endtask
+
   // CHANNEL SET-UP
   // +seed=N draws another channel for the same test, +noise=X sets another noise level (LSB rms)
   task automatic set_channel(input real mbps, input bit cd, input real sigma, input int seed);
@@ -1982,15 +2014,16 @@ module pollux_prml_tb;
     write_register(REG_ADAPT_GAIN, ADAPT_GAIN_RESET);
   endtask
 
-  // REF_SHIFT 0 on a path of one repeated pattern: both samples of every pair update its level from
-  // the old value, so each update adds 2 (64 y - old level), saturated to 16 bits. From a start
-  // 160 units toward 0 the first update saturates. The update may use a level a few pairs old,
-  // since the pattern recurs in every pair, but every value after the start then lies on the
-  // lattice of the limit plus multiples of 2 (64 y - limit).
+  // REF_SHIFT 0 on a path of one repeated pattern: both samples of every pair select its level and
+  // only the newer one's update is taken, so each pair adds 64 y - old level, saturated to 16 bits.
+  // The update may use a level a few pairs old, since the pattern recurs in every pair. From a
+  // start 160 units toward 0 the first update lands on 64 y and those that still use the start
+  // saturate, so every value after the start lies on the lattice of the limit plus multiples of
+  // 64 y - limit.
   task automatic level_saturation(input string level_set, input int y, input int pattern);
     int start = designed_level(level_set, pattern, y) * 64;
     int limit = (y > 0) ? 32767 : -32768;
-    int spacing = 2 * (64 * y - limit);
+    int spacing = 64 * y - limit;
     logic [15:0] value;
     int level;
     write_levels(level_set, y);
@@ -2767,6 +2800,135 @@ module pollux_prml_tb;
     wait_frames(minimum_frames);
   endtask
 
+  // TEST: BLANK
+  // An unrecorded stretch: both lanes carry only noise of 1 LSB rms, rounded, for longer than the
+  // spacing counter takes to saturate (16,383 quarter samples), and then the disc returns. LOCKED
+  // must rise within a few frames and the words must match the disc. The blank lies at fixed
+  // times, so the lanes carry the same samples whatever the design does. The seed is chosen so
+  // that the noise unlocks the loop 75 us into the blank, gives no candidate from then until the
+  // spacing counter saturates 174 us into it, and 0.5 us later holds a run of one sign of 88
+  // quarter samples, above 8/7 of the disc's 14T run. The disc returns 5 us after that run.
+  localparam real BLANK_START_US = 100.0;
+  localparam real BLANK_US = 180.0;
+  localparam real RELOCK_FRAMES = 8.0;
+
+  task automatic test_blank();
+    logic [15:0] status;
+    real disc_noise;
+    real returned;
+    minimum_frames = 3;
+    watchdog_us = 600.0;
+    acquisition_bits = 12000.0;
+    set_channel(RATE_DVD4X, 0, 1.32, 37014);
+    power_up();
+    wait_us(BLANK_START_US - 2.0 - $realtime / 1000.0);
+    expect_status(16'h0001 << STATUS_LOCKED, 16'h0001 << STATUS_LOCKED, "before the blank");
+
+    // blank
+    #(BLANK_START_US * 1000.0 - $realtime);
+    stop_checking();
+    disc_noise = u_channel.noise_rms;
+    u_channel.signal_on = 0;
+    u_channel.noise_rms = 1.0;
+    wait_us(BLANK_US);
+    u_channel.signal_on = 1;
+    u_channel.noise_rms = disc_noise;
+    restart_checking();
+
+    // hand-over on the returned disc
+    returned = $realtime;
+    status = 16'h0000;
+    while (!status[STATUS_LOCKED] && $realtime - returned < RELOCK_FRAMES * frame_ns())
+      read_register(REG_STATUS, status);
+    $display("STATUS %h, %0.1f us after the disc returned", status, ($realtime - returned) / 1000.0);
+    if (status[STATUS_LOCKED]) begin
+      $display("FIGURE blank_relock_us %0.1f", ($realtime - returned) / 1000.0);
+      wait_aligned();
+      wait_frames(minimum_frames);
+    end else begin
+      report_error($sformatf("LOCKED not set within %0.0f frames after the disc returned (STATUS %h)", RELOCK_FRAMES, status));
+      wait_us(8.0 * frame_ns() / 1000.0);
+    end
+    end_run();
+  endtask
+
+  // TEST: REFSHIFT
+  // REF_SHIFT 0 on a clean disc once the levels have adapted at the reset REF_SHIFT. In every long
+  // run both samples of a pair select 00000 or 11111, and every word is judged.
+  task automatic test_refshift();
+    minimum_frames = 9;
+    watchdog_us = 500.0;
+    acquisition_bits = 12000.0;
+    set_channel(RATE_DVD4X, 0, 1.32, 15);
+    power_up();
+    wait_aligned();
+    wait_frames(1);
+    write_register(REG_ADAPT_GAIN, 16'h0002);
+    expect_register(REG_ADAPT_GAIN, 16'h0002, "after a write of REF_SHIFT 0 and LMS_SHIFT 2");
+    wait_frames(minimum_frames - 1);
+    end_run();
+  endtask
+
+  // TEST: LEVELS
+  // A clean disc at full rate, where a long mark holds 00000 or 11111 for up to five pairs in a
+  // row. At REF_SHIFT 0 and then 1, LEVEL[0] and LEVEL[11] are read every half frame and must stay
+  // near the ideal, and every word is judged.
+  localparam int LEVEL_READS = 16;
+  localparam int LEVEL_SETTLE_FRAMES = 20;
+
+  // At REF_SHIFT 0 a level holds the latest sample of its pattern. On this disc, once the taps
+  // have settled, the samples of 00000 and 11111 lie within 21 units of the ideal, so the limit
+  // leaves 3 units above that spread. Updates computed from a level three pairs old overshoot on
+  // long marks, often by 40 units or more.
+  localparam real LEVEL_LIMIT = 24.0;
+
+  task automatic level_reads(input logic [15:0] gain, input string label);
+    int patterns [2] = '{0, 11};
+    logic [15:0] value;
+    real start;
+    real wait_ns;
+    real worst = 0.0;
+    write_register(REG_ADAPT_GAIN, gain);
+    expect_register(REG_ADAPT_GAIN, gain, $sformatf("after a write of ADAPT_GAIN %h", gain));
+    wait_frames(2);
+
+    start = $realtime;
+    for (int n = 0; n < LEVEL_READS; n++) begin
+      wait_ns = start + n * frame_ns() / 2.0 - $realtime;
+      if (wait_ns > 0.0) #(wait_ns);
+      foreach (patterns[i]) begin
+        int p = patterns[i];
+        real distance;
+        read_register(REG_LEVEL + 8'(p), value);
+        distance = magnitude(real'($signed(value)) / 64.0 - TARGET_LEVEL[p]);
+        if (distance > worst) worst = distance;
+        if (distance > LEVEL_LIMIT)
+          report_error($sformatf("%s, read %0d: LEVEL[%0d] reads %h, %0.1f units from %0d x 64", label, n, p, value,
+                                 distance, TARGET_LEVEL[p]));
+      end
+    end
+    $display("FIGURE level_worst_units_%s %0.1f", label, worst);
+  endtask
+
+  // The taps settle about 150 us after reset at this rate, and until then the samples of 00000 and
+  // 11111 spread up to 55 units, so the reads wait LEVEL_SETTLE_FRAMES at the reset REF_SHIFT.
+  task automatic test_levels();
+    minimum_frames = LEVEL_SETTLE_FRAMES + LEVEL_READS + 2;
+    watchdog_us = 600.0;
+    acquisition_bits = 12000.0;
+    set_channel(RATE_FULL, 0, 1.32, 7);
+    u_channel.mark_shift = 0.0;
+    u_channel.noise_rms = 0.0;
+    power_up();
+    wait_aligned();
+    expect_status(16'h0001 << STATUS_LOCKED, 16'h0001 << STATUS_LOCKED, "once the words match");
+    wait_frames(LEVEL_SETTLE_FRAMES);
+    level_reads(16'h0002, "shift0");
+    level_reads(16'h0012, "shift1");
+    $display("FIGURE level_reads %0d", LEVEL_READS);
+    end_run();
+  endtask
+
 `ifdef LOOP_PROBES
   // LOOP PROBES
   // These blocks read signals inside the design, which the sign-off bench must not do and which
@@ -3213,11 +3375,7 @@ module pollux_prml_tb;
 `endif
 
   // TEST SELECTION
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    u_ring.verbose = $test$plusargs("verbose");
-    void'($value$plusargs("print_errors=%d", error_print_limit));
-    $display("test %s, clk_core %0.3f ns", test_name, core_period_ns);
+  task automatic run_test();
     case (test_name)
       "workload": test_workload();
       "dvd4x": test_dvd4x();
@@ -3231,6 +3389,9 @@ module pollux_prml_tb;
       "testmode": test_testmode();
       "lmsshift": test_lmsshift();
       "loopfreq": test_loopfreq();
+      "blank": test_blank();
+      "refshift": test_refshift();
+      "levels": test_levels();
 `ifdef LOOP_PROBES
       "loopclamp": test_loopclamp();
       "latency": test_latency();
@@ -3247,6 +3408,29 @@ module pollux_prml_tb;
         end_run();
       end
     endcase
+  endtask
+
+  // +test=A,B runs test A and then test B
+  initial begin
+    string list;
+    string names [$];
+    int first = 0;
+    if (!$value$plusargs("test=%s", list)) list = "workload";
+    u_ring.verbose = $test$plusargs("verbose");
+    void'($value$plusargs("print_errors=%d", error_print_limit));
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+    foreach (names[n]) begin
+      test_name = names[n];
+      more_tests = (n < names.size() - 1);
+      if (n > 0) next_test();
+      $display("test %s, clk_core %0.3f ns", test_name, core_period_ns);
+      run_test();
+    end
   end
 
 endmodule
