--- a/tb/pollux_prml_tb.sv
+++ b/tb/pollux_prml_tb.sv
@@ -3142,6 +3142,86 @@
     end_run();
   endtask
 
+  // TEST: REFCHANGE
+  // The levels adapt alone on a clean disc while REF_SHIFT moves from 15 to 0, at a different
+  // point of the frame each time, and back to 15 once the levels have been read. Every word is
+  // judged, and after each change every LEVEL[p] must lie near L(p) x 64.
+  localparam int REF_CHANGES = 12;
+  localparam logic [15:0] ADAPT_GAIN_SLOW = 16'h00F2;  // REF_SHIFT 15
+  localparam logic [15:0] ADAPT_GAIN_FAST = 16'h0002;  // REF_SHIFT 0
+
+  // At REF_SHIFT 0 a level holds the latest sample of its pattern, and in six channel draws of
+  // each disc no level lay more than 68 units from the ideal. A half step added at REF_SHIFT 15
+  // and shifted at 0 moves a level by 256 units, so at least 188 out. The limit sits midway.
+  localparam real REF_CHANGE_LIMIT = 128.0;
+
+  task automatic ref_changes(input bit cd, input string label);
+    logic [15:0] value;
+    real worst = 0.0;
+    int failed = 0;
+    int errors_at_change = errors;
+    write_register(REG_CONTROL, cd ? 16'h000B : 16'h0009);
+
+    for (int n = 0; n < REF_CHANGES; n++) begin
+      real change_ns;
+      write_register(REG_ADAPT_GAIN, ADAPT_GAIN_SLOW);
+      wait_frames(1);
+      wait_us((real'(n * 7 % REF_CHANGES) + 0.5) / REF_CHANGES * frame_ns() / 1000.0);
+      if (n > 0 && errors > errors_at_change) failed++;
+      errors_at_change = errors;
+      change_ns = $realtime;
+      write_register(REG_ADAPT_GAIN, ADAPT_GAIN_FAST);
+      wait_frames(1);
+
+      // every level
+      for (int p = 0; p < 12; p++) begin
+        real distance;
+        read_register(REG_LEVEL + 8'(p), value);
+        distance = magnitude(real'($signed(value)) / 64.0 - TARGET_LEVEL[p]);
+        if (distance > worst) worst = distance;
+        if (distance > REF_CHANGE_LIMIT)
+          report_error($sformatf("%s, change %0d: LEVEL[%0d] reads %h, %0.1f units from %0d x 64", label, n, p, value,
+                                 distance, TARGET_LEVEL[p]));
+      end
+      $display("%s change %0d at %0.1f us, worst level so far %0.1f units", label, n, change_ns / 1000.0, worst);
+    end
+
+    // Errors after a change can surface until the next one, so each change is counted as failed
+    // when any error falls between its write and the next change's.
+    write_register(REG_ADAPT_GAIN, ADAPT_GAIN_SLOW);
+    wait_frames(2);
+    if (errors > errors_at_change) failed++;
+    $display("FIGURE ref_changes_%s %0d", label, REF_CHANGES);
+    $display("FIGURE ref_changes_failed_%s %0d", label, failed);
+    $display("FIGURE ref_change_level_worst_units_%s %0.1f", label, worst);
+  endtask
+
+  // The CD half runs as a second test of the list, from its own power-up
+  task automatic test_refchange();
+    bit last = !more_tests;
+    minimum_frames = 2 * REF_CHANGES + 2;
+    watchdog_us = 800.0;
+    acquisition_bits = 12000.0;
+    set_channel(RATE_DVD4X, 0, 1.32, 15);
+    power_up();
+    wait_aligned();
+    ref_changes(0, "dvd");
+    more_tests = 1;
+    end_run();
+
+    next_test();
+    more_tests = !last;
+    minimum_frames = 2 * REF_CHANGES + 2;
+    watchdog_us = 400.0;
+    acquisition_bits = 12000.0;
+    set_channel(RATE_CD24X, 1, 1.32, 15);
+    power_up();
+    set_format(1);
+    wait_aligned();
+    ref_changes(1, "cd");
+    end_run();
+  endtask
+
 `ifdef LOOP_PROBES
   // LOOP PROBES
   // These blocks read signals inside the design, which the sign-off bench must not do and which
@@ -3606,6 +3686,7 @@
       "refshift": test_refshift();
       "levels": test_levels();
       "ratestep": test_ratestep();
+      "refchange": test_refchange();
 `ifdef LOOP_PROBES
       "loopclamp": test_loopclamp();
       "latency": test_latency();
