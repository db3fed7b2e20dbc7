diff -ruN a/tb/dcn_tb.sv b/tb/dcn_tb.sv
--- a/tb/dcn_tb.sv	2026-12-23 20:30:18.017055842 +0000
+++ b/tb/dcn_tb.sv	2026-12-23 20:30:18.024852353 +0000
@@ -7,6 +7,8 @@
   localparam int CASE_SINGLE = 2;
   localparam int CASE_TALL = 3;
   localparam int CASE_INNER = 4;
+  localparam int CASE_SATURATE = 5;
+  localparam int CASE_PADDING = 6;
   localparam int PARAM_WORDS = 835;
   localparam int WINDOW_WORDS = 256;
   localparam int TILE_WORDS = 128;
@@ -22,6 +24,9 @@
   localparam int CORE_IN_RESET = 1;
   localparam int FRAMING = 2;
   localparam int PARAMS = 3;
+  localparam int SATURATION = 4;
+  localparam logic [31:0] FLAG = 32'h0000_0010;
+  localparam logic [31:0] COMMAND_CLEAR = 32'h0000_0002;
 
   // LIMITS
   localparam int APB_WAIT_LIMIT = 64;                 // pclk cycles of one access
@@ -159,6 +164,23 @@
   logic [255:0] inner_feat [5 * WINDOW_WORDS];
   logic [255:0] inner_res [5 * TILE_WORDS];
   logic [31:0]  inner_meta [3];
+  logic [255:0] saturate_param [PARAM_WORDS];
+  logic [255:0] saturate_feat [3 * WINDOW_WORDS];
+  logic [255:0] saturate_res [3 * TILE_WORDS];
+  logic [31:0]  saturate_meta [3];
+  logic [255:0] padding_param [PARAM_WORDS];
+  logic [255:0] padding_feat [2 * WINDOW_WORDS];
+  logic [255:0] padding_res [2 * TILE_WORDS];
+  logic [31:0]  padding_meta [3];
+
+  // Saturation of each tile on a real channel: bit 0 pass 1, bit 1 pass 2
+  logic [3:0]   workload_sat [3];
+  logic [3:0]   edges_sat [4];
+  logic [3:0]   single_sat [2];
+  logic [3:0]   tall_sat [3];
+  logic [3:0]   inner_sat [5];
+  logic [3:0]   saturate_sat [3];
+  logic [3:0]   padding_sat [2];
 
   task automatic load_cases();
     $readmemh("tests/cases/workload_param.hex", workload_param);
@@ -181,15 +203,35 @@
     $readmemh("tests/cases/inner_feat.hex", inner_feat);
     $readmemh("tests/cases/inner_res_eco1.hex", inner_res);
     $readmemh("tests/cases/inner_meta.hex", inner_meta);
+    $readmemh("tests/cases/saturate_param.hex", saturate_param);
+    $readmemh("tests/cases/saturate_feat.hex", saturate_feat);
+    $readmemh("tests/cases/saturate_res_eco1.hex", saturate_res);
+    $readmemh("tests/cases/saturate_meta.hex", saturate_meta);
+    $readmemh("tests/cases/padding_param.hex", padding_param);
+    $readmemh("tests/cases/padding_feat.hex", padding_feat);
+    $readmemh("tests/cases/padding_res_eco1.hex", padding_res);
+    $readmemh("tests/cases/padding_meta.hex", padding_meta);
+    $readmemh("tests/cases/workload_sat_eco2.hex", workload_sat);
+    $readmemh("tests/cases/edges_sat_eco2.hex", edges_sat);
+    $readmemh("tests/cases/single_sat_eco2.hex", single_sat);
+    $readmemh("tests/cases/tall_sat_eco2.hex", tall_sat);
+    $readmemh("tests/cases/inner_sat_eco2.hex", inner_sat);
+    $readmemh("tests/cases/saturate_sat_eco2.hex", saturate_sat);
+    $readmemh("tests/cases/padding_sat_eco2.hex", padding_sat);
     if (workload_meta[2] != 3 || edges_meta[2] != 4 || single_meta[2] != 2 || tall_meta[2] != 3 ||
-        inner_meta[2] != 5) begin
+        inner_meta[2] != 5 || saturate_meta[2] != 3 || padding_meta[2] != 2) begin
       fail("case files missing or not the expected sizes");
       finish_run();
     end
     if ($isunknown(workload_res[3 * TILE_WORDS - 1]) || $isunknown(edges_res[4 * TILE_WORDS - 1]) ||
         $isunknown(single_res[2 * TILE_WORDS - 1]) || $isunknown(single_param[PARAM_WORDS - 1]) ||
         $isunknown(tall_res[3 * TILE_WORDS - 1]) || $isunknown(tall_param[PARAM_WORDS - 1]) ||
-        $isunknown(inner_res[5 * TILE_WORDS - 1]) || $isunknown(inner_param[PARAM_WORDS - 1])) begin
+        $isunknown(inner_res[5 * TILE_WORDS - 1]) || $isunknown(inner_param[PARAM_WORDS - 1]) ||
+        $isunknown(saturate_res[3 * TILE_WORDS - 1]) || $isunknown(saturate_param[PARAM_WORDS - 1]) ||
+        $isunknown(padding_res[2 * TILE_WORDS - 1]) || $isunknown(padding_param[PARAM_WORDS - 1]) ||
+        $isunknown(workload_sat[2]) || $isunknown(edges_sat[3]) || $isunknown(single_sat[1]) ||
+        $isunknown(tall_sat[2]) || $isunknown(inner_sat[4]) || $isunknown(saturate_sat[2]) ||
+        $isunknown(padding_sat[1])) begin
       fail("case files are short");
       finish_run();
     end
@@ -201,6 +243,8 @@
       CASE_EDGES: return edges_param[index];
       CASE_TALL: return tall_param[index];
       CASE_INNER: return inner_param[index];
+      CASE_SATURATE: return saturate_param[index];
+      CASE_PADDING: return padding_param[index];
       default: return single_param[index];
     endcase
   endfunction
@@ -211,6 +255,8 @@
       CASE_EDGES: return edges_feat[index];
       CASE_TALL: return tall_feat[index];
       CASE_INNER: return inner_feat[index];
+      CASE_SATURATE: return saturate_feat[index];
+      CASE_PADDING: return padding_feat[index];
       default: return single_feat[index];
     endcase
   endfunction
@@ -221,6 +267,8 @@
       CASE_EDGES: return edges_res[index];
       CASE_TALL: return tall_res[index];
       CASE_INNER: return inner_res[index];
+      CASE_SATURATE: return saturate_res[index];
+      CASE_PADDING: return padding_res[index];
       default: return single_res[index];
     endcase
   endfunction
@@ -231,6 +279,8 @@
       CASE_EDGES: return int'(edges_meta[0]);
       CASE_TALL: return int'(tall_meta[0]);
       CASE_INNER: return int'(inner_meta[0]);
+      CASE_SATURATE: return int'(saturate_meta[0]);
+      CASE_PADDING: return int'(padding_meta[0]);
       default: return int'(single_meta[0]);
     endcase
   endfunction
@@ -241,10 +291,24 @@
       CASE_EDGES: return int'(edges_meta[1]);
       CASE_TALL: return int'(tall_meta[1]);
       CASE_INNER: return int'(inner_meta[1]);
+      CASE_SATURATE: return int'(saturate_meta[1]);
+      CASE_PADDING: return int'(padding_meta[1]);
       default: return int'(single_meta[1]);
     endcase
   endfunction
 
+  function automatic bit tile_saturates(int which, int tile);
+    case (which)
+      CASE_WORKLOAD: return workload_sat[tile] != 0;
+      CASE_EDGES: return edges_sat[tile] != 0;
+      CASE_TALL: return tall_sat[tile] != 0;
+      CASE_INNER: return inner_sat[tile] != 0;
+      CASE_SATURATE: return saturate_sat[tile] != 0;
+      CASE_PADDING: return padding_sat[tile] != 0;
+      default: return single_sat[tile] != 0;
+    endcase
+  endfunction
+
   // CLOCKS
   task automatic run_clk();
     int high_ps;
@@ -341,6 +405,37 @@
     end
   end
 
+  // SATURATION FLAG RECORD
+  // The flag must read set once a saturating tile has sent its last word
+  // with no clear since its results were queued. It may read set while a
+  // saturating window is offered or its tile runs, after such a tile ended
+  // across a clear, and while the flag is forced. A clear drops both, and a
+  // clear cut short by an APB reset turns a certain flag into a possible one.
+  // A core reset drops everything.
+  bit flag_must = 1'b0;
+  bit flag_maybe = 1'b0;
+  bit flag_forcing = 1'b0;
+  int flag_open = 0;                                   // saturating windows queued, tiles not yet ended
+  int expect_flag [$];                                 // beside expect_queue: 1 saturating tile, 2 the same across a clear
+
+  function automatic bit flag_may();
+    return flag_must || flag_maybe || flag_forcing || flag_open > 0;
+  endfunction
+
+  function automatic void flag_cleared(bit certain);
+    if (!certain && flag_must) begin
+      flag_maybe = 1'b1;
+    end else if (certain) begin
+      flag_maybe = 1'b0;
+    end
+    flag_must = 1'b0;
+    foreach (expect_flag[i]) begin
+      if (expect_flag[i] == 1) begin
+        expect_flag[i] = 2;
+      end
+    end
+  endfunction
+
   // RESULT CONSUMER
   beat_t  expect_queue [$];
   int     res_stall = 0;                               // percent of cycles with res_ready low
@@ -364,6 +459,7 @@
 
   always @(posedge clk) begin
     beat_t expected;
+    int    flag_entry;
     if (monitor_on && held_valid && core_quiet > 8 && rst_n) begin
       if (!res_valid || {res_last, res_data} != held_word) begin
         fail("res_valid or the result word changed before it was taken");
@@ -377,6 +473,15 @@
         fail($sformatf("unexpected result word %h", res_data));
       end else begin
         expected = expect_queue.pop_front();
+        flag_entry = expect_flag.pop_front();
+        if (flag_entry != 0) begin
+          flag_open = flag_open > 0 ? flag_open - 1 : 0;
+          if (flag_entry == 1) begin
+            flag_must = 1'b1;
+          end else begin
+            flag_maybe = 1'b1;
+          end
+        end
         if (res_data !== expected.data || res_last !== expected.last) begin
           fail($sformatf("result word %0d: got %h last %b, expected %h last %b", res_taken,
                          res_data, res_last, expected.data, expected.last));
@@ -438,6 +543,9 @@
     end
     apb_psel <= 1'b0;
     apb_penable <= 1'b0;
+    if (write && address == REG_COMMAND && !wdata[0] && wdata[1] && (apb_aborted || !error)) begin
+      flag_cleared(!apb_aborted);
+    end
   endtask
 
   task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
@@ -487,10 +595,14 @@
     int  seen_before;
     int  core_resets_before;
     bit  started_before;
+    bit  flag_must_before;
+    bit  flag_may_before;
     bit  error;
     seen_before = tiles_seen;
     core_resets_before = core_resets;
     started_before = job_started;
+    flag_must_before = flag_must;
+    flag_may_before = flag_may();
     apb_read(REG_STATUS, status, error);
     if (apb_aborted) begin
       return;
@@ -498,7 +610,7 @@
     if (error) begin
       fail("status read refused");
     end
-    if (status[7:4] != 0 || status[31:27] != 0) begin
+    if (status[7:5] != 0 || status[31:27] != 0) begin
       fail($sformatf("status %h has reserved bits set", status));
     end
     if (status[CORE_IN_RESET] && status != 32'h2) begin
@@ -510,6 +622,13 @@
     if (core_resets != core_resets_before || !rst_n || core_quiet < 12 || status[CORE_IN_RESET]) begin
       return;
     end
+    if (status[SATURATION] && !flag_may_before && !flag_may()) begin
+      fail($sformatf("status %h shows the saturation flag with no saturating tile since the last clear or core reset",
+                     status));
+    end
+    if (!status[SATURATION] && flag_must_before && flag_must) begin
+      fail($sformatf("status %h lost the saturation flag of a tile that saturated", status));
+    end
     if (!started_before || !job_started) begin
       return;
     end
@@ -556,6 +675,9 @@
 
   task automatic queue_windows(int which, int first, int count);
     beat_t beat;
+    for (int tile = first; tile < first + count; tile++) begin
+      flag_open += tile_saturates(which, tile);
+    end
     for (int i = first * WINDOW_WORDS; i < (first + count) * WINDOW_WORDS; i++) begin
       beat.data = feat_word(which, i);
       beat.last = i % WINDOW_WORDS == WINDOW_WORDS - 1;
@@ -571,6 +693,7 @@
       beat.last = i == bad_last;
       feat_queue.push_back(beat);
     end
+    flag_open += tile_saturates(which, tile);
   endtask
 
   task automatic queue_results(int which, int first, int count);
@@ -579,6 +702,7 @@
       beat.data = res_word(which, i);
       beat.last = i % TILE_WORDS == TILE_WORDS - 1;
       expect_queue.push_back(beat);
+      expect_flag.push_back(beat.last && tile_saturates(which, i / TILE_WORDS) ? 1 : 0);
     end
   endtask
 
@@ -655,6 +779,7 @@
     if (expect_queue.size() != 0) begin
       fail($sformatf("%s: %0d result words missing", what, expect_queue.size()));
       expect_queue.delete();
+      expect_flag.delete();
     end
   endtask
 
@@ -676,14 +801,18 @@
     framing_expected = 1'b0;
     core_resets++;
     job_started = 1'b0;
+    flag_must = 1'b0;
+    flag_maybe = 1'b0;
   endtask
 
   task automatic core_reset_end();
     feat_flush = 1'b1;
     wgt_flush = 1'b1;
+    flag_open = 0;
     @(posedge clk);
     @(posedge clk);
     expect_queue.delete();
+    expect_flag.delete();
     rst_n = 1'b1;
   endtask
 
@@ -1044,7 +1173,7 @@
     apb_reset(min_reset_ns);
     @(posedge pclk);
     read_status(status);
-    if (apb_aborted || status != {5'd0, 19'd1, 8'h08}) begin
+    if (apb_aborted || (status & ~FLAG) != {5'd0, 19'd1, 8'h08}) begin
       fail($sformatf("status %h right after an APB reset after one job", status));
     end
     read_expect(REG_WIDTH, 32'd8, 1'b0, "width after APB reset");
@@ -1532,6 +1661,449 @@
     run_job(CASE_SINGLE, 0, 1, 8, 8, "minreset final job");
   endtask
 
+  // RUNS: SATURATION FLAG
+  // The saturate case's tile 0 brings every channel exactly to 127 or -128
+  // and saturates nowhere. Tile 1 saturates once, on channel 26 of pass 1 at
+  // pixel 45, and tile 2 once, on channel 63 of pass 2 at pixel 35, whose
+  // result words are words 70 and 71 of the tile.
+  localparam int SATURATED_WORD = 71;
+
+  task automatic flag_expect(bit want, string what);
+    status_expect(FLAG, want ? FLAG : 32'h0, what);
+  endtask
+
+  task automatic clear_expect(string what);
+    bit error;
+    apb_write(REG_COMMAND, COMMAND_CLEAR, error);
+    if (apb_aborted || error) begin
+      fail($sformatf("%s: clear gave %s", what, apb_aborted ? "no answer" : "PSLVERR"));
+    end
+    if (apb_waits > COMMAND_WAIT_LIMIT) begin
+      fail($sformatf("%s: clear took %0d wait states", what, apb_waits));
+    end
+  endtask
+
+  // One tile of the saturate case as a job of its own; returns the result
+  // count at the start
+  task automatic start_tile(input int which, input int tile, output longint mark);
+    configure(8, 8, 1);
+    queue_windows(which, tile, 1);
+    queue_results(which, tile, 1);
+    mark = res_taken;
+    @(posedge pclk);
+    start_expect(1, 1'b0, $sformatf("start of tile %0d", tile));
+  endtask
+
+  // A start with the clear bit set is a start alone
+  task automatic start_with_clear_bit(input int tiles, input bit refused, input string what);
+    bit error;
+    int core_resets_before;
+    core_resets_before = core_resets;
+    apb_write(REG_COMMAND, 32'h3, error);
+    if (!apb_aborted && !error && core_resets == core_resets_before && rst_n) begin
+      job_started = 1'b1;
+      job_tiles = tiles;
+      tiles_seen = 0;
+    end
+    if (apb_aborted || error != refused) begin
+      fail($sformatf("%s: command 3 gave %s, expected %s", what, apb_aborted ? "no answer" : (error ? "PSLVERR" : "OKAY"),
+                     refused ? "PSLVERR" : "OKAY"));
+    end
+  endtask
+
+  task automatic wait_words(longint mark, int count);
+    longint deadline;
+    deadline = cycle + tile_limit() + 20000;
+    while (res_taken < mark + count) begin
+      @(posedge clk);
+      if (cycle > deadline) begin
+        fail($sformatf("%0d of %0d result words", res_taken - mark, count));
+        finish_run();
+      end
+    end
+  endtask
+
+  // SATURATION IN THE CLEAR'S CYCLE
+  // The bench's one forcing. No port can place a saturation in a chosen core
+  // cycle, so the offset partition's saturation pulse (spare_out[0] of
+  // u_offset, specification section Second ECO) is forced high for one clk
+  // cycle, with the engine idle and the flag clear. Each step is one clear
+  // command with the pulse one cycle later than in the step before. Step 0
+  // is sampled at the second clk edge after the pclk edge at which the
+  // request rises, and the steps run from before the write begins to well
+  // after its answer. A pulse before the write must be cleared, one after
+  // the answer must be kept, and in between the steps must read clear up to
+  // one step and set from it on. The flag is set when a pulse and the clear
+  // meet in one cycle, so that step is the first one kept. A clk edge within
+  // 20 ps of the request's pclk edge would make step 0 uncertain, so such a
+  // phase is skipped.
+  localparam int PULSE_FIRST = -30;
+  localparam int PULSE_LAST = 70;
+
+  task automatic clear_meets_saturation();
+    longint period_ps;
+    longint pclk_period_ps;
+    longint request_ps;
+    longint reference_ps;
+    longint pulse_ps;
+    longint answer_ps;
+    longint delay_ps;
+    logic [31:0] status;
+    bit error;
+    longint begin_ps;
+    bit outcome [PULSE_LAST - PULSE_FIRST + 1];
+    bit before_write [PULSE_LAST - PULSE_FIRST + 1];
+    bit after_answer [PULSE_LAST - PULSE_FIRST + 1];
+    int first_set;
+    int changes;
+    period_ps = longint'(period_ns * 1000.0);
+    pclk_period_ps = longint'(pclk_ns * 1000.0);
+    flag_forcing = 1'b1;
+    for (int step = PULSE_FIRST; step <= PULSE_LAST; step++) begin
+      where = $sformatf("saturation pulse at step %0d of a clear", step);
+      do begin
+        @(posedge pclk);
+        begin_ps = longint'($realtime * 1000.0) + pclk_period_ps;
+        request_ps = begin_ps + 2 * pclk_period_ps;
+        reference_ps = (request_ps / period_ps + 1) * period_ps;
+      end while (reference_ps - request_ps < 20 || request_ps % period_ps < 20);
+      pulse_ps = reference_ps + step * period_ps + 200;
+      fork
+        begin
+          @(posedge pclk);
+          apb_write(REG_COMMAND, COMMAND_CLEAR, error);
+          answer_ps = longint'($realtime * 1000.0);
+        end
+        begin
+          delay_ps = pulse_ps - longint'($realtime * 1000.0);
+          #(delay_ps * 1ps);
+`ifdef DCN_FORCE_PULSE
+          force dut.u_offset.spare_out[0] = 1'b1;
+          #(period_ps * 1ps);
+          release dut.u_offset.spare_out[0];
+`endif
+        end
+      join
+      if (apb_aborted || error) begin
+        fail("clear refused");
+      end
+      before_write[step - PULSE_FIRST] = pulse_ps + period_ps < begin_ps;
+      after_answer[step - PULSE_FIRST] = pulse_ps > answer_ps;
+      wait_clk(20);
+      @(posedge pclk);
+      read_status(status);
+      outcome[step - PULSE_FIRST] = status[SATURATION];
+      clear_expect(where);
+      flag_expect(1'b0, "after a clear with no pulse");
+    end
+    flag_forcing = 1'b0;
+
+    first_set = -1;
+    changes = 0;
+    for (int i = 0; i <= PULSE_LAST - PULSE_FIRST; i++) begin
+      if (i > 0 && outcome[i] != outcome[i - 1]) begin
+        changes++;
+      end
+      if (outcome[i] && first_set < 0) begin
+        first_set = i + PULSE_FIRST;
+      end
+      if (before_write[i] && outcome[i]) begin
+        fail($sformatf("a saturation at step %0d, before the clear's write began, was kept", i + PULSE_FIRST));
+      end
+      if (after_answer[i] && !outcome[i]) begin
+        fail($sformatf("a saturation at step %0d, after the clear's answer, was lost", i + PULSE_FIRST));
+      end
+    end
+    if (changes != 1) begin
+      fail($sformatf("saturation pulses against a clear: %0d changes between cleared and kept", changes));
+    end
+    if (first_set >= 0) begin
+      $display("saturation against a clear: cleared up to step %0d, kept from step %0d on", first_set - 1, first_set);
+    end
+  endtask
+
+  // RUN: SATURATION
+  task automatic run_saturation();
+    longint mark;
+    longint gap_start;
+    int gap;
+    logic [31:0] status;
+    bit error;
+    bit cut;
+    power_on(60.0);
+    check_identity();
+    where = "flag after both resets";
+    @(posedge pclk);
+    read_expect(REG_STATUS, 32'h0, 1'b0, "status after both resets");
+    load_params(CASE_SATURATE);
+
+    // limits reached exactly, then each pass saturating alone
+    where = "tile without saturation";
+    run_job(CASE_SATURATE, 0, 1, 8, 8, where);
+    flag_expect(1'b0, where);
+    where = "pass-1 saturation on channel 26";
+    run_job(CASE_SATURATE, 1, 1, 8, 8, where);
+    flag_expect(1'b1, where);
+    write_expect(REG_COMMAND, 32'h0, 1'b0, "command with neither bit");
+    flag_expect(1'b1, "flag after a command with neither bit");
+    clear_expect("clear while idle");
+    flag_expect(1'b0, "after a clear while idle");
+    where = "pass-2 saturation on channel 63";
+    start_tile(CASE_SATURATE, 2, mark);
+    wait_words(mark, SATURATED_WORD - 1);
+    gap_start = cycle;
+    wait_words(mark, SATURATED_WORD);
+    gap = int'(cycle - gap_start);
+    wait_job(tile_limit() + 20000, where);
+    flag_expect(1'b1, where);
+    where = "flag held over a tile without saturation";
+    configure(8, 8, 1);
+    queue_windows(CASE_SATURATE, 0, 1);
+    queue_results(CASE_SATURATE, 0, 1);
+    @(posedge pclk);
+    start_with_clear_bit(1, 1'b0, where);
+    start_with_clear_bit(1, 1'b1, "command 3 while busy");
+    status_expect(32'h0000_0011, 32'h0000_0011, "flag after command 3 while busy");
+    wait_job(tile_limit() + 20000, where);
+    flag_expect(1'b1, where);
+
+    // clears during jobs, answered as promptly as while idle
+    where = "clear during a tile without saturation";
+    start_tile(CASE_SATURATE, 0, mark);
+    wait_words(mark, 40);
+    clear_expect(where);
+    status_expect(32'h0000_0011, 32'h0000_0001, where);
+    wait_job(tile_limit() + 20000, where);
+    flag_expect(1'b0, where);
+
+    where = "clear before the pass-2 saturation";
+    start_tile(CASE_SATURATE, 2, mark);
+    wait_words(mark, 20);
+    clear_expect(where);
+    status_expect(32'h0000_0011, 32'h0000_0001, where);
+    wait_job(tile_limit() + 20000, where);
+    flag_expect(1'b1, where);
+    clear_expect("clear after the job");
+
+    where = "clear after the pass-2 saturation";
+    start_tile(CASE_SATURATE, 2, mark);
+    wait_words(mark, SATURATED_WORD + 1);
+    @(posedge pclk);
+    status_expect(32'h0000_0011, 32'h0000_0011, where);
+    clear_expect(where);
+    wait_job(tile_limit() + 20000, where);
+    flag_expect(1'b0, where);
+
+    where = "clear after the pass-1 saturation";
+    start_tile(CASE_SATURATE, 1, mark);
+    wait_words(mark, 1);
+    @(posedge pclk);
+    status_expect(32'h0000_0011, 32'h0000_0011, where);
+    clear_expect(where);
+    wait_job(tile_limit() + 20000, where);
+    flag_expect(1'b0, where);
+
+    // Sign-off's bench may not reach inside the design, so this case runs
+    // only where DCN_FORCE_PULSE is defined (make own-eco-clear).
+`ifdef DCN_FORCE_PULSE
+    clear_meets_saturation();
+`endif
+
+    // core reset alone in mid-job with the flag set, a status read in the
+    // first pclk cycle after it, then a tile without saturation
+    where = "core reset with the flag set";
+    start_tile(CASE_SATURATE, 2, mark);
+    wait_words(mark, SATURATED_WORD + 10);
+    @(posedge pclk);
+    flag_expect(1'b1, where);
+    while (!(res_valid && res_ready)) @(posedge clk);
+    core_reset(min_reset_ns);
+    @(posedge pclk);
+    read_status(status);
+    if (apb_aborted || status[SATURATION]) begin
+      fail($sformatf("status %h right after a core reset", status));
+    end
+    wait_core_ready();
+    flag_expect(1'b0, "after a core reset");
+    load_params(CASE_SATURATE);
+    run_job(CASE_SATURATE, 0, 1, 8, 8, "tile without saturation after a core reset");
+    flag_expect(1'b0, "tile without saturation after a core reset");
+
+    // core reset in each second cycle of the last 30 before pixel 35's first
+    // word, so that one reset meets the saturation on its way to the flag,
+    // and a clear during each reset
+    for (int back = 30; back >= 0; back -= 2) begin
+      where = $sformatf("core reset %0d cycles before the saturated pixel's first word", back);
+      start_tile(CASE_SATURATE, 2, mark);
+      wait_words(mark, SATURATED_WORD - 1);
+      wait_clk(gap - back);
+      core_reset_begin();
+      if (back % 10 == 0) begin
+        wait_pclk(2);
+        write_expect(REG_COMMAND, COMMAND_CLEAR, 1'b1, "clear during a core reset");
+      end
+      #(min_reset_ns * 1ns);
+      core_reset_end();
+      @(posedge pclk);
+      read_status(status);
+      if (apb_aborted || status[SATURATION]) begin
+        fail($sformatf("status %h right after a core reset near a saturation", status));
+      end
+      wait_core_ready();
+      flag_expect(1'b0, where);
+      load_params(CASE_SATURATE);
+    end
+
+    // APB reset alone in mid-job after the saturation: the flag stays, a
+    // status read in the first pclk cycle after it shows it, and a clear
+    // right after that is served
+    where = "APB reset with the flag set";
+    start_tile(CASE_SATURATE, 2, mark);
+    wait_words(mark, SATURATED_WORD + 10);
+    @(posedge pclk);
+    #(1.0ns);
+    apb_reset(min_reset_ns);
+    @(posedge pclk);
+    read_status(status);
+    if (apb_aborted || !status[SATURATION] || !status[BUSY]) begin
+      fail($sformatf("status %h right after an APB reset with the flag set during a job", status));
+    end
+    clear_expect("clear right after an APB reset");
+    flag_expect(1'b0, "after a clear right after an APB reset");
+    wait_job(tile_limit() + 20000, where);
+    flag_expect(1'b0, where);
+
+    // pixel 35's saturation while the APB logic is held in reset, from the
+    // words of pixel 33 to those of pixel 36
+    where = "saturation during an APB reset";
+    start_tile(CASE_SATURATE, 2, mark);
+    wait_words(mark, SATURATED_WORD - 5);
+    presetn = 1'b0;
+    wait_words(mark, SATURATED_WORD + 3);
+    presetn = 1'b1;
+    @(posedge pclk);
+    read_status(status);
+    if (apb_aborted || !status[SATURATION]) begin
+      fail($sformatf("status %h right after an APB reset across a saturation", status));
+    end
+    wait_job(tile_limit() + 20000, where);
+    flag_expect(1'b1, where);
+
+    // a clear cut short by an APB reset is taken or not, and status shows which
+    where = "clear cut short by an APB reset";
+    fork
+      begin
+        @(posedge pclk);
+        apb_write(REG_COMMAND, COMMAND_CLEAR, error);
+        cut = apb_aborted;
+      end
+      begin
+        wait_pclk(3);
+        #(2.0ns);
+        apb_reset(min_reset_ns);
+      end
+    join
+    @(posedge pclk);
+    read_status(status);
+    if (!cut) begin
+      fail("the clear was not cut short");
+    end
+    status_expect(FLAG, status, "a second status read after a clear cut short");
+    $display("clear cut short by an APB reset: %s", status[SATURATION] ? "not taken" : "taken");
+    clear_expect(where);
+    flag_expect(1'b0, where);
+
+    // both resets together with the flag set
+    where = "both resets with the flag set";
+    run_job(CASE_SATURATE, 1, 1, 8, 8, where);
+    flag_expect(1'b1, where);
+    core_reset_begin();
+    presetn = 1'b0;
+    #(min_reset_ns * 1ns);
+    presetn = 1'b1;
+    core_reset_end();
+    wait_core_ready();
+    read_expect(REG_STATUS, 32'h0, 1'b0, "status after both resets with the flag set");
+  endtask
+
+  // RUN: PADDING
+  // The padding channel of pass 1 reads weight words that no parameter set
+  // writes, and the padding case's table saturates on any non-zero sum
+  // there. The run starts the simulator from random contents
+  // (+verilator+rand+reset+2) and with resets of the minimum length, both
+  // together for an even seed and each alone for an odd one. Status is
+  // polled during every job, and the flag must never read set. Each reset
+  // alone then meets a job, with a status read in the first pclk cycle
+  // after it.
+  task automatic run_padding();
+    logic [31:0] status;
+    longint mark;
+    if (seed % 2 == 0) begin
+      power_on(min_reset_ns);
+    end else begin
+      power_on_alone(min_reset_ns);
+    end
+    check_identity();
+    @(posedge pclk);
+    read_expect(REG_STATUS, 32'h0, 1'b0, "status after the resets from a random start");
+    load_params(CASE_PADDING);
+    where = "padding job";
+    configure(8, 8, 2);
+    queue_windows(CASE_PADDING, 0, 2);
+    queue_results(CASE_PADDING, 0, 2);
+    @(posedge pclk);
+    start_expect(2, 1'b0, where);
+    while (tiles_seen < 2) begin
+      read_status(status);
+      polls++;
+    end
+    wait_job(2 * tile_limit() + 20000, where);
+    flag_expect(1'b0, where);
+
+    where = "core reset during a padding job";
+    configure(8, 8, 2);
+    queue_windows(CASE_PADDING, 0, 2);
+    queue_results(CASE_PADDING, 0, 2);
+    mark = res_taken;
+    @(posedge pclk);
+    start_expect(2, 1'b0, where);
+    wait_words(mark, 50);
+    core_reset(min_reset_ns);
+    @(posedge pclk);
+    read_status(status);
+    if (apb_aborted || status[SATURATION]) begin
+      fail($sformatf("status %h right after a core reset", status));
+    end
+    wait_core_ready();
+    load_params(CASE_PADDING);
+
+    where = "APB reset during a padding job";
+    configure(8, 8, 2);
+    queue_windows(CASE_PADDING, 1, 1);
+    queue_windows(CASE_PADDING, 0, 1);
+    queue_results(CASE_PADDING, 1, 1);
+    queue_results(CASE_PADDING, 0, 1);
+    mark = res_taken;
+    @(posedge pclk);
+    start_expect(2, 1'b0, where);
+    wait_words(mark, 20);
+    @(posedge pclk);
+    #(2.5ns);
+    apb_reset(min_reset_ns);
+    @(posedge pclk);
+    read_status(status);
+    if (apb_aborted || status[SATURATION] || !status[BUSY]) begin
+      fail($sformatf("status %h right after an APB reset during a padding job", status));
+    end
+    while (tiles_seen < 2) begin
+      read_status(status);
+      polls++;
+    end
+    wait_job(2 * tile_limit() + 20000, where);
+    flag_expect(1'b0, where);
+    $display("padding: %0d status reads", polls);
+  endtask
+
   // MAIN
   initial begin
     int watchdog_us;
@@ -1555,6 +2127,7 @@
       "resets": watchdog_us = 500;
       "crossing": watchdog_us = 900;
       "minreset": watchdog_us = 300;
+      "saturation": watchdog_us = 800;
       default: watchdog_us = 250;
     endcase
     fork
@@ -1569,15 +2142,20 @@
         finish_run();
       end
     join_none
+    // Each run is a process of its own, which keeps the compiled bench's
+    // functions short. With every run in one process the build took several
+    // times as long.
     case (test)
-      "workload": run_workload();
-      "edges": run_edges();
-      "stream": run_stream();
-      "apb": run_apb();
-      "resets": run_resets();
-      "crossing": run_crossing();
-      "status": run_status();
-      "minreset": run_minreset();
+      "workload": fork run_workload(); join
+      "edges": fork run_edges(); join
+      "stream": fork run_stream(); join
+      "apb": fork run_apb(); join
+      "resets": fork run_resets(); join
+      "crossing": fork run_crossing(); join
+      "status": fork run_status(); join
+      "minreset": fork run_minreset(); join
+      "saturation": fork run_saturation(); join
+      "padding": fork run_padding(); join
       default: fail($sformatf("unknown test %s", test));
     endcase
     wait_clk(20);
