`timescale 1ps / 1ps

// Unit testbench of the gather tile, checked against a behavioural model of the sampling and MAC arithmetic.
module dcn_tile_tb;
  import dcn_pkg::*;

  localparam int PSUM_LATENCY = 8;                   // last tap at E4 to the first partial-sum beat
  localparam int GROUPS_PER_PHASE = 24;
  localparam int WATCHDOG_CYCLES = 20000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always begin
    #455;
    clk = 1'b1;
    #454;
    clk = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic                      fw_valid;
  logic                      fw_window;
  logic [WINDOW_PIXEL_W-1:0] fw_pixel;
  logic [63:0]               fw_data;
  logic                      ww_valid;
  logic [1:0]                ww_macro;
  logic [7:0]                ww_addr;
  logic [63:0]               ww_data;
  logic                      bc_valid;
  logic                      bc_pass;
  logic [TAP_W-1:0]          bc_tap;
  logic [GROUP_W-1:0]        bc_group;
  logic                      bc_first;
  logic                      bc_last;
  logic                      bc_window;
  logic [4*BANK_ADDR_W-1:0]  bc_bank_addr;
  logic [7:0]                bc_corner_bank;
  logic [4*WEIGHT_W-1:0]     bc_weight;
  logic [7:0]                bc_mask;
  logic                      ps_valid;
  logic [PSUM_W-1:0]         ps_data;
  logic [3:0]                scan_out;
  logic [1:0]                spare_out;

  dcn_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out),
    .spare_in       (2'b00),
    .spare_out      (spare_out),
    .fw_valid       (fw_valid),
    .fw_window      (fw_window),
    .fw_pixel       (fw_pixel),
    .fw_data        (fw_data),
    .ww_valid       (ww_valid),
    .ww_macro       (ww_macro),
    .ww_addr        (ww_addr),
    .ww_data        (ww_data),
    .bc_valid       (bc_valid),
    .bc_pass        (bc_pass),
    .bc_tap         (bc_tap),
    .bc_group       (bc_group),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_window      (bc_window),
    .bc_bank_addr   (bc_bank_addr),
    .bc_corner_bank (bc_corner_bank),
    .bc_weight      (bc_weight),
    .bc_mask        (bc_mask),
    .ps_valid       (ps_valid),
    .ps_data        (ps_data)
  );

  // MODEL STATE
  logic [63:0] feature_mem [2][256];                 // window slot, window pixel
  logic [63:0] weight_mem [4][256];                  // macro, word
  int          errors = 0;
  int          beats_checked = 0;
  int          groups_sent = 0;
  int          beats_lost = 0;                       // beats dropped by a core reset

  typedef struct {
    int          due;                                // cycle count at which the beat is expected
    logic [21:0] value;
  } beat_t;

  beat_t expected [$];

  // BEHAVIOURAL MODEL
  function automatic int feature_value(int window, int pixel, int channel);
    logic [7:0] raw;
    raw = feature_mem[window][pixel][8*channel +: 8];
    return int'(signed'(raw));
  endfunction

  function automatic int weight_value(int pass, int group, int lane, int tap, int channel);
    int oc;
    int word;
    logic [7:0] raw;
    oc = LANES * group + lane;
    word = (pass == 1 ? PASS2_BASE : 0) + 9 * (oc / 4) + tap;
    raw = weight_mem[oc % 4][word][8*channel +: 8];
    return int'(signed'(raw));
  endfunction

  // Masked sample of one channel from the broadcast fields, by the formulas of the specification.
  function automatic int masked_sample(int pass, int window, logic [23:0] bank_addr, logic [7:0] corner_bank,
                                       logic [35:0] weight, logic [7:0] mask, int channel);
    int sum;
    int sample;
    sum = 0;
    for (int c = 0; c < 4; c++) begin
      int bank;
      int address;
      int row;
      int column;
      bank = int'(corner_bank[2*c +: 2]);
      address = int'(bank_addr[6*bank +: 6]);
      row = 2 * (address >> 3) + (bank >> 1);
      column = 2 * (address & 7) + (bank & 1);
      sum = sum + int'(weight[9*c +: 9]) * feature_value(window, 16 * row + column, channel);
    end
    sample = (sum + 128) >>> 8;
    if (pass == 1) begin
      sample = (sample * int'(mask) + 128) >>> 8;
    end
    return sample;
  endfunction

  // STIMULUS HELPERS
  task automatic idle_inputs();
    fw_valid = 1'b0;
    ww_valid = 1'b0;
    bc_valid = 1'b0;
    fw_window = 1'($urandom);
    fw_pixel = 8'($urandom);
    fw_data = {$urandom, $urandom};
    ww_macro = 2'($urandom);
    ww_addr = 8'($urandom);
    ww_data = {$urandom, $urandom};
    bc_pass = 1'($urandom);
    bc_tap = 4'($urandom);
    bc_group = 6'($urandom);
    bc_first = 1'($urandom);
    bc_last = 1'($urandom);
    bc_window = 1'($urandom);
    bc_bank_addr = 24'($urandom);
    bc_corner_bank = 8'($urandom);
    bc_weight = {4'($urandom), $urandom};
    bc_mask = 8'($urandom);
  endtask

  // Bilinear corner weights summing to 256, with a corner sometimes zeroed as an out-of-frame corner.
  function automatic logic [35:0] random_weights();
    int row_fraction;
    int column_fraction;
    int w [4];
    logic [35:0] packed_weights;
    row_fraction = $urandom_range(0, 16);
    column_fraction = $urandom_range(0, 16);
    w[0] = (16 - row_fraction) * (16 - column_fraction);
    w[1] = (16 - row_fraction) * column_fraction;
    w[2] = row_fraction * (16 - column_fraction);
    w[3] = row_fraction * column_fraction;
    if ($urandom_range(0, 3) == 0) begin
      w[$urandom_range(0, 3)] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      packed_weights[9*c +: 9] = 9'(w[c]);
    end
    return packed_weights;
  endfunction

  // Writes one random feature pixel; called between clock edges with the inputs idle.
  task automatic drive_feature_write(int window, int pixel);
    fw_valid = 1'b1;
    fw_window = 1'(window);
    fw_pixel = 8'(pixel);
    fw_data = {$urandom, $urandom};
    feature_mem[window][pixel] = fw_data;
  endtask

  // One broadcast beat, with the group's running sums kept in the model.
  task automatic drive_broadcast(int pass, int group, int tap, int window, ref int lane_sum [LANES]);
    bc_valid = 1'b1;
    bc_pass = 1'(pass);
    bc_tap = 4'(tap);
    bc_group = 6'(group);
    bc_first = (tap == 0);
    bc_last = (tap == TAPS - 1);
    bc_window = 1'(window);
    bc_bank_addr = 24'($urandom);
    bc_corner_bank = 8'($urandom);
    bc_weight = random_weights();
    bc_mask = 8'($urandom);
    if (tap == 0) begin
      for (int l = 0; l < LANES; l++) begin
        lane_sum[l] = 0;
      end
    end
    for (int ch = 0; ch < TILE_CHANNELS; ch++) begin
      int sample;
      sample = masked_sample(pass, window, bc_bank_addr, bc_corner_bank, bc_weight, bc_mask, ch);
      for (int l = 0; l < LANES; l++) begin
        lane_sum[l] = lane_sum[l] + sample * weight_value(pass, group, l, tap, ch);
      end
    end
    if (tap == TAPS - 1) begin
      for (int l = 0; l < LANES; l++) begin
        beat_t beat;
        beat.due = cycle + 1 + PSUM_LATENCY + l;
        beat.value = 22'(lane_sum[l]);
        expected.push_back(beat);
      end
      groups_sent++;
    end
  endtask

  // Runs groups of random pass, group number and window; feature writes to rewrite_window go alongside.
  // The last group stops after tap_limit taps.
  task automatic run_groups(int count, int read_window_mask, int rewrite_window, int bubble_percent,
                            int tap_limit = TAPS);
    int lane_sum [LANES];
    int pixel;
    pixel = 0;
    for (int n = 0; n < count; n++) begin
      int pass;
      int group;
      int window;
      pass = $urandom_range(0, 1);
      group = $urandom_range(0, (pass == 1 ? GROUPS2 : GROUPS1) - 1);
      window = (read_window_mask == 3) ? $urandom_range(0, 1) : (read_window_mask >> 1);
      for (int tap = 0; tap < ((n == count - 1) ? tap_limit : TAPS); tap++) begin
        while ($urandom_range(1, 100) <= bubble_percent) begin
          @(negedge clk);
          idle_inputs();
          if (rewrite_window >= 0 && pixel < 256) begin
            drive_feature_write(rewrite_window, pixel);
            pixel++;
          end
        end
        @(negedge clk);
        idle_inputs();
        if (rewrite_window >= 0 && pixel < 256) begin
          drive_feature_write(rewrite_window, pixel);
          pixel++;
        end
        drive_broadcast(pass, group, tap, window, lane_sum);
      end
    end
  endtask

  // Core reset while a group or its partial sums are in flight; beats due from the tile's first reset edge on are lost.
  // The tile registers its reset pin, so the first beat after the reset, driven at the next falling edge, meets the
  // first edge at which the tile runs.
  task automatic reset_in_traffic(int tap_limit, int delay);
    int reset_cycle;
    run_groups(1, 3, -1, 0, tap_limit);
    repeat (delay) begin
      @(negedge clk);
      idle_inputs();
    end
    @(negedge clk);
    idle_inputs();
    rst_n = 1'b0;
    reset_cycle = cycle + 2;
    while (expected.size() > 0 && expected[expected.size() - 1].due >= reset_cycle) begin
      void'(expected.pop_back());
      beats_lost++;
    end
    // The tile's latency assertions take a reset to be longer than their 12-cycle windows
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // PARTIAL-SUM MONITOR
  // Checks between edges, for the reset level that the last edge saw behind the tile's reset pin flop
  logic reset_pin = 1'b0;
  logic reset_released = 1'b0;

  always @(posedge clk) begin
    reset_pin <= rst_n;
    reset_released <= reset_pin;
  end

  always @(negedge clk) begin
    if (reset_released) begin
      while (expected.size() > 0 && expected[0].due < cycle) begin
        $display("ERROR cycle %0d: partial sum due at cycle %0d did not arrive", cycle, expected[0].due);
        errors++;
        void'(expected.pop_front());
      end
      if (ps_valid) begin
        if (expected.size() == 0 || expected[0].due != cycle) begin
          $display("ERROR cycle %0d: unexpected partial-sum beat %0d", cycle, signed'(ps_data));
          errors++;
        end else begin
          if (ps_data !== expected[0].value) begin
            $display("ERROR cycle %0d: partial sum %0d, expected %0d", cycle, signed'(ps_data),
                     signed'(expected[0].value));
            errors++;
          end
          beats_checked++;
          void'(expected.pop_front());
        end
      end
    end
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  // SEQUENCE
  initial begin
    idle_inputs();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Load both window slots and every weight word, so padding lanes read defined data
    for (int window = 0; window < 2; window++) begin
      for (int pixel = 0; pixel < 256; pixel++) begin
        @(negedge clk);
        idle_inputs();
        drive_feature_write(window, pixel);
      end
    end
    for (int macro = 0; macro < 4; macro++) begin
      for (int word = 0; word < 256; word++) begin
        @(negedge clk);
        idle_inputs();
        ww_valid = 1'b1;
        ww_macro = 2'(macro);
        ww_addr = 8'(word);
        weight_mem[macro][word] = ww_data;
      end
    end

    // Back-to-back groups from both windows
    run_groups(GROUPS_PER_PHASE, 3, -1, 0);

    // Window 0 read while window 1 is rewritten, with bubbles
    run_groups(GROUPS_PER_PHASE, 0, 1, 25);

    // Both windows again, sparse
    run_groups(GROUPS_PER_PHASE / 2, 3, -1, 50);

    // Resets with a group half sent, with its burst due, and in mid-burst; each followed at once by traffic
    reset_in_traffic(5, 0);
    run_groups(2, 3, -1, 0);
    reset_in_traffic(TAPS, 3);
    run_groups(2, 3, -1, 0);
    reset_in_traffic(TAPS, PSUM_LATENCY);
    run_groups(2, 3, -1, 0);

    @(negedge clk);
    idle_inputs();
    repeat (PSUM_LATENCY + LANES + 4) @(negedge clk);

    if (expected.size() != 0) begin
      $display("ERROR %0d partial-sum beats never arrived", expected.size());
      errors++;
    end
    if (scan_out !== 4'b0000 || spare_out !== 2'b00) begin
      $display("ERROR scan or spare outputs not tied low");
      errors++;
    end
    $display("groups %0d, beats checked %0d, beats lost to resets %0d, errors %0d, LANES %0d",
             groups_sent, beats_checked, beats_lost, errors, LANES);
    if (errors == 0 && beats_checked + beats_lost == groups_sent * LANES && beats_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("partial sums differ from the model");
    end
    $finish;
  end

endmodule
