diff --git a/rtl/dcn_offset_address.sv b/rtl/dcn_offset_address.sv
index 776639d..8478f73 100644
--- a/rtl/dcn_offset_address.sv
+++ b/rtl/dcn_offset_address.sv
@@ -266,8 +266,12 @@ module dcn_offset_address
   logic [7:0]         e2_col_clamped;
   logic [3:0]         e2_row_fraction;
   logic [3:0]         e2_col_fraction;
+  // The weights no longer read these two flops. They stay, so that the ECO keeps the E2
+  // flops and their scan chains as placed.
+  /* verilator lint_off UNUSEDSIGNAL */
   logic               e2_row_above;                          // corner row 0 lies above the frame
   logic               e2_col_above;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic [1:0]         e2_row_out;                            // out-of-frame corner rows 1 and 0
   logic [1:0]         e2_col_out;
 
@@ -308,20 +312,19 @@ module dcn_offset_address
   logic [3:0]                bank_row [2];
   logic [3:0]                bank_col [2];
 
-  // An out-of-frame corner gives its axis weight to the other corner, both being clamped to
-  // one row; the weight goes to corner 1 only when corner 0 lies above the frame.
+  // An out-of-frame corner gets no weight, and the other corner keeps its own.
   always_comb begin
     row_weight[0] = 5'd16 - {1'b0, e2_row_fraction};
     row_weight[1] = {1'b0, e2_row_fraction};
     col_weight[0] = 5'd16 - {1'b0, e2_col_fraction};
     col_weight[1] = {1'b0, e2_col_fraction};
-    if (|e2_row_out) begin
-      row_weight[0] = e2_row_above ? 5'd0 : 5'd16;
-      row_weight[1] = e2_row_above ? 5'd16 : 5'd0;
-    end
-    if (|e2_col_out) begin
-      col_weight[0] = e2_col_above ? 5'd0 : 5'd16;
-      col_weight[1] = e2_col_above ? 5'd16 : 5'd0;
+    for (int i = 0; i < 2; i++) begin
+      if (e2_row_out[i]) begin
+        row_weight[i] = 5'd0;
+      end
+      if (e2_col_out[i]) begin
+        col_weight[i] = 5'd0;
+      end
     end
     for (int i = 0; i < 2; i++) begin
       for (int j = 0; j < 2; j++) begin
