diff --git a/rtl/dcn_feature_ingress.sv b/rtl/dcn_feature_ingress.sv
index 80d15d9..b6f701d 100644
--- a/rtl/dcn_feature_ingress.sv
+++ b/rtl/dcn_feature_ingress.sv
@@ -1,4 +1,4 @@
-// Feature stream ingress: port register, window slot allocation and feature writes to the four tiles.
+// Feature stream ingress: port flops, window slot allocation and feature writes to the four tiles.
 module dcn_feature_ingress
   import dcn_pkg::*;
 (
@@ -21,13 +21,47 @@ module dcn_feature_ingress
   output logic [255:0]              fw_data
 );
 
-  // PORT REGISTER
+  // PORT FLOPS
+  // Every input lands in a flop with nothing in front, and the word is taken
+  // from these flops a cycle later. At 833 ps the 360 ps input delay leaves
+  // about 440 ps inside, and the path from feat_valid to feat_ready took 379 ps.
+  logic         port_valid;
+  logic         port_last;
+  logic [255:0] port_data;
+  logic         port_ready;                              // feat_ready at the edge that loaded the port flops
+  logic         port_clk;
+
+  dcn_clock_gate u_port_gate (
+    .clk         (clk),
+    .enable      (feat_ready),
+    .test_enable (scan_en),
+    .gated_clk   (port_clk)
+  );
+
+  always_ff @(posedge clk) begin
+    port_valid <= feat_valid;
+    port_last <= feat_last;
+  end
+
+  always_ff @(posedge port_clk) begin
+    port_data <= feat_data;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      port_ready <= 1'b0;
+    end else begin
+      port_ready <= feat_ready;
+    end
+  end
+
+  // WORD REGISTER
   // The word register drives the tiles' write data directly: nothing behind
-  // it stalls, so the port needs no second (skid) register.
+  // it stalls, so it needs no second (skid) register.
   logic take;
   logic data_clk;
 
-  assign take = feat_valid & feat_ready;
+  assign take = port_valid & port_ready;
 
   dcn_clock_gate u_data_gate (
     .clk         (clk),
@@ -37,7 +71,7 @@ module dcn_feature_ingress
   );
 
   always_ff @(posedge data_clk) begin
-    fw_data <= feat_data;
+    fw_data <= port_data;
   end
 
   // WINDOW STATE
@@ -66,13 +100,19 @@ module dcn_feature_ingress
   end
 
   // READY
-  // Ready is computed a cycle ahead from the state after this edge's word,
-  // so it falls right after the last word of a window when no slot is
-  // free, and after the job's last window.
-  logic windows_remain;
+  // Ready is computed a cycle ahead from registered state alone. The word
+  // that may move at this edge is not known yet, so it is counted as taken
+  // whenever ready is high: ready then falls right after the last word of a
+  // window when no slot is free, and after the job's last window, as before.
+  // Had no word come, ready rises again a cycle later.
+  logic       word_last_next;
+  logic       pending_end;
+  logic       windows_remain;
 
-  assign windows_remain = window_end ? windows_left != 19'd1 : windows_left != '0;
-  assign ready_next = port_open & windows_remain & ~window_loaded_next[fill_slot_next];
+  assign word_last_next = take ? word == WINDOW_PIXEL_W'(WINDOW_PIXELS - 2) : word == WINDOW_PIXEL_W'(WINDOW_PIXELS - 1);
+  assign pending_end = feat_ready & word_last_next;
+  assign windows_remain = pending_end ? windows_left_next != 19'd1 : windows_left_next != '0;
+  assign ready_next = port_open & windows_remain & ~window_loaded_next[fill_slot_next ^ pending_end];
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -105,7 +145,7 @@ module dcn_feature_ingress
         windows_left <= windows_left_next;
       end
       window_loaded <= window_loaded_next;
-      if (take && feat_last != (word == WINDOW_PIXEL_W'(WINDOW_PIXELS - 1))) begin
+      if (take && port_last != (word == WINDOW_PIXEL_W'(WINDOW_PIXELS - 1))) begin
         framing_error <= 1'b1;
       end
     end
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
diff --git a/rtl/dcn_result_packer.sv b/rtl/dcn_result_packer.sv
index 6682fe7..f302358 100644
--- a/rtl/dcn_result_packer.sv
+++ b/rtl/dcn_result_packer.sv
@@ -1,4 +1,4 @@
-// Result packer: requantized beats to two 256-bit words a pixel, a two-pixel FIFO and the result port.
+// Result packer: requantized beats to two 256-bit words a pixel, a two-pixel FIFO, a skid entry and the result port.
 module dcn_result_packer
   import dcn_pkg::*;
 (
@@ -69,10 +69,13 @@ module dcn_result_packer
   logic       read_half;
   logic       load;
 
-  assign load = entry_full[read_entry] & (~res_valid | res_ready) & port_open;
+  // The FIFO is read into the output register or, while that holds a word,
+  // into the skid entry, so the read depends on registered state alone.
+  logic skid_valid;
+
+  assign load = entry_full[read_entry] & ~skid_valid & port_open;
   assign credit_return = load & read_half;
   assign window_release = rq_valid & rq_end;
-  assign tile_done = res_valid & res_ready & res_last;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -102,28 +105,42 @@ module dcn_result_packer
   end
 
   // RESULT PORT
+  // At 833 ps the 360 ps input delay leaves about 440 ps for res_ready. The
+  // output must keep its word at an edge where res_ready is low, so res_ready
+  // cannot end in a flop alone: it reaches only the loads of the output
+  // register and the skid entry, one gate deep. Everything else reads the
+  // skid entry's registered state or the port flop below.
+  logic                  advance;
   logic                  out_clk;
+  logic                  skid_clk;
+  logic                  read_last;
+  logic [255:0]          read_word;
   logic [ENTRY_BITS-1:0] read_data;
+  logic [255:0]          skid_data;
+  logic                  skid_last;
 
   assign read_data = read_entry ? g_entry[1].data : g_entry[0].data;
+  assign read_word = read_half ? read_data[ENTRY_BITS-1:256] : read_data[255:0];
+  assign read_last = read_half & entry_tile_end[read_entry];
+  assign advance = ~res_valid | res_ready;
 
   dcn_clock_gate u_out_gate (
     .clk         (clk),
-    .enable      (load),
+    .enable      (advance & (skid_valid | load)),
     .test_enable (scan_en),
     .gated_clk   (out_clk)
   );
 
   always_ff @(posedge out_clk) begin
-    res_data <= read_half ? read_data[ENTRY_BITS-1:256] : read_data[255:0];
+    res_data <= skid_valid ? skid_data : read_word;
   end
 
   // The last mark is a control output, so it is reset like res_valid.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       res_last <= 1'b0;
-    end else if (load) begin
-      res_last <= read_half & entry_tile_end[read_entry];
+    end else if (advance && (skid_valid || load)) begin
+      res_last <= skid_valid ? skid_last : read_last;
     end
   end
 
@@ -131,10 +148,51 @@ module dcn_result_packer
     if (!reset_n) begin
       res_valid <= 1'b0;
     end else begin
-      res_valid <= port_open & (load | (res_valid & ~res_ready));
+      res_valid <= port_open & (skid_valid | load | (res_valid & ~res_ready));
+    end
+  end
+
+  // SKID ENTRY
+  // Takes the word read at an edge where the output holds its own.
+  dcn_clock_gate u_skid_gate (
+    .clk         (clk),
+    .enable      (load & ~advance),
+    .test_enable (scan_en),
+    .gated_clk   (skid_clk)
+  );
+
+  always_ff @(posedge skid_clk) begin
+    skid_data <= read_word;
+    skid_last <= read_last;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      skid_valid <= 1'b0;
+    end else begin
+      skid_valid <= port_open & (skid_valid ? ~advance : load & ~advance);
+    end
+  end
+
+  // TILE DONE
+  // From the port flop of res_ready, a cycle after the tile's last word moved.
+  logic port_ready;
+  logic last_offered;
+
+  always_ff @(posedge clk) begin
+    port_ready <= res_ready;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      last_offered <= 1'b0;
+    end else begin
+      last_offered <= res_valid & res_last;
     end
   end
 
+  assign tile_done = port_ready & last_offered;
+
   // ASSERTIONS
   // A tile ends on the last group of pixel 63, and no pixel arrives while
   // its entry still waits to be read.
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
diff --git a/rtl/dcn_weight_ingress.sv b/rtl/dcn_weight_ingress.sv
index ce53082..0cac075 100644
--- a/rtl/dcn_weight_ingress.sv
+++ b/rtl/dcn_weight_ingress.sv
@@ -12,7 +12,7 @@ module dcn_weight_ingress
   output logic                  wgt_ready,
   input  logic [255:0]          wgt_data,
   input  logic                  wgt_last,
-  output logic                  params_complete,
+  output logic                  params_complete,         // cleared as soon as word 0 is in the port flops
   output logic                  framing_error,
   output logic                  ww_valid,
   output logic [1:0]            ww_macro,
@@ -27,11 +27,45 @@ module dcn_weight_ingress
   localparam int RQ_WORDS = 16;
   localparam int RQ_ENTRIES_PER_WORD = 8;
 
-  // PORT REGISTER
+  // PORT FLOPS
+  // Every input lands in a flop with nothing in front, and the word is taken
+  // from these flops a cycle later, as on the feature port. The 360 ps input
+  // delay leaves about 440 ps of the 833 ps period inside.
+  logic         port_valid;
+  logic         port_last;
+  logic [255:0] port_data;
+  logic         port_ready;                              // wgt_ready at the edge that loaded the port flops
+  logic         port_clk;
+
+  dcn_clock_gate u_port_gate (
+    .clk         (clk),
+    .enable      (wgt_ready),
+    .test_enable (scan_en),
+    .gated_clk   (port_clk)
+  );
+
+  always_ff @(posedge clk) begin
+    port_valid <= wgt_valid;
+    port_last <= wgt_last;
+  end
+
+  always_ff @(posedge port_clk) begin
+    port_data <= wgt_data;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      port_ready <= 1'b0;
+    end else begin
+      port_ready <= wgt_ready;
+    end
+  end
+
+  // WORD REGISTER
   logic take;
   logic data_clk;
 
-  assign take = wgt_valid & wgt_ready;
+  assign take = port_valid & port_ready;
 
   dcn_clock_gate u_data_gate (
     .clk         (clk),
@@ -41,7 +75,7 @@ module dcn_weight_ingress
   );
 
   always_ff @(posedge data_clk) begin
-    ww_data <= wgt_data;
+    ww_data <= port_data;
   end
 
   // WORD POSITION
@@ -80,9 +114,15 @@ module dcn_weight_ingress
   assign entry = 3'(RQ_ENTRIES_PER_WORD - int'(entries_left));
 
   // READY
+  // From registered state alone, a cycle ahead. A table word that may move
+  // at this edge is counted as taken whenever ready is high, so the port
+  // closes right after it as before. The count of entries left runs a cycle
+  // behind the port, so the port reopens at a count of two.
+  logic table_next;
   logic ready_next;
 
-  assign ready_next = port_open & ~busy & ~command_pending & ~table_take & entries_left <= 4'd1;
+  assign table_next = take ? (section == TABLES ? ~set_last : section == WEIGHTS2 && oc_end && tap_end) : section == TABLES;
+  assign ready_next = port_open & ~busy & ~command_pending & ~table_take & ~(wgt_ready & table_next) & entries_left <= 4'd2;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -92,6 +132,14 @@ module dcn_weight_ingress
     end
   end
 
+  // PARAMETERS COMPLETE
+  // A word taken in the cycle before a start is decided is still in the port
+  // flops at the decision, so word 0 of a new set clears the flag from there,
+  // in the same cycle as before the port flops, and the start is refused.
+  logic params_loaded;
+
+  assign params_complete = params_loaded & ~(take & set_first);
+
   // COUNTERS AND FLAGS
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -102,7 +150,7 @@ module dcn_weight_ingress
       table_word <= '0;
       entries_left <= '0;
       set_ending <= 1'b0;
-      params_complete <= 1'b0;
+      params_loaded <= 1'b0;
       framing_error <= 1'b0;
     end else begin
       if (take) begin
@@ -136,16 +184,16 @@ module dcn_weight_ingress
       end
 
       if (take && set_first) begin
-        params_complete <= 1'b0;
+        params_loaded <= 1'b0;
       end else if (entries_left == 4'd1 && set_ending) begin
-        params_complete <= 1'b1;
+        params_loaded <= 1'b1;
       end
 
       if (table_take) begin
         set_ending <= set_last;
       end
 
-      if (take && wgt_last != set_last) begin
+      if (take && port_last != set_last) begin
         framing_error <= 1'b1;
       end
     end
