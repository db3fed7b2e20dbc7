diff --git a/rtl/dcn_offset.sv b/rtl/dcn_offset.sv
index d5a9663..89fee6a 100644
--- a/rtl/dcn_offset.sv
+++ b/rtl/dcn_offset.sv
@@ -78,9 +78,8 @@ module dcn_offset
   end
 
   // TIE-OFFS
-  // Scan chains are stitched in the layout; the spare outputs stay for the ECOs.
+  // Scan chains are stitched in the layout; spare_out[1] stays for a later ECO.
   assign scan_out = 4'b0000;
-  assign spare_out = 2'b00;
 
   // OFFSET AND MASK BUFFER
   logic               buffer_read;
@@ -205,6 +204,7 @@ module dcn_offset
   logic [LANE_W-1:0]    result_lane;
   logic [CHANNEL_W-1:0] result_channel;
   logic                 result_end;
+  logic                 saturation;
 
   dcn_offset_requant #(
     .LANE_W    (LANE_W),
@@ -235,9 +235,23 @@ module dcn_offset
     .result_group   (result_group),
     .result_lane    (result_lane),
     .result_channel (result_channel),
-    .result_end     (result_end)
+    .result_end     (result_end),
+    .saturation     (saturation)
   );
 
+  // SATURATION PORT FLOP
+  logic saturation_q;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      saturation_q <= 1'b0;
+    end else begin
+      saturation_q <= saturation;
+    end
+  end
+
+  assign spare_out = {1'b0, saturation_q};
+
   // PASS-1 ROWS AND PASS-2 BEATS
   dcn_offset_result #(
     .LANE_W    (LANE_W),
diff --git a/rtl/dcn_offset_requant.sv b/rtl/dcn_offset_requant.sv
index b6eb66e..8ce893b 100644
--- a/rtl/dcn_offset_requant.sv
+++ b/rtl/dcn_offset_requant.sv
@@ -34,7 +34,8 @@ module dcn_offset_requant
   output logic [GROUP_W-1:0]   result_group,
   output logic [LANE_W-1:0]    result_lane,
   output logic [CHANNEL_W-1:0] result_channel,
-  output logic                 result_end
+  output logic                 result_end,
+  output logic                 saturation                    // a real channel saturated
 );
 
   localparam int TAG_W = 1 + PIXEL_W + GROUP_W + LANE_W + CHANNEL_W + 1;
@@ -187,6 +188,25 @@ module dcn_offset_requant
     end
   end
 
+  // R5: SATURATION PULSE
+  // Padding channels are left out, because their weights are never written and hold
+  // power-up contents.
+  logic                 r4_pass;
+  logic [CHANNEL_W-1:0] r4_channel;
+  logic                 real_channel;
+
+  assign r4_pass = tag[4][TAG_W-1];
+  assign r4_channel = tag[4][CHANNEL_W:1];
+  assign real_channel = r4_pass ? r4_channel < CHANNEL_W'(PASS2_CHANNELS) : r4_channel < CHANNEL_W'(PASS1_CHANNELS);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturation <= 1'b0;
+    end else begin
+      saturation <= valid[4] & saturated & real_channel;
+    end
+  end
+
   // CHECKS
   single_port_tables : assert property (@(posedge clk) disable iff (!rst_n)
     (write & read) == 2'b00)
diff --git a/rtl/dcn_sequencer.sv b/rtl/dcn_sequencer.sv
index ad5e2d5..c259c53 100644
--- a/rtl/dcn_sequencer.sv
+++ b/rtl/dcn_sequencer.sv
@@ -6,7 +6,7 @@ module dcn_sequencer
   input  logic                reset_n,
   input  logic                scan_en,
   input  logic                command,                   // decide the crossing command now
-  // Bit 1 is the saturation-flag clear of a later revision.
+  // Bit 1, the saturation-flag clear, is read at the top level.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0]          command_bits,              // from pclk, steady while decided
   /* verilator lint_on UNUSEDSIGNAL */
@@ -38,7 +38,7 @@ module dcn_sequencer
 
   // JOB CONTROL
   // A start is taken only while idle with a whole parameter set; a command
-  // without the start bit is always taken and does nothing yet.
+  // without the start bit is always taken, and the top level reads its clear.
   logic start_accepted;
   logic job_end;
 
diff --git a/rtl/dcn_top.sv b/rtl/dcn_top.sv
index 208d320..c5d1267 100644
--- a/rtl/dcn_top.sv
+++ b/rtl/dcn_top.sv
@@ -158,6 +158,28 @@ module dcn_top
     .q   (core_in_reset_apb)
   );
 
+  // SATURATION FLAG
+  // Set by the offset partition's pulse on spare_out[0] and cleared by a
+  // command with bit 1 and without the start bit. A pulse in the cycle of a
+  // clear leaves the flag set.
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [1:0] offset_spare;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic       saturation_clear;
+  logic       saturation_flag;
+
+  assign saturation_clear = command & command_bits[1] & ~command_bits[0];
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      saturation_flag <= 1'b0;
+    end else if (offset_spare[0]) begin
+      saturation_flag <= 1'b1;
+    end else if (saturation_clear) begin
+      saturation_flag <= 1'b0;
+    end
+  end
+
   // SEQUENCER
   logic                 params_complete;
   logic                 job_start;
@@ -181,8 +203,7 @@ module dcn_top
   logic                 cmd_window;
   logic [3:0]           cmd_edge;
 
-  // The saturation flag of a later revision takes bit 3.
-  assign status_core = {tiles_done, 1'b0, params_complete, feature_framing_error | weight_framing_error, busy};
+  assign status_core = {tiles_done, saturation_flag, params_complete, feature_framing_error | weight_framing_error, busy};
 
   dcn_sequencer u_sequencer (
     .clk             (clk),
@@ -417,7 +438,7 @@ module dcn_top
     .scan_in         (4'b0000),
     .scan_out        (),
     .spare_in        (2'b00),
-    .spare_out       (),
+    .spare_out       (offset_spare),
     .cmd_valid       (cmd_valid),
     .cmd_pass        (cmd_pass),
     .cmd_pixel       (cmd_pixel),
