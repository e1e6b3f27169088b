--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -33,6 +33,7 @@
   input  logic               tag_error,
   input  logic               sync_missed,
   input  logic [15:0]        nco_step,
+  input  logic [15:0]        loop_freq,
   input  logic [15:0]        frame_count,
 
   output logic               tap_write_enable,
@@ -57,6 +58,7 @@
   localparam logic [7:0] ADDRESS_ADAPT_GAIN  = 8'h04;
   localparam logic [7:0] ADDRESS_NCO_STEP    = 8'h05;
   localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h06;
+  localparam logic [7:0] ADDRESS_LOOP_FREQ   = 8'h07;
 
   // CROSSINGS
   // The request passes four flops and ring_ready two, so a fall of ring_ready is seen here
@@ -206,6 +208,7 @@
         ADDRESS_ADAPT_GAIN:  read_value = {8'd0, adapt_gain};
         ADDRESS_NCO_STEP:    read_value = nco_step;
         ADDRESS_FRAME_COUNT: read_value = frame_count;
+        ADDRESS_LOOP_FREQ:   read_value = loop_freq;
         default:             read_value = '0;
       endcase
     end
--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -10,7 +10,8 @@
   input  logic        locked,
   input  logic [3:0]  kp_shift,
   input  logic [3:0]  ki_shift,
-  output logic [15:0] nco_step       // u2.14 ADC samples per channel bit
+  output logic [15:0] nco_step,      // u2.14 ADC samples per channel bit
+  output logic [15:0] loop_freq      // u2.14, integrator without the proportional term
 );
 
   localparam logic [15:0] STEP_RESET = 16'h55A9;            // 140 MS/s over 104.6 Mb/s
@@ -89,6 +90,8 @@
     end
   end
 
+  assign loop_freq = integral[27:12];
+
   // NCO STEP
   always_ff @(posedge step_clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/pollux_prml.sv
+++ b/rtl/pollux_prml.sv
@@ -112,6 +112,7 @@
   logic        freq_load;
   logic        locked;
   logic [15:0] nco_step;
+  logic [15:0] loop_freq;
   logic        itp_valid;
   logic [9:0]  itp_sample0;
   logic [9:0]  itp_sample1;
@@ -212,7 +213,8 @@
     .locked      (locked),
     .kp_shift    (kp_shift),
     .ki_shift    (ki_shift),
-    .nco_step    (nco_step)
+    .nco_step    (nco_step),
+    .loop_freq   (loop_freq)
   );
 
   // DETECTOR
@@ -432,6 +434,7 @@
     .tag_error          (tag_error_in | tag_error_out),
     .sync_missed        (sync_missed),
     .nco_step           (nco_step),
+    .loop_freq          (loop_freq),
     .frame_count        (frame_count),
     .tap_write_enable   (tap_write_enable),
     .tap_write_index    (tap_write_index),
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -121,7 +121,7 @@
   // Same map as cfg_regs, so an unmapped address is answered without a request
   always_comb begin
     case (in_data[7:4])
-      4'h0:    address_mapped = in_data[3:0] <= 4'h6;
+      4'h0:    address_mapped = in_data[3:0] <= 4'h7;
       4'h1:    address_mapped = in_data[3:0] != 4'hF;
       4'h2:    address_mapped = in_data[3:0] <= 4'hB;
       default: address_mapped = 1'b0;
