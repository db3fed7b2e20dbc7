diff --git a/rtl/dcn_offset.sv b/rtl/dcn_offset.sv
index f52d169..9140d73 100644
--- a/rtl/dcn_offset.sv
+++ b/rtl/dcn_offset.sv
@@ -7,11 +7,12 @@ module dcn_offset
   input  logic                      scan_en,
   input  logic [3:0]                scan_in,
   output logic [3:0]                scan_out,
-  // spare_in[1] stays for a later ECO.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0]                spare_in,
   /* verilator lint_on UNUSEDSIGNAL */
   (* keep *) output logic [1:0]     spare_out,
+  input  logic                      replicate_edge,      // edge convention of the running job
+  output logic                      saturation_pulse,    // a real channel saturated
 
   input  logic                      cmd_valid,
   input  logic                      cmd_pass,
@@ -81,14 +82,17 @@ module dcn_offset
   end
 
   // TIE-OFFS
-  // Scan chains are stitched in the layout; spare_out[1] stays for a later ECO.
+  // Scan chains are stitched in the layout; the spare ports stay for the ECOs.
+  // The second and third ECOs have ports of their own, so that all four spare
+  // ports are free at freeze.
   assign scan_out = 4'b0000;
+  assign spare_out = 2'b00;
 
   // EDGE CONVENTION PORT FLOP
-  logic replicate_edge;
+  logic replicate_edge_q;
 
   always_ff @(posedge clk) begin
-    replicate_edge <= spare_in[0];
+    replicate_edge_q <= replicate_edge;
   end
 
   // OFFSET AND MASK BUFFER
@@ -118,7 +122,7 @@ module dcn_offset
   dcn_offset_address u_address (
     .clk             (clk),
     .rst_n           (reset_n),
-    .replicate_edge  (replicate_edge),
+    .replicate_edge  (replicate_edge_q),
     .cmd_valid       (cmd_valid),
     .cmd_pass        (cmd_pass),
     .cmd_pixel       (cmd_pixel),
@@ -261,7 +265,7 @@ module dcn_offset
     end
   end
 
-  assign spare_out = {1'b0, saturation_q};
+  assign saturation_pulse = saturation_q;
 
   // PASS-1 ROWS AND PASS-2 BEATS
   dcn_offset_result #(
diff --git a/rtl/dcn_top.sv b/rtl/dcn_top.sv
index 98247ea..6d808bc 100644
--- a/rtl/dcn_top.sv
+++ b/rtl/dcn_top.sv
@@ -165,21 +165,19 @@ module dcn_top
   );
 
   // SATURATION FLAG
-  // Set by the offset partition's pulse on spare_out[0] and cleared by a
-  // command with bit 1 and without the start bit. A pulse in the cycle of a
-  // clear leaves the flag set.
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic [1:0] offset_spare;
-  /* verilator lint_on UNUSEDSIGNAL */
-  logic       saturation_clear;
-  logic       saturation_flag;
+  // Set by the offset partition's saturation pulse and cleared by a command
+  // with bit 1 and without the start bit. A pulse in the cycle of a clear
+  // leaves the flag set.
+  logic offset_saturation;
+  logic saturation_clear;
+  logic saturation_flag;
 
   assign saturation_clear = command & command_bits[1] & ~command_bits[0];
 
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
       saturation_flag <= 1'b0;
-    end else if (offset_spare[0]) begin
+    end else if (offset_saturation) begin
       saturation_flag <= 1'b1;
     end else if (saturation_clear) begin
       saturation_flag <= 1'b0;
@@ -247,7 +245,7 @@ module dcn_top
   // flops, and no flop here has a reset pin, because the metal-only change
   // builds them from spare flops on free-running leaves.
   logic replicate_edge;
-  logic offset_replicate_edge;                           // beside the offset partition's spare pins
+  logic offset_replicate_edge;                           // beside the offset partition's pin
 
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
@@ -464,63 +462,65 @@ module dcn_top
 
   // OFFSET PARTITION
   dcn_offset u_offset (
-    .clk             (clk),
-    .rst_n           (partition_reset_n[4]),
-    .scan_en         (scan_en),
-    .scan_in         (4'b0000),
-    .scan_out        (),
-    .spare_in        ({1'b0, offset_replicate_edge}),
-    .spare_out       (offset_spare),
-    .cmd_valid       (cmd_valid),
-    .cmd_pass        (cmd_pass),
-    .cmd_pixel       (cmd_pixel),
-    .cmd_group       (cmd_group),
-    .cmd_tap         (cmd_tap),
-    .cmd_first       (cmd_first),
-    .cmd_last        (cmd_last),
-    .cmd_end         (cmd_end),
-    .cmd_window      (cmd_window),
-    .cmd_edge        (cmd_edge),
-    .pw_valid        (pw_valid),
-    .pw_table        (pw_table),
-    .pw_addr         (pw_addr),
-    .pw_data         (pw_data),
-    .bcw_valid       (bcw_valid),
-    .bcw_pass        (bcw_pass),
-    .bcw_tap         (bcw_tap),
-    .bcw_group       (bcw_group),
-    .bcw_first       (bcw_first),
-    .bcw_last        (bcw_last),
-    .bcw_window      (bcw_window),
-    .bcw_bank_addr   (bcw_bank_addr),
-    .bcw_corner_bank (bcw_corner_bank),
-    .bcw_weight      (bcw_weight),
-    .bcw_mask        (bcw_mask),
-    .bce_valid       (bce_valid),
-    .bce_pass        (bce_pass),
-    .bce_tap         (bce_tap),
-    .bce_group       (bce_group),
-    .bce_first       (bce_first),
-    .bce_last        (bce_last),
-    .bce_window      (bce_window),
-    .bce_bank_addr   (bce_bank_addr),
-    .bce_corner_bank (bce_corner_bank),
-    .bce_weight      (bce_weight),
-    .bce_mask        (bce_mask),
-    .ps0_valid       (ps_valid[0]),
-    .ps0_data        (ps_data[0]),
-    .ps1_valid       (ps_valid[1]),
-    .ps1_data        (ps_data[1]),
-    .ps2_valid       (ps_valid[2]),
-    .ps2_data        (ps_data[2]),
-    .ps3_valid       (ps_valid[3]),
-    .ps3_data        (ps_data[3]),
-    .rq_valid        (rq_valid),
-    .rq_data         (rq_data),
-    .rq_pixel        (rq_pixel),
-    .rq_group        (rq_group),
-    .rq_end          (rq_end),
-    .st_pass1_done   (st_pass1_done)
+    .clk              (clk),
+    .rst_n            (partition_reset_n[4]),
+    .scan_en          (scan_en),
+    .scan_in          (4'b0000),
+    .scan_out         (),
+    .spare_in         (2'b00),
+    .spare_out        (),
+    .replicate_edge   (offset_replicate_edge),
+    .saturation_pulse (offset_saturation),
+    .cmd_valid        (cmd_valid),
+    .cmd_pass         (cmd_pass),
+    .cmd_pixel        (cmd_pixel),
+    .cmd_group        (cmd_group),
+    .cmd_tap          (cmd_tap),
+    .cmd_first        (cmd_first),
+    .cmd_last         (cmd_last),
+    .cmd_end          (cmd_end),
+    .cmd_window       (cmd_window),
+    .cmd_edge         (cmd_edge),
+    .pw_valid         (pw_valid),
+    .pw_table         (pw_table),
+    .pw_addr          (pw_addr),
+    .pw_data          (pw_data),
+    .bcw_valid        (bcw_valid),
+    .bcw_pass         (bcw_pass),
+    .bcw_tap          (bcw_tap),
+    .bcw_group        (bcw_group),
+    .bcw_first        (bcw_first),
+    .bcw_last         (bcw_last),
+    .bcw_window       (bcw_window),
+    .bcw_bank_addr    (bcw_bank_addr),
+    .bcw_corner_bank  (bcw_corner_bank),
+    .bcw_weight       (bcw_weight),
+    .bcw_mask         (bcw_mask),
+    .bce_valid        (bce_valid),
+    .bce_pass         (bce_pass),
+    .bce_tap          (bce_tap),
+    .bce_group        (bce_group),
+    .bce_first        (bce_first),
+    .bce_last         (bce_last),
+    .bce_window       (bce_window),
+    .bce_bank_addr    (bce_bank_addr),
+    .bce_corner_bank  (bce_corner_bank),
+    .bce_weight       (bce_weight),
+    .bce_mask         (bce_mask),
+    .ps0_valid        (ps_valid[0]),
+    .ps0_data         (ps_data[0]),
+    .ps1_valid        (ps_valid[1]),
+    .ps1_data         (ps_data[1]),
+    .ps2_valid        (ps_valid[2]),
+    .ps2_data         (ps_data[2]),
+    .ps3_valid        (ps_valid[3]),
+    .ps3_data         (ps_data[3]),
+    .rq_valid         (rq_valid),
+    .rq_data          (rq_data),
+    .rq_pixel         (rq_pixel),
+    .rq_group         (rq_group),
+    .rq_end           (rq_end),
+    .st_pass1_done    (st_pass1_done)
   );
 
   dcn_tile u_tile2 (
