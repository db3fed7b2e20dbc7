diff --git a/rtl/dcn_apb_regs.sv b/rtl/dcn_apb_regs.sv
index 07a57d5..09178ab 100644
--- a/rtl/dcn_apb_regs.sv
+++ b/rtl/dcn_apb_regs.sv
@@ -16,11 +16,13 @@ module dcn_apb_regs
   output logic        apb_pslverr,
   output logic        command_request,
   output logic [1:0]  command_bits,
+  output logic        command_replicate,                 // COMMAND[2], held with command_bits
   input  logic        command_acknowledge,
   input  logic        command_accepted,
   output logic        status_request,
   input  logic        status_acknowledge,
   input  logic [22:0] status_snapshot,                   // {tiles_done, saturation, params_complete, framing_error, busy}
+  input  logic        status_replicate,                  // clk flop, loaded with the snapshot
   input  logic        core_in_reset,
   output logic [9:0]  tiles_x,                           // frame width / 8
   output logic [9:0]  tiles_y,                           // frame height / 8
@@ -70,8 +72,8 @@ module dcn_apb_regs
   assign value_ok = register_index == REG_TILES ? tile_count_ok : frame_size_ok;
 
   // STATUS WORD
-  function automatic logic [31:0] status_word(input logic [22:0] snapshot);
-    return {5'd0, snapshot[22:4], 3'd0, snapshot[3], snapshot[2], snapshot[1], 1'b0, snapshot[0]};
+  function automatic logic [31:0] status_word(input logic [22:0] snapshot, input logic replicate_edge);
+    return {5'd0, snapshot[22:4], 2'd0, replicate_edge, snapshot[3], snapshot[2], snapshot[1], 1'b0, snapshot[0]};
   endfunction
 
   // TRANSFER CONTROL
@@ -193,7 +195,7 @@ module dcn_apb_regs
           end else if (core_in_reset) begin
             respond_data = STATUS_IN_RESET;
           end else begin
-            respond_data = status_word(status_snapshot);
+            respond_data = status_word(status_snapshot, status_replicate);
           end
         end
       end
@@ -235,6 +237,7 @@ module dcn_apb_regs
   always_ff @(posedge pclk) begin
     if (command_start) begin
       command_bits <= apb_pwdata[1:0];
+      command_replicate <= apb_pwdata[2];
     end
   end
 
diff --git a/rtl/dcn_offset.sv b/rtl/dcn_offset.sv
index 89fee6a..f52d169 100644
--- a/rtl/dcn_offset.sv
+++ b/rtl/dcn_offset.sv
@@ -7,7 +7,10 @@ module dcn_offset
   input  logic                      scan_en,
   input  logic [3:0]                scan_in,
   output logic [3:0]                scan_out,
+  // spare_in[1] stays for a later ECO.
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0]                spare_in,
+  /* verilator lint_on UNUSEDSIGNAL */
   (* keep *) output logic [1:0]     spare_out,
 
   input  logic                      cmd_valid,
@@ -81,6 +84,13 @@ module dcn_offset
   // Scan chains are stitched in the layout; spare_out[1] stays for a later ECO.
   assign scan_out = 4'b0000;
 
+  // EDGE CONVENTION PORT FLOP
+  logic replicate_edge;
+
+  always_ff @(posedge clk) begin
+    replicate_edge <= spare_in[0];
+  end
+
   // OFFSET AND MASK BUFFER
   logic               buffer_read;
   logic [PIXEL_W-1:0] buffer_address;
@@ -108,6 +118,7 @@ module dcn_offset
   dcn_offset_address u_address (
     .clk             (clk),
     .rst_n           (reset_n),
+    .replicate_edge  (replicate_edge),
     .cmd_valid       (cmd_valid),
     .cmd_pass        (cmd_pass),
     .cmd_pixel       (cmd_pixel),
diff --git a/rtl/dcn_offset_address.sv b/rtl/dcn_offset_address.sv
index 8478f73..97c7578 100644
--- a/rtl/dcn_offset_address.sv
+++ b/rtl/dcn_offset_address.sv
@@ -4,6 +4,7 @@ module dcn_offset_address
 (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      replicate_edge,          // from the port flop, steady during a job
 
   input  logic                      cmd_valid,
   input  logic                      cmd_pass,
@@ -313,16 +314,19 @@ module dcn_offset_address
   logic [3:0]                bank_col [2];
 
   // An out-of-frame corner gets no weight, and the other corner keeps its own.
+  // With replicate_edge it keeps its ordinary axis weight instead: the two
+  // corners of that axis are then clamped to one row, so the sample equals the
+  // base revision's without a weight of 16 on corner 1.
   always_comb begin
     row_weight[0] = 5'd16 - {1'b0, e2_row_fraction};
     row_weight[1] = {1'b0, e2_row_fraction};
     col_weight[0] = 5'd16 - {1'b0, e2_col_fraction};
     col_weight[1] = {1'b0, e2_col_fraction};
     for (int i = 0; i < 2; i++) begin
-      if (e2_row_out[i]) begin
+      if (e2_row_out[i] && !replicate_edge) begin
         row_weight[i] = 5'd0;
       end
-      if (e2_col_out[i]) begin
+      if (e2_col_out[i] && !replicate_edge) begin
         col_weight[i] = 5'd0;
       end
     end
@@ -360,6 +364,11 @@ module dcn_offset_address
 
   assign bcw_valid = e3_valid;
 
+  // Edge convention steady from E0 to E2
+  assert property (@(posedge clk) disable iff (!rst_n)
+    $changed(replicate_edge) |-> !(e0_valid || e1_valid || e2_valid))
+    else $error("edge convention changed with a command in E0 to E2");
+
   // E0 to E3, three cycles without a stall, in both copies
   assert property (@(posedge clk) disable iff (!rst_n)
     e3_valid == $past(cmd_valid_q, 4) && bce_valid == $past(cmd_valid_q, 4))
diff --git a/rtl/dcn_status_sync.sv b/rtl/dcn_status_sync.sv
index f6f5d45..2a8d8d2 100644
--- a/rtl/dcn_status_sync.sv
+++ b/rtl/dcn_status_sync.sv
@@ -9,7 +9,8 @@ module dcn_status_sync #(
   input  logic             clk,
   input  logic             core_open,
   input  logic             scan_en,
-  input  logic [WIDTH-1:0] status
+  input  logic [WIDTH-1:0] status,
+  output logic             load                          // the snapshot loads at this edge
 );
 
   // REQUEST SYNCHRONIZER
@@ -23,7 +24,6 @@ module dcn_status_sync #(
 
   // EDGE DETECT
   logic request_seen;
-  logic load;
 
   always_ff @(posedge clk) begin
     request_seen <= request_sync;
diff --git a/rtl/dcn_top.sv b/rtl/dcn_top.sv
index c5d1267..98247ea 100644
--- a/rtl/dcn_top.sv
+++ b/rtl/dcn_top.sv
@@ -85,11 +85,13 @@ module dcn_top
   // APB REGISTERS
   logic        command_request;
   logic [1:0]  command_bits;
+  logic        command_replicate;
   logic        command_acknowledge;
   logic        command_accepted;
   logic        status_request;
   logic        status_acknowledge;
   logic [22:0] status_snapshot;
+  logic        status_replicate_edge;
   logic        core_in_reset_apb;
   logic [9:0]  tiles_x;
   logic [9:0]  tiles_y;
@@ -110,11 +112,13 @@ module dcn_top
     .apb_pslverr         (apb_pslverr),
     .command_request     (command_request),
     .command_bits        (command_bits),
+    .command_replicate   (command_replicate),
     .command_acknowledge (command_acknowledge),
     .command_accepted    (command_accepted),
     .status_request      (status_request),
     .status_acknowledge  (status_acknowledge),
     .status_snapshot     (status_snapshot),
+    .status_replicate    (status_replicate_edge),
     .core_in_reset       (core_in_reset_apb),
     .tiles_x             (tiles_x),
     .tiles_y             (tiles_y),
@@ -126,6 +130,7 @@ module dcn_top
   logic        command_pending;
   logic        command_answer;
   logic [22:0] status_core;
+  logic        status_load;
 
   dcn_cmd_sync u_cmd_sync (
     .pclk        (pclk),
@@ -149,7 +154,8 @@ module dcn_top
     .clk         (clk),
     .core_open   (core_open),
     .scan_en     (scan_en),
-    .status      (status_core)
+    .status      (status_core),
+    .load        (status_load)
   );
 
   dcn_sync u_core_in_reset_sync (
@@ -235,6 +241,32 @@ module dcn_top
     .cmd_edge        (cmd_edge)
   );
 
+  // EDGE CONVENTION
+  // COMMAND[2] of the accepted start, copied with the geometry. The status
+  // bit is a plain flop with a load mux, not one of the clock-gated snapshot
+  // flops, and no flop here has a reset pin, because the metal-only change
+  // builds them from spare flops on free-running leaves.
+  logic replicate_edge;
+  logic offset_replicate_edge;                           // beside the offset partition's spare pins
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      replicate_edge <= 1'b0;
+    end else if (job_start) begin
+      replicate_edge <= command_replicate;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (status_load) begin
+      status_replicate_edge <= replicate_edge;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    offset_replicate_edge <= replicate_edge;
+  end
+
   // FEATURE INGRESS
   logic                      fw_valid;
   logic                      fw_window;
@@ -437,7 +469,7 @@ module dcn_top
     .scan_en         (scan_en),
     .scan_in         (4'b0000),
     .scan_out        (),
-    .spare_in        (2'b00),
+    .spare_in        ({1'b0, offset_replicate_edge}),
     .spare_out       (offset_spare),
     .cmd_valid       (cmd_valid),
     .cmd_pass        (cmd_pass),
