--- a/tb/pollux_prml_tb.sv
+++ b/tb/pollux_prml_tb.sv
@@ -2929,6 +2929,174 @@
     end_run();
   endtask
 
+  // TEST: RATESTEP
+  // A clean CD at 24x whose channel rate steps up by 3.0% and back, several times. A step of 3%
+  // or more must unlock the frequency detector, which then hands over at the new rate, and the
+  // words after the hand-over are judged. The channel model keeps its phase across a rate change, so
+  // each step is in frequency only. Steps fall at a different point of the frame each time.
+  localparam real RATE_STEP_LOW = 103.72;
+  localparam real RATE_STEP_HIGH = 106.83;
+  localparam int RATE_STEP_PAIRS = 24;
+
+  // After a step up the new marks can stay under the candidate threshold, and the detector only
+  // starts again once the reference's spacing counter saturates: 16,383 quarter samples at
+  // 140 Msample/s. The first mark then sets the peak, which must hold a frame, the next mark is
+  // the reference, and four spacings a frame apart unlock it, so 7 frames more at most.
+  localparam real SATURATION_NS = 16383.0 / 4.0 / 0.140;
+  localparam real UNLOCK_FRAMES_AFTER_SATURATION = 7.0;
+  localparam real HANDOVER_FRAMES = 8.0;
+
+  // Bits are right half a frame after the hand-over, and after a slip the output unit may need
+  // three flywheel frames and the next mark before its flags match the disc again
+  localparam real WORDS_AFTER_FRAMES = 4.5;
+
+  // On a clean disc every spacing is exactly one frame, and the hand-over takes the step from two
+  // that agree within 1/256. The mean of the reads takes out the proportional term.
+  localparam real STEP_TOLERANCE = 1.0 / 256.0;
+  localparam int STEP_READS = 8;
+  localparam real STATUS_READ_NS = 1000.0;  // one ring read, about 0.7 us
+
+  int rate_step_failures = 0;
+  real unlock_worst [2] = '{0.0, 0.0};  // frames, up and down
+  real handover_worst = 0.0;
+  real step_error_worst = 0.0;
+
+  task automatic wait_lock_level(input bit level, input real limit_ns, output real seen_ns, output logic [15:0] status);
+    real start = $realtime;
+    seen_ns = -1.0;
+    do begin
+      read_register(REG_STATUS, status);
+      if (status[STATUS_LOCKED] == level) seen_ns = $realtime;
+    end while (seen_ns < 0.0 && $realtime - start < limit_ns);
+  endtask
+
+  task automatic step_registers(output real step_mean, output logic [15:0] frequency);
+    logic [15:0] value;
+    step_mean = 0.0;
+    for (int i = 0; i < STEP_READS; i++) begin
+      read_register(REG_NCO_STEP, value);
+      step_mean += value;
+    end
+    step_mean /= STEP_READS;
+    read_register(REG_LOOP_FREQ, frequency);
+  endtask
+
+  // Judging starts at end_ns, and the output must then reach a frame start within the checker's
+  // own deadline and give the frames asked for
+  task automatic judge_frames(input real end_ns, input int frames, input string label);
+    real deadline;
+    int target;
+    acquisition_bits = (end_ns > $realtime ? end_ns - $realtime : 0.0) * u_channel.rate_per_ns;
+    restart_checking();
+    deadline = sync_deadline_ns + frame_ns();
+    while (!(check_state == ALIGNED && judging()) && $realtime < deadline) @(negedge clk_core);
+    if (!(check_state == ALIGNED && judging())) begin
+      if (!sync_reported) report_error($sformatf("%s: the output found no frame start", label));
+      return;
+    end
+    target = frames_checked + frames;
+    deadline = $realtime + (frames + 1) * frame_ns();
+    while (frames_checked < target && $realtime < deadline) @(negedge clk_core);
+    if (frames_checked < target)
+      report_error($sformatf("%s: %0d of %0d frames judged", label, frames_checked + frames - target, frames));
+  endtask
+
+  // A step that fails leaves the loop on the old rate and the adapted state on bad decisions, so
+  // a core reset starts the next step from a fresh lock
+  task automatic rate_step_recover(input string label);
+    rate_step_failures++;
+    core_reset_pulse(u_channel.rate_per_ns * 1000.0, 1);
+    set_format(1);
+    judge_frames($realtime + 12000.0 / u_channel.rate_per_ns, 2, {label, ", after a core reset"});
+  endtask
+
+  task automatic rate_step(input int index, input real mbps);
+    string label = $sformatf("step %0d to %0.2f Mb/s", index, mbps);
+    int direction = (mbps > u_channel.rate_per_ns * 1000.0) ? 0 : 1;
+    logic [15:0] status;
+    logic [15:0] frequency;
+    real step_mean;
+    real nominal;
+    real start;
+    real fell;
+    real rose;
+    real unlock;
+    real handover;
+    real error;
+
+    stop_checking();
+    u_channel.set_rate(mbps);
+    nominal = nominal_step();
+    start = $realtime;
+
+    // unlock
+    wait_lock_level(0, SATURATION_NS + UNLOCK_FRAMES_AFTER_SATURATION * frame_ns() + STATUS_READ_NS, fell, status);
+    if (fell < 0.0) begin
+      unlock = ($realtime - start) / frame_ns();
+      step_registers(step_mean, frequency);
+      report_error($sformatf("%s: LOCKED still set %0.1f frames later (STATUS %h), NCO_STEP mean %0.1f, LOOP_FREQ %0d, new rate needs %0.1f",
+                             label, unlock, status, step_mean, frequency, nominal));
+      rate_step_recover(label);
+      return;
+    end
+    unlock = (fell - start) / frame_ns();
+    if (unlock > unlock_worst[direction]) unlock_worst[direction] = unlock;
+
+    // hand-over
+    wait_lock_level(1, HANDOVER_FRAMES * frame_ns() + STATUS_READ_NS, rose, status);
+    if (rose < 0.0) begin
+      report_error($sformatf("%s: LOCKED fell after %0.1f frames and was not set again within %0.0f frames (STATUS %h)",
+                             label, unlock, HANDOVER_FRAMES, status));
+      rate_step_recover(label);
+      return;
+    end
+    handover = (rose - fell) / frame_ns();
+    if (handover > handover_worst) handover_worst = handover;
+
+    // step at the new rate
+    wait_us(frame_ns() / 2000.0);
+    step_registers(step_mean, frequency);
+    error = (step_mean - nominal) / nominal;
+    if (magnitude(error) > step_error_worst) step_error_worst = magnitude(error);
+    $display("%s: LOCKED fell after %0.1f frames, rose %0.1f frames later; NCO_STEP mean %0.1f, LOOP_FREQ %0d, nominal %0.1f",
+             label, unlock, handover, step_mean, frequency, nominal);
+    if (magnitude(error) > STEP_TOLERANCE || magnitude(real'(frequency) - nominal) > STEP_TOLERANCE * nominal) begin
+      report_error($sformatf("%s: NCO_STEP mean %0.1f and LOOP_FREQ %0d after the hand-over, the new rate needs %0.1f",
+                             label, step_mean, frequency, nominal));
+      rate_step_recover(label);
+      return;
+    end
+
+    // words
+    judge_frames(rose + WORDS_AFTER_FRAMES * frame_ns(), 2, label);
+  endtask
+
+  task automatic test_ratestep();
+    real rates [2] = '{RATE_STEP_HIGH, RATE_STEP_LOW};
+    minimum_frames = 4 * RATE_STEP_PAIRS + 2;
+    watchdog_us = 10000.0;
+    acquisition_bits = 12000.0;
+    set_channel(RATE_STEP_LOW, 1, 1.32, 23);
+    u_channel.noise_rms = 0.0;
+    power_up();
+    set_format(1);
+    wait_aligned();
+    expect_status(16'h0001 << STATUS_LOCKED, 16'h0001 << STATUS_LOCKED, "once the words match");
+    wait_frames(2);
+
+    for (int k = 0; k < 2 * RATE_STEP_PAIRS; k++) begin
+      wait_us(real'(k * 5 % 8) / 8.0 * frame_ns() / 1000.0);
+      rate_step(k, rates[k % 2]);
+    end
+    $display("FIGURE rate_steps %0d", 2 * RATE_STEP_PAIRS);
+    $display("FIGURE rate_step_failures %0d", rate_step_failures);
+    $display("FIGURE rate_step_unlock_frames_up %0.1f", unlock_worst[0]);
+    $display("FIGURE rate_step_unlock_frames_down %0.1f", unlock_worst[1]);
+    $display("FIGURE rate_step_handover_frames %0.1f", handover_worst);
+    $display("FIGURE rate_step_error_ppm %0.0f", step_error_worst * 1.0e6);
+    end_run();
+  endtask
+
 `ifdef LOOP_PROBES
   // LOOP PROBES
   // These blocks read signals inside the design, which the sign-off bench must not do and which
@@ -3392,6 +3560,7 @@
       "blank": test_blank();
       "refshift": test_refshift();
       "levels": test_levels();
+      "ratestep": test_ratestep();
 `ifdef LOOP_PROBES
       "loopclamp": test_loopclamp();
       "latency": test_latency();
