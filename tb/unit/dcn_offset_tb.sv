`timescale 1ps / 1ps

// Unit testbench of the offset partition: two tiles of pass 1 and pass 2 against a behavioural model.
module dcn_offset_tb;
  import dcn_pkg::*;

  localparam int PSUM_LATENCY = 8;                   // last tap at E4 to the first partial-sum beat
  localparam int BROADCAST_LATENCY = 5;              // command at the pins to broadcast at the pins
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int GROUP_LIMIT = 32;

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
  logic                      cmd_valid = 1'b0;
  logic                      cmd_pass = 1'b0;
  logic [PIXEL_W-1:0]        cmd_pixel = '0;
  logic [GROUP_W-1:0]        cmd_group = '0;
  logic [TAP_W-1:0]          cmd_tap = '0;
  logic                      cmd_first = 1'b0;
  logic                      cmd_last = 1'b0;
  logic                      cmd_end = 1'b0;
  logic                      cmd_window = 1'b0;
  logic [3:0]                cmd_edge = '0;
  logic                      pw_valid = 1'b0;
  logic                      pw_table = 1'b0;
  logic [5:0]                pw_addr = '0;
  logic [RQ_ENTRY_W-1:0]     pw_data = '0;
  logic                      bcw_valid;
  logic                      bcw_pass;
  logic [TAP_W-1:0]          bcw_tap;
  logic [GROUP_W-1:0]        bcw_group;
  logic                      bcw_first;
  logic                      bcw_last;
  logic                      bcw_window;
  logic [4*BANK_ADDR_W-1:0]  bcw_bank_addr;
  logic [7:0]                bcw_corner_bank;
  logic [4*WEIGHT_W-1:0]     bcw_weight;
  logic [7:0]                bcw_mask;
  logic                      bce_valid;
  logic                      bce_pass;
  logic [TAP_W-1:0]          bce_tap;
  logic [GROUP_W-1:0]        bce_group;
  logic                      bce_first;
  logic                      bce_last;
  logic                      bce_window;
  logic [4*BANK_ADDR_W-1:0]  bce_bank_addr;
  logic [7:0]                bce_corner_bank;
  logic [4*WEIGHT_W-1:0]     bce_weight;
  logic [7:0]                bce_mask;
  logic                      ps_valid = 1'b0;
  logic [PSUM_W-1:0]         ps_data [4];
  logic                      rq_valid;
  logic [8*LANES-1:0]        rq_data;
  logic [PIXEL_W-1:0]        rq_pixel;
  logic [GROUP_W-1:0]        rq_group;
  logic                      rq_end;
  logic                      st_pass1_done;
  logic [3:0]                scan_out;
  logic [1:0]                spare_out;

  initial begin
    for (int t = 0; t < 4; t++) begin
      ps_data[t] = '0;
    end
  end

  dcn_offset dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out),
    .spare_in        (2'b00),
    .spare_out       (spare_out),
    .cmd_valid       (cmd_valid),
    .cmd_pass        (cmd_pass),
    .cmd_pixel       (cmd_pixel),
    .cmd_group       (cmd_group),
    .cmd_tap         (cmd_tap),
    .cmd_first       (cmd_first),
    .cmd_last        (cmd_last),
    .cmd_end         (cmd_end),
    .cmd_window      (cmd_window),
    .cmd_edge        (cmd_edge),
    .pw_valid        (pw_valid),
    .pw_table        (pw_table),
    .pw_addr         (pw_addr),
    .pw_data         (pw_data),
    .bcw_valid       (bcw_valid),
    .bcw_pass        (bcw_pass),
    .bcw_tap         (bcw_tap),
    .bcw_group       (bcw_group),
    .bcw_first       (bcw_first),
    .bcw_last        (bcw_last),
    .bcw_window      (bcw_window),
    .bcw_bank_addr   (bcw_bank_addr),
    .bcw_corner_bank (bcw_corner_bank),
    .bcw_weight      (bcw_weight),
    .bcw_mask        (bcw_mask),
    .bce_valid       (bce_valid),
    .bce_pass        (bce_pass),
    .bce_tap         (bce_tap),
    .bce_group       (bce_group),
    .bce_first       (bce_first),
    .bce_last        (bce_last),
    .bce_window      (bce_window),
    .bce_bank_addr   (bce_bank_addr),
    .bce_corner_bank (bce_corner_bank),
    .bce_weight      (bce_weight),
    .bce_mask        (bce_mask),
    .ps0_valid       (ps_valid),
    .ps0_data        (ps_data[0]),
    .ps1_valid       (ps_valid),
    .ps1_data        (ps_data[1]),
    .ps2_valid       (ps_valid),
    .ps2_data        (ps_data[2]),
    .ps3_valid       (ps_valid),
    .ps3_data        (ps_data[3]),
    .rq_valid        (rq_valid),
    .rq_data         (rq_data),
    .rq_pixel        (rq_pixel),
    .rq_group        (rq_group),
    .rq_end          (rq_end),
    .st_pass1_done   (st_pass1_done)
  );

  // RANDOM NUMBERS
  int unsigned seed = 32'h1234_5679;
  int          wire_delay = 0;
  int          errors = 0;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // REFERENCE ARITHMETIC
  function automatic int sat8(input longint value);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return int'(value);
  endfunction

  function automatic int requantize(input int sum, input logic [27:0] entry);
    longint full_product;
    int     shift;
    full_product = longint'(sum) * longint'(entry[21:0]);
    shift = int'(entry[27:22]);
    if (shift == 0) begin
      return sat8(full_product);
    end
    return sat8((full_product + (64'sd1 <<< (shift - 1))) >>> shift);
  endfunction

  function automatic int sigmoid(input int logit);
    real ideal;
    int  mask;
    ideal = 256.0 / (1.0 + $exp(-real'(logit) / 16.0));
    mask = int'($floor(ideal + 0.5));
    return (mask > 255) ? 255 : mask;
  endfunction

  // REQUANTIZATION TABLES
  logic [27:0] table1 [64];
  logic [27:0] table2 [64];

  function automatic logic [27:0] random_entry();
    int shift;
    int multiplier;
    shift = random_range(8, 26);
    multiplier = (1 << (shift - 5)) + random_range(0, (1 << (shift - 5)) - 1);
    return {6'(shift), 22'(multiplier)};
  endfunction

  // Reduced sum that requantizes near a target value, now and then a full-range one.
  function automatic int sum_for(input int target, input logic [27:0] entry);
    longint scaled;
    if (random_range(0, 7) == 0) begin
      return random_range(-(1 << 23), (1 << 23) - 4);
    end
    if (entry[21:0] == 22'd0) begin
      return target;
    end
    scaled = (longint'(target) <<< entry[27:22]) / longint'(entry[21:0]);
    if (scaled > (1 << 20)) begin
      scaled = 1 << 20;
    end
    if (scaled < -(1 << 20)) begin
      scaled = -(1 << 20);
    end
    return int'(scaled) + random_range(-2, 2);
  endfunction

  // EXPECTED BUFFER ROWS
  int offsets [64][18];
  int masks [64][9];

  // EXPECTED BROADCAST
  typedef struct {
    int          issue;
    logic        pass;
    int          pixel;
    int          group;
    int          tap;
    logic        first;
    logic        last;
    logic        window;
    logic [3:0]  edges;
  } command_t;

  command_t commands [$];

  function automatic void axis(input int position, input logic first, input logic last,
                               output int rows [2], output int weights [2], output int above);
    int low;
    int high;
    int corner;
    low = first ? 4 : 0;
    high = last ? 11 : 15;
    corner = position >> 4;
    weights[0] = 16 - (position & 15);
    weights[1] = position & 15;
    above = (corner < low) ? 1 : 0;
    for (int i = 0; i < 2; i++) begin
      rows[i] = corner + i;
      if (rows[i] < low) begin
        rows[i] = low;
      end
      if (rows[i] > high) begin
        rows[i] = high;
      end
    end
    if (rows[0] == rows[1]) begin
      weights[0] = above ? 0 : 16;
      weights[1] = above ? 16 : 0;
    end
  endfunction

  // Clamp cases seen in pass 2: both corners above, corner 0 above, corner 1 below,
  // both below, corner row 16.
  int clamp_cases [5] = '{0, 0, 0, 0, 0};

  function automatic void count_clamp(input int position, input logic first, input logic last);
    int low;
    int high;
    int corner;
    low = first ? 4 : 0;
    high = last ? 11 : 15;
    corner = position >> 4;
    if (corner + 1 < low) begin
      clamp_cases[0]++;
    end else if (corner < low) begin
      clamp_cases[1]++;
    end else if (corner > high) begin
      clamp_cases[3]++;
    end else if (corner + 1 > high) begin
      clamp_cases[2]++;
    end
    if (corner + 1 == 16) begin
      clamp_cases[4]++;
    end
  endfunction

  function automatic int bank_line(input int lines [2], input int parity);
    if ((lines[0] & 1) == parity) begin
      return lines[0];
    end
    return lines[1];
  endfunction

  task automatic check_broadcast(input command_t command, input logic valid, input logic pass,
                                 input logic [3:0] tap, input logic [5:0] group, input logic first,
                                 input logic last, input logic window, input logic [23:0] bank_addr,
                                 input logic [7:0] corner_bank, input logic [35:0] weight,
                                 input logic [7:0] mask, input string side);
    int          ky;
    int          kx;
    int          dy;
    int          dx;
    int          rows [2];
    int          cols [2];
    int          row_weights [2];
    int          col_weights [2];
    int          row_above;
    int          col_above;
    logic [23:0] expect_addr;
    logic [7:0]  expect_bank;
    logic [35:0] expect_weight;
    logic [7:0]  expect_mask;
    ky = command.tap / 3 - 1;
    kx = command.tap % 3 - 1;
    dy = command.pass ? offsets[command.pixel][2 * command.tap] : 0;
    dx = command.pass ? offsets[command.pixel][2 * command.tap + 1] : 0;
    expect_mask = command.pass ? 8'(masks[command.pixel][command.tap]) : 8'd0;
    axis(16 * (4 + command.pixel / 8 + ky) + dy, command.edges[3], command.edges[2], rows, row_weights, row_above);
    if (command.pass) begin
      count_clamp(16 * (4 + command.pixel / 8 + ky) + dy, command.edges[3], command.edges[2]);
    end
    axis(16 * (4 + command.pixel % 8 + kx) + dx, command.edges[1], command.edges[0], cols, col_weights, col_above);
    for (int b = 0; b < 4; b++) begin
      expect_addr[6*b +: 6] = {3'(bank_line(rows, b >> 1) >> 1), 3'(bank_line(cols, b & 1) >> 1)};
    end
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        expect_bank[2*(2*i+j) +: 2] = {1'(rows[i] & 1), 1'(cols[j] & 1)};
        expect_weight[9*(2*i+j) +: 9] = 9'(row_weights[i] * col_weights[j]);
      end
    end
    if (!valid || pass != command.pass || tap != 4'(command.tap) || group != 6'(command.group)
        || first != command.first || last != command.last || window != command.window
        || bank_addr != expect_addr || corner_bank != expect_bank || weight != expect_weight
        || mask != expect_mask) begin
      errors++;
      if (errors < 10) begin
        $display("MISMATCH %s broadcast pass %0d pixel %0d group %0d tap %0d edges %b: addr %h/%h bank %h/%h weight %h/%h mask %0d/%0d",
                 side, command.pass, command.pixel, command.group, command.tap, command.edges,
                 bank_addr, expect_addr, corner_bank, expect_bank, weight, expect_weight, mask, expect_mask);
      end
    end
  endtask

  // BROADCAST MONITOR
  int broadcasts = 0;

  always @(posedge clk) begin
    if (rst_n && bcw_valid) begin
      command_t command;
      if (commands.size() == 0) begin
        errors++;
        $display("MISMATCH broadcast with no command");
      end else begin
        command = commands.pop_front();
        if (cycle - command.issue != BROADCAST_LATENCY) begin
          errors++;
          $display("MISMATCH broadcast latency %0d", cycle - command.issue);
        end
        check_broadcast(command, bcw_valid, bcw_pass, bcw_tap, bcw_group, bcw_first, bcw_last,
                        bcw_window, bcw_bank_addr, bcw_corner_bank, bcw_weight, bcw_mask, "west");
        check_broadcast(command, bce_valid, bce_pass, bce_tap, bce_group, bce_first, bce_last,
                        bce_window, bce_bank_addr, bce_corner_bank, bce_weight, bce_mask, "east");
        broadcasts++;
      end
    end
    if (rst_n && bce_valid && !bcw_valid) begin
      errors++;
      $display("MISMATCH east copy valid alone");
    end
  end

  // TILE EMULATION: PARTIAL SUMS A FIXED TIME AFTER EACH GROUP'S LAST BROADCAST
  typedef struct {
    logic pass;
    int   pixel;
    int   group;
  } group_t;

  typedef struct {
    int   due;
    int   lane;
    int   sum;
    logic pass;
  } beat_t;

  typedef struct {
    int   pixel;
    int   group;
    logic last;
    int   due;
    int   values [4];
  } result_t;

  group_t  groups_issued [$];
  beat_t   beats [$];
  result_t results [$];
  logic    pass2_end_group [$];
  int      pass1_beats = 0;
  int      result_latency = -1;
  int      last_pass1_beat_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && bcw_valid && bcw_last) begin
      group_t  group;
      result_t result;
      int      channels;
      group = groups_issued.pop_front();
      channels = group.pass ? 64 : 27;
      result.pixel = group.pixel;
      result.group = group.group;
      result.last = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        beat_t beat;
        int    channel;
        int    target;
        channel = LANES * group.group + lane;
        if (!group.pass) begin
          target = (channel < 18) ? random_range(-64, 64) : random_range(-128, 127);
          beat.sum = sum_for(target, table1[channel % 64]);
          if (channel < 18) begin
            offsets[group.pixel][channel] = requantize(beat.sum, table1[channel]);
            if (offsets[group.pixel][channel] > 48) begin
              offsets[group.pixel][channel] = 48;
            end
            if (offsets[group.pixel][channel] < -48) begin
              offsets[group.pixel][channel] = -48;
            end
          end else if (channel < 27) begin
            masks[group.pixel][channel - 18] = sigmoid(requantize(beat.sum, table1[channel]));
          end
        end else begin
          target = random_range(-140, 140);
          beat.sum = sum_for(target, table2[channel % 64]);
          result.values[lane] = requantize(beat.sum, table2[channel % 64]);
        end
        beat.due = cycle + 1 + PSUM_LATENCY + wire_delay + lane;
        beat.lane = lane;
        beat.pass = group.pass;
        result.due = beat.due;
        beats.push_back(beat);
      end
      if (group.pass) begin
        result.last = pass2_end_group.pop_front();
        results.push_back(result);
      end
    end
  end

  // Drive the beats; four partial sums that add up to the reduced sum.
  always @(negedge clk) begin
    ps_valid <= 1'b0;
    if (beats.size() != 0 && beats[0].due == cycle) begin
      beat_t  beat;
      longint rest;
      beat = beats.pop_front();
      rest = beat.sum;
      for (int t = 0; t < 3; t++) begin
        int part;
        part = random_range(-(1 << 21), (1 << 21) - 1);
        if (rest - part > (1 << 21) * (3 - t) - 1 || rest - part < -(1 << 21) * (3 - t)) begin
          part = int'(rest / (4 - t));
        end
        ps_data[t] <= 22'(part);
        rest = rest - part;
      end
      ps_data[3] <= 22'(rest);
      ps_valid <= 1'b1;
      if (!beat.pass) begin
        last_pass1_beat_cycle = cycle;
      end
    end
  end

  // RESULT MONITOR
  int rq_beats = 0;
  int pass1_done = 0;

  always @(posedge clk) begin
    if (rst_n && rq_valid) begin
      result_t expected;
      if (results.size() == 0) begin
        errors++;
        $display("MISMATCH result beat with no group");
      end else begin
        expected = results.pop_front();
        if (result_latency < 0) begin
          result_latency = cycle - expected.due;
        end else if (cycle - expected.due != result_latency) begin
          errors++;
          $display("MISMATCH result latency %0d, earlier %0d", cycle - expected.due, result_latency);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (LANES * expected.group + lane < 64 && rq_data[8*lane +: 8] != 8'(expected.values[lane])) begin
            errors++;
            $display("MISMATCH result pixel %0d group %0d lane %0d: %0d, expected %0d", expected.pixel,
                     expected.group, lane, $signed(rq_data[8*lane +: 8]), expected.values[lane]);
          end
        end
        if (rq_pixel != 6'(expected.pixel) || rq_group != 6'(expected.group) || rq_end != expected.last) begin
          errors++;
          $display("MISMATCH result tag pixel %0d/%0d group %0d/%0d end %0d/%0d", rq_pixel, expected.pixel,
                   rq_group, expected.group, rq_end, expected.last);
        end
        rq_beats++;
      end
    end
    if (rst_n && st_pass1_done) begin
      pass1_done++;
    end
  end

  // COMMANDS
  task automatic issue_pass(input logic pass, input logic [3:0] edges, input logic window);
    int groups;
    groups = pass ? (64 + LANES - 1) / LANES : (27 + LANES - 1) / LANES;
    for (int pixel = 0; pixel < 64; pixel++) begin
      for (int group = 0; group < groups; group++) begin
        for (int tap = 0; tap < 9; tap++) begin
          command_t command;
          @(negedge clk);
          cmd_valid <= 1'b1;
          cmd_pass <= pass;
          cmd_pixel <= 6'(pixel);
          cmd_group <= 6'(group);
          cmd_tap <= 4'(tap);
          cmd_first <= (tap == 0);
          cmd_last <= (tap == 8);
          cmd_end <= (pixel == 63 && group == groups - 1 && tap == 8);
          cmd_window <= window;
          cmd_edge <= edges;
          command.issue = cycle;
          command.pass = pass;
          command.pixel = pixel;
          command.group = group;
          command.tap = tap;
          command.first = (tap == 0);
          command.last = (tap == 8);
          command.window = window;
          command.edges = edges;
          commands.push_back(command);
          if (tap == 8) begin
            group_t issued;
            issued.pass = pass;
            issued.pixel = pixel;
            issued.group = group;
            groups_issued.push_back(issued);
            if (pass) begin
              pass2_end_group.push_back(pixel == 63 && group == groups - 1);
            end
          end
        end
      end
    end
    @(negedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic load_tables();
    for (int t = 0; t < 2; t++) begin
      for (int entry = 0; entry < 64; entry++) begin
        @(negedge clk);
        pw_valid <= 1'b1;
        pw_table <= 1'(t);
        pw_addr <= 6'(entry);
        pw_data <= t ? table2[entry] : table1[entry];
      end
    end
    @(negedge clk);
    pw_valid <= 1'b0;
  endtask

  task automatic run_tile(input logic [3:0] edges, input logic window);
    int start;
    int done_before;
    done_before = pass1_done;
    issue_pass(1'b0, edges, window);
    start = cycle;
    while (pass1_done == done_before && cycle - start < 400) begin
      @(posedge clk);
    end
    if (pass1_done != done_before + 1) begin
      errors++;
      $display("MISMATCH pass 1 done not seen once (%0d)", pass1_done - done_before);
    end else begin
      $display("pass 1 done %0d cycles after the last command, %0d after the last partial sum",
               cycle - start, cycle - last_pass1_beat_cycle);
    end
    issue_pass(1'b1, edges, window);
  endtask

  // SEQUENCE
  initial begin
    int expected_beats;
    if ($value$plusargs("seed=%d", seed)) begin
      seed = (seed == 0) ? 1 : seed;
    end
    if ($value$plusargs("ps_delay=%d", wire_delay)) begin
      $display("partial sums delayed by %0d cycles", wire_delay);
    end

    for (int entry = 0; entry < 64; entry++) begin
      table1[entry] = random_entry();
      table2[entry] = random_entry();
    end
    table2[0] = {6'd0, 22'd1};
    table2[1] = {6'd50, 22'h3fffff};
    table2[2] = {6'd30, 22'h3fffff};
    table1[5] = {6'd0, 22'd1};

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    load_tables();
    repeat (4) @(negedge clk);

    // A single-tile frame clamps on all four sides; an inner tile does not clamp.
    run_tile(4'b1111, 1'b0);
    run_tile(4'b0000, 1'b1);
    run_tile(4'b1001, 1'b0);

    repeat (40) @(negedge clk);
    expected_beats = 3 * 64 * ((64 + LANES - 1) / LANES);
    if (rq_beats != expected_beats || commands.size() != 0 || results.size() != 0) begin
      errors++;
      $display("MISMATCH %0d result beats of %0d, %0d broadcasts pending, %0d results pending",
               rq_beats, expected_beats, commands.size(), results.size());
    end
    $display("broadcasts %0d, result beats %0d, last partial sum of a group to its result %0d cycles",
             broadcasts, rq_beats, result_latency);
    $display("row clamp cases: both above %0d, corner 0 above %0d, corner 1 below %0d, both below %0d, row 16 %0d",
             clamp_cases[0], clamp_cases[1], clamp_cases[2], clamp_cases[3], clamp_cases[4]);
    for (int i = 0; i < 5; i++) begin
      if (clamp_cases[i] == 0) begin
        errors++;
        $display("MISMATCH clamp case %0d never reached", i);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
