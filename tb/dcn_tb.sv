// Self-checking top-level testbench of the deformable convolution engine.
module dcn_tb;

  // CASES
  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_EDGES = 1;
  localparam int CASE_SINGLE = 2;
  localparam int CASE_TALL = 3;
  localparam int CASE_INNER = 4;
  localparam int PARAM_WORDS = 835;
  localparam int WINDOW_WORDS = 256;
  localparam int TILE_WORDS = 128;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_WIDTH = 12'h008;
  localparam logic [11:0] REG_HEIGHT = 12'h00C;
  localparam logic [11:0] REG_TILES = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam int BUSY = 0;
  localparam int CORE_IN_RESET = 1;
  localparam int FRAMING = 2;
  localparam int PARAMS = 3;

  // LIMITS
  localparam int APB_WAIT_LIMIT = 64;                 // pclk cycles of one access
  localparam int COMMAND_WAIT_LIMIT = 16;             // a refused start must be prompt

  // PORTS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         feat_valid = 1'b0;
  logic         feat_ready;
  logic [255:0] feat_data = '0;
  logic         feat_last = 1'b0;
  logic         wgt_valid = 1'b0;
  logic         wgt_ready;
  logic [255:0] wgt_data = '0;
  logic         wgt_last = 1'b0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [255:0] res_data;
  logic         res_last;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  dcn_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .feat_valid  (feat_valid),
    .feat_ready  (feat_ready),
    .feat_data   (feat_data),
    .feat_last   (feat_last),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (wgt_ready),
    .wgt_data    (wgt_data),
    .wgt_last    (wgt_last),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SETTINGS
  real   period_ns = 0.909;
  real   pclk_ns = 10.0;
  real   min_reset_ns;
  int    seed = 1;
  string test = "workload";
  int    errors = 0;
  int    lanes = 0;

  // RANDOM NUMBERS
  // A private generator keeps every run identical in each simulator.
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(int percent);
    return (rnd() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic logic [255:0] noise();
    return {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
  endfunction

  // REPORTING
  longint cycle = 0;
  string  where = "start";                             // step of the run, for messages

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0t ps, clk cycle %0d (%s): %s", $time, cycle, where, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // CASE DATA
  logic [255:0] workload_param [PARAM_WORDS];
  logic [255:0] edges_param [PARAM_WORDS];
  logic [255:0] single_param [PARAM_WORDS];
  logic [255:0] workload_feat [3 * WINDOW_WORDS];
  logic [255:0] edges_feat [4 * WINDOW_WORDS];
  logic [255:0] single_feat [2 * WINDOW_WORDS];
  logic [255:0] workload_res [3 * TILE_WORDS];
  logic [255:0] edges_res [4 * TILE_WORDS];
  logic [255:0] single_res [2 * TILE_WORDS];
  logic [31:0]  workload_meta [3];
  logic [31:0]  edges_meta [3];
  logic [31:0]  single_meta [3];
  logic [255:0] tall_param [PARAM_WORDS];
  logic [255:0] tall_feat [3 * WINDOW_WORDS];
  logic [255:0] tall_res [3 * TILE_WORDS];
  logic [31:0]  tall_meta [3];
  logic [255:0] inner_param [PARAM_WORDS];
  logic [255:0] inner_feat [5 * WINDOW_WORDS];
  logic [255:0] inner_res [5 * TILE_WORDS];
  logic [31:0]  inner_meta [3];

  task automatic load_cases();
    $readmemh("tests/cases/workload_param.hex", workload_param);
    $readmemh("tests/cases/edges_param.hex", edges_param);
    $readmemh("tests/cases/single_param.hex", single_param);
    $readmemh("tests/cases/workload_feat.hex", workload_feat);
    $readmemh("tests/cases/edges_feat.hex", edges_feat);
    $readmemh("tests/cases/single_feat.hex", single_feat);
    $readmemh("tests/cases/workload_res.hex", workload_res);
    $readmemh("tests/cases/edges_res.hex", edges_res);
    $readmemh("tests/cases/single_res.hex", single_res);
    $readmemh("tests/cases/workload_meta.hex", workload_meta);
    $readmemh("tests/cases/edges_meta.hex", edges_meta);
    $readmemh("tests/cases/single_meta.hex", single_meta);
    $readmemh("tests/cases/tall_param.hex", tall_param);
    $readmemh("tests/cases/tall_feat.hex", tall_feat);
    $readmemh("tests/cases/tall_res.hex", tall_res);
    $readmemh("tests/cases/tall_meta.hex", tall_meta);
    $readmemh("tests/cases/inner_param.hex", inner_param);
    $readmemh("tests/cases/inner_feat.hex", inner_feat);
    $readmemh("tests/cases/inner_res.hex", inner_res);
    $readmemh("tests/cases/inner_meta.hex", inner_meta);
    if (workload_meta[2] != 3 || edges_meta[2] != 4 || single_meta[2] != 2 || tall_meta[2] != 3 ||
        inner_meta[2] != 5) begin
      fail("case files missing or not the expected sizes");
      finish_run();
    end
    if ($isunknown(workload_res[3 * TILE_WORDS - 1]) || $isunknown(edges_res[4 * TILE_WORDS - 1]) ||
        $isunknown(single_res[2 * TILE_WORDS - 1]) || $isunknown(single_param[PARAM_WORDS - 1]) ||
        $isunknown(tall_res[3 * TILE_WORDS - 1]) || $isunknown(tall_param[PARAM_WORDS - 1]) ||
        $isunknown(inner_res[5 * TILE_WORDS - 1]) || $isunknown(inner_param[PARAM_WORDS - 1])) begin
      fail("case files are short");
      finish_run();
    end
  endtask

  function automatic logic [255:0] param_word(int which, int index);
    case (which)
      CASE_WORKLOAD: return workload_param[index];
      CASE_EDGES: return edges_param[index];
      CASE_TALL: return tall_param[index];
      CASE_INNER: return inner_param[index];
      default: return single_param[index];
    endcase
  endfunction

  function automatic logic [255:0] feat_word(int which, int index);
    case (which)
      CASE_WORKLOAD: return workload_feat[index];
      CASE_EDGES: return edges_feat[index];
      CASE_TALL: return tall_feat[index];
      CASE_INNER: return inner_feat[index];
      default: return single_feat[index];
    endcase
  endfunction

  function automatic logic [255:0] res_word(int which, int index);
    case (which)
      CASE_WORKLOAD: return workload_res[index];
      CASE_EDGES: return edges_res[index];
      CASE_TALL: return tall_res[index];
      CASE_INNER: return inner_res[index];
      default: return single_res[index];
    endcase
  endfunction

  function automatic int case_width(int which);
    case (which)
      CASE_WORKLOAD: return int'(workload_meta[0]);
      CASE_EDGES: return int'(edges_meta[0]);
      CASE_TALL: return int'(tall_meta[0]);
      CASE_INNER: return int'(inner_meta[0]);
      default: return int'(single_meta[0]);
    endcase
  endfunction

  function automatic int case_height(int which);
    case (which)
      CASE_WORKLOAD: return int'(workload_meta[1]);
      CASE_EDGES: return int'(edges_meta[1]);
      CASE_TALL: return int'(tall_meta[1]);
      CASE_INNER: return int'(inner_meta[1]);
      default: return int'(single_meta[1]);
    endcase
  endfunction

  // CLOCKS
  task automatic run_clk();
    int high_ps;
    int low_ps;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #(low_ps * 1ps);
    end
  endtask

  // The APB clock starts at a seed-dependent phase and runs 0.1% to 0.8%
  // slow, so its phase to clk sweeps a whole clk period in at most 65 pclk
  // cycles. At exactly 10 ns the phase would hardly move.
  task automatic run_pclk();
    int period_ps;
    period_ps = int'(pclk_ns * 1000.0);
    #((137 + 53 * (seed % 17)) * 1ps);
    forever begin
      pclk = 1'b1;
      #((period_ps / 2) * 1ps);
      pclk = 1'b0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // FEATURE AND PARAMETER PRODUCERS
  // Valid, once raised, holds with its word until taken; gaps only come
  // between words. A flush models a producer that restarts after a core reset.
  typedef struct packed {
    logic         last;
    logic [255:0] data;
  } beat_t;

  beat_t  feat_queue [$];
  beat_t  wgt_queue [$];
  int     feat_gap = 0;
  int     wgt_gap = 0;
  bit     feat_flush = 1'b0;
  bit     wgt_flush = 1'b0;
  longint feat_taken = 0;
  longint wgt_taken = 0;

  always @(posedge clk) begin
    if (feat_valid && feat_ready) begin
      feat_taken++;
      void'(feat_queue.pop_front());
    end
    if (feat_flush) begin
      feat_queue.delete();
      feat_flush = 1'b0;
      feat_valid <= 1'b0;
      feat_data <= noise();
    end else if (!(feat_valid && !feat_ready)) begin
      if (feat_queue.size() > 0 && !chance(feat_gap)) begin
        feat_valid <= 1'b1;
        feat_data <= feat_queue[0].data;
        feat_last <= feat_queue[0].last;
      end else begin
        feat_valid <= 1'b0;
        feat_data <= noise();
        feat_last <= rnd() % 2 == 0;
      end
    end
  end

  always @(posedge clk) begin
    if (wgt_valid && wgt_ready) begin
      wgt_taken++;
      void'(wgt_queue.pop_front());
    end
    if (wgt_flush) begin
      wgt_queue.delete();
      wgt_flush = 1'b0;
      wgt_valid <= 1'b0;
      wgt_data <= noise();
    end else if (!(wgt_valid && !wgt_ready)) begin
      if (wgt_queue.size() > 0 && !chance(wgt_gap)) begin
        wgt_valid <= 1'b1;
        wgt_data <= wgt_queue[0].data;
        wgt_last <= wgt_queue[0].last;
      end else begin
        wgt_valid <= 1'b0;
        wgt_data <= noise();
        wgt_last <= rnd() % 2 == 0;
      end
    end
  end

  // RESULT CONSUMER
  beat_t  expect_queue [$];
  int     res_stall = 0;                               // percent of cycles with res_ready low
  int     res_block = 0;                               // cycles of res_ready held low
  bit     res_hold_last = 1'b0;                        // take words one at a time up to a tile's last
  bit     monitor_on = 1'b0;
  longint res_taken = 0;
  longint last_cycles [$];
  int     tiles_seen = 0;                              // res_last words since the last accepted start
  bit     held_valid = 1'b0;
  logic [256:0] held_word;
  int     core_quiet = 0;                              // clk edges since rst_n was last low

  always @(posedge clk) begin
    if (!rst_n) begin
      core_quiet = 0;
    end else if (core_quiet < 1000) begin
      core_quiet++;
    end
  end

  always @(posedge clk) begin
    beat_t expected;
    if (monitor_on && held_valid && core_quiet > 8 && rst_n) begin
      if (!res_valid || {res_last, res_data} != held_word) begin
        fail("res_valid or the result word changed before it was taken");
      end
    end
    held_valid = res_valid && !res_ready;
    held_word = {res_last, res_data};
    if (monitor_on && res_valid && res_ready) begin
      res_taken++;
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected result word %h", res_data));
      end else begin
        expected = expect_queue.pop_front();
        if (res_data !== expected.data || res_last !== expected.last) begin
          fail($sformatf("result word %0d: got %h last %b, expected %h last %b", res_taken,
                         res_data, res_last, expected.data, expected.last));
        end
      end
      if (res_last) begin
        tiles_seen++;
        last_cycles.push_back(cycle);
      end
    end
    if (res_hold_last) begin
      res_ready <= res_valid && !res_last && !res_ready;
    end else if (res_block > 0) begin
      res_block--;
      res_ready <= 1'b0;
    end else begin
      res_ready <= !chance(res_stall);
    end
  end

  // APB MASTER
  // Each access starts at the pclk edge at which the task is called and ends
  // at the edge that completes it, so two calls in a row are back to back. A
  // master in the APB reset domain drops its access when presetn falls.
  int apb_waits;
  bit apb_aborted;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : rnd();
    apb_aborted = 1'b0;
    apb_waits = 0;
    rdata = '0;
    error = 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        break;
      end
      apb_waits++;
      if (apb_waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h never completed", address));
        finish_run();
      end
    end
    if (!apb_aborted) begin
      rdata = apb_prdata;
      error = apb_pslverr;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit refused,
                              input string what);
    bit error;
    apb_write(address, data, error);
    if (apb_aborted || error != refused) begin
      fail($sformatf("%s: write %h to %h gave %s, expected %s", what, data, address,
                     apb_aborted ? "no answer" : (error ? "PSLVERR" : "OKAY"), refused ? "PSLVERR" : "OKAY"));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] want, input bit refused,
                             input string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (apb_aborted || error != refused || data !== want) begin
      fail($sformatf("%s: read of %h gave %h %s, expected %h %s", what, address, data,
                     error ? "PSLVERR" : "OKAY", want, refused ? "PSLVERR" : "OKAY"));
    end
  endtask

  // STATUS
  // Every status read is checked against the bench's own record of the job:
  // the snapshot is taken between the start and the end of the read, so
  // tiles done lies between the tiles seen at those two points.
  int     job_tiles = 0;                               // TILES copied by the last accepted start
  bit     job_started = 1'b0;                          // accepted start, not stopped by a core reset
  int     core_resets = 0;
  bit     framing_expected = 1'b0;                     // a misplaced last was sent since the last core reset

  function automatic int tiles_done(logic [31:0] status);
    return int'(status[26:8]);
  endfunction

  task automatic read_status(output logic [31:0] status);
    int  seen_before;
    int  core_resets_before;
    bit  started_before;
    bit  error;
    seen_before = tiles_seen;
    core_resets_before = core_resets;
    started_before = job_started;
    apb_read(REG_STATUS, status, error);
    if (apb_aborted) begin
      return;
    end
    if (error) begin
      fail("status read refused");
    end
    if (status[7:4] != 0 || status[31:27] != 0) begin
      fail($sformatf("status %h has reserved bits set", status));
    end
    if (status[CORE_IN_RESET] && status != 32'h2) begin
      fail($sformatf("status %h in core reset shows more than core_in_reset", status));
    end
    if (status[FRAMING] && !framing_expected) begin
      fail($sformatf("status %h shows a framing error that no producer made", status));
    end
    if (core_resets != core_resets_before || !rst_n || core_quiet < 12 || status[CORE_IN_RESET]) begin
      return;
    end
    if (!started_before || !job_started) begin
      return;
    end
    if (tiles_done(status) < seen_before || tiles_done(status) > tiles_seen) begin
      fail($sformatf("status tiles_done %0d outside the %0d to %0d tiles seen during the read",
                     tiles_done(status), seen_before, tiles_seen));
    end
    if (status[BUSY] && tiles_done(status) >= job_tiles) begin
      fail($sformatf("status busy with tiles_done %0d of %0d", tiles_done(status), job_tiles));
    end
    if (!status[BUSY] && tiles_done(status) != job_tiles) begin
      fail($sformatf("status idle with tiles_done %0d of %0d", tiles_done(status), job_tiles));
    end
    if (status[BUSY] && !status[PARAMS]) begin
      fail($sformatf("status %h lost params_complete during a job", status));
    end
  endtask

  task automatic status_expect(input logic [31:0] mask, input logic [31:0] want, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (want & mask)) begin
      fail($sformatf("%s: status %h, expected %h under mask %h", what, status, want, mask));
    end
  endtask

  // JOBS
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic queue_params(int which, int bad_last);
    beat_t beat;
    for (int i = 0; i < PARAM_WORDS; i++) begin
      beat.data = param_word(which, i);
      beat.last = bad_last >= 0 ? i == bad_last : i == PARAM_WORDS - 1;
      wgt_queue.push_back(beat);
    end
  endtask

  task automatic queue_windows(int which, int first, int count);
    beat_t beat;
    for (int i = first * WINDOW_WORDS; i < (first + count) * WINDOW_WORDS; i++) begin
      beat.data = feat_word(which, i);
      beat.last = i % WINDOW_WORDS == WINDOW_WORDS - 1;
      feat_queue.push_back(beat);
    end
  endtask

  // One window with feat_last on the given word instead of word 255
  task automatic feat_queue_framed(int which, int tile, int bad_last);
    beat_t beat;
    for (int i = 0; i < WINDOW_WORDS; i++) begin
      beat.data = feat_word(which, tile * WINDOW_WORDS + i);
      beat.last = i == bad_last;
      feat_queue.push_back(beat);
    end
  endtask

  task automatic queue_results(int which, int first, int count);
    beat_t beat;
    for (int i = first * TILE_WORDS; i < (first + count) * TILE_WORDS; i++) begin
      beat.data = res_word(which, i);
      beat.last = i % TILE_WORDS == TILE_WORDS - 1;
      expect_queue.push_back(beat);
    end
  endtask

  task automatic wait_params_taken(longint target, int limit);
    int waited;
    waited = 0;
    while (wgt_taken < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("parameter words taken %0d of %0d", wgt_taken, target));
        finish_run();
      end
    end
  endtask

  // Offered from the current clk cycle on; the set must be taken whole
  task automatic load_params(int which);
    longint target;
    target = wgt_taken + PARAM_WORDS;
    queue_params(which, -1);
    wait_params_taken(target, PARAM_WORDS * 12 + 2000);
    wait_clk(2);
    @(posedge pclk);
    status_expect(32'h0000_000F, 32'h0000_0008, "after a parameter set");
  endtask

  task automatic configure(int width, int height, int tiles);
    @(posedge pclk);
    write_expect(REG_WIDTH, width, 1'b0, "width");
    write_expect(REG_HEIGHT, height, 1'b0, "height");
    write_expect(REG_TILES, tiles, 1'b0, "tiles");
  endtask

  // Start at the current pclk edge; returns the answer
  // A start answered OKAY after a core reset began ran only until that reset
  task automatic start_command(input int tiles, output bit refused);
    int core_resets_before;
    core_resets_before = core_resets;
    apb_write(REG_COMMAND, 32'h1, refused);
    if (!apb_aborted && !refused && core_resets == core_resets_before && rst_n) begin
      job_started = 1'b1;
      job_tiles = tiles;
      tiles_seen = 0;
    end
  endtask

  task automatic start_expect(int tiles, bit refused, string what);
    bit error;
    start_command(tiles, error);
    if (apb_aborted || error != refused) begin
      fail($sformatf("%s: start gave %s, expected %s", what, apb_aborted ? "no answer" : (error ? "PSLVERR" : "OKAY"),
                     refused ? "PSLVERR" : "OKAY"));
    end
  endtask

  // Cycles a tile may take at the lane count read from the ID register
  function automatic int tile_limit();
    return 2 * 56000 / lanes;
  endfunction

  task automatic wait_job(int limit_cycles, string what);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (tiles_seen < job_tiles) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%s: %0d of %0d tiles after %0d cycles", what, tiles_seen, job_tiles, limit_cycles));
        finish_run();
      end
    end
    @(posedge pclk);
    status_expect(32'h07FF_FF07, {5'd0, 19'(job_tiles), 5'd0, framing_expected, 2'd0}, what);
    if (expect_queue.size() != 0) begin
      fail($sformatf("%s: %0d result words missing", what, expect_queue.size()));
      expect_queue.delete();
    end
  endtask

  // One whole job from the current state: geometry, windows, start, results
  task automatic run_job(int which, int first, int tiles, int width, int height, string what);
    configure(width, height, tiles);
    queue_windows(which, first, tiles);
    queue_results(which, first, tiles);
    @(posedge pclk);
    start_expect(tiles, 1'b0, what);
    wait_job(tiles * tile_limit() + 20000, what);
  endtask

  // RESETS
  // A core reset also restarts the producers at a boundary and drops what
  // was expected of the stopped job; words already taken were checked.
  task automatic core_reset_begin();
    rst_n = 1'b0;
    framing_expected = 1'b0;
    core_resets++;
    job_started = 1'b0;
  endtask

  task automatic core_reset_end();
    feat_flush = 1'b1;
    wgt_flush = 1'b1;
    @(posedge clk);
    @(posedge clk);
    expect_queue.delete();
    rst_n = 1'b1;
  endtask

  task automatic core_reset(real length_ns);
    core_reset_begin();
    #(length_ns * 1ns);
    core_reset_end();
  endtask

  task automatic apb_reset(real length_ns);
    presetn = 1'b0;
    #(length_ns * 1ns);
    presetn = 1'b1;
  endtask

  // Wait until the core has reopened its ports after a reset
  task automatic wait_core_ready();
    logic [31:0] status;
    int tries;
    tries = 0;
    @(posedge pclk);
    do begin
      read_status(status);
      tries++;
      if (tries > 20) begin
        fail("core_in_reset never cleared");
        finish_run();
      end
    end while (status[CORE_IN_RESET] || apb_aborted);
  endtask

  // The design's state means nothing until both resets have acted, so the
  // RTL assertions are held off from time 0 and enabled at the release of
  // the power-on reset, which lets them watch the release sequence itself.
  task automatic power_on(real length_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length_ns * 1ns);
    presetn = 1'b1;
    #((3.0 + 0.001 * (seed % 101)) * 1ns);
    rst_n = 1'b1;
    $asserton;
    wait_core_ready();
    monitor_on = 1'b1;
  endtask

  // Each reset alone at the given length, APB first, from whatever state
  // the design starts in, with both resets high from time 0
  task automatic power_on_alone(real length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(3);
    presetn = 1'b0;
    #(length_ns * 1ns);
    presetn = 1'b1;
    wait_pclk(3);
    #((0.001 * (seed % 101)) * 1ns);
    rst_n = 1'b0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
    $asserton;
    wait_core_ready();
    monitor_on = 1'b1;
  endtask

  task automatic check_identity();
    logic [31:0] id;
    bit error;
    @(posedge pclk);
    apb_read(REG_ID, id, error);
    lanes = int'(id[3:0]);
    if (error || id[31:16] != 16'h0DC0 || id[15:4] != 0 || lanes < 1 || lanes > 4) begin
      fail($sformatf("identification register %h", id));
    end
    $display("FIGURE lanes %0d", lanes);
  endtask

  function automatic int compute_cycles();
    return 576 * ((27 + lanes - 1) / lanes + (64 + lanes - 1) / lanes);
  endfunction

  // Pass 2 waits for the last pass-1 row. The shortest drain that the
  // specification allows: the offset partition's command flop, E0 to E4,
  // eight cycles to the partial sums and one a lane, the sigmoid's 14
  // stages and the row write.
  function automatic int drain_cycles();
    return 1 + 4 + 8 + (lanes - 1) + 14 + 1;
  endfunction

  // RUN: WORKLOAD
  // Three tiles of a 24x8 frame with sustained streams; the interval between
  // the last words of the second and third tiles is the steady-state figure.
  task automatic run_workload();
    longint interval;
    power_on(60.0);
    check_identity();
    load_params(CASE_WORKLOAD);
    last_cycles.delete();
    run_job(CASE_WORKLOAD, 0, 3, case_width(CASE_WORKLOAD), case_height(CASE_WORKLOAD), "workload");
    if (last_cycles.size() != 3) begin
      fail("workload: three res_last words expected");
    end else begin
      interval = last_cycles[2] - last_cycles[1];
      $display("workload: res_last intervals %0d and %0d cycles", last_cycles[1] - last_cycles[0], interval);
      $display("FIGURE tile_cycles %0d", interval);
      if (interval * lanes > 56000) begin
        fail($sformatf("tile interval %0d cycles exceeds %0d at %0d lanes", interval, 56000 / lanes, lanes));
      end
      if (interval < compute_cycles() + drain_cycles()) begin
        fail($sformatf("tile interval %0d cycles: pass 2 began before the last pass-1 row could be written",
                       interval));
      end
    end
  endtask

  // RUN: FRAME EDGES
  // Four corner tiles of a 16x16 frame whose offsets reach past every edge,
  // two single-tile 8x8 frames in one job (tile count above the frame's), and
  // the first three tiles of an 8x4096 frame, whose second and third tiles
  // have no row edge. Last, five tiles of 16x16 frames: the feature port
  // rewrites nothing once the next frame's first window is in, and tile 3,
  // which has no top or left edge, reads window pixel (1, 1) after that.
  task automatic run_edges();
    power_on(60.0);
    check_identity();
    load_params(CASE_EDGES);
    run_job(CASE_EDGES, 0, 4, case_width(CASE_EDGES), case_height(CASE_EDGES), "edges 16x16");
    load_params(CASE_SINGLE);
    run_job(CASE_SINGLE, 0, 2, case_width(CASE_SINGLE), case_height(CASE_SINGLE), "edges 8x8 two frames");
    load_params(CASE_TALL);
    run_job(CASE_TALL, 0, 3, case_width(CASE_TALL), case_height(CASE_TALL), "edges 8x4096 rows inside the frame");
    load_params(CASE_INNER);
    run_job(CASE_INNER, 0, 5, case_width(CASE_INNER), case_height(CASE_INNER), "edges 16x16 two frames");
  endtask

  // RUN: STREAM
  // Gaps on both input streams, res_ready low at random and in long blocks
  // (20,000 cycles is more than a whole tile of results, so the result FIFO
  // fills and the sequencer must stop),
  // a start before any window is offered, and the next job's window offered
  // while the current job runs: exactly the tile count is taken per job.
  // The second job starves between its two tiles.
  task automatic run_stream();
    longint taken_at_end;
    wgt_gap = 20 + 20 * (seed % 2);
    feat_gap = 30 + 20 * (seed % 2);
    res_stall = 30 + 20 * (seed % 2);
    power_on(60.0);
    check_identity();
    load_params(CASE_SINGLE);
    configure(8, 8, 1);
    queue_results(CASE_SINGLE, 0, 1);
    @(posedge pclk);
    start_expect(1, 1'b0, "stream start before windows");
    wait_clk(3000);
    @(posedge pclk);
    status_expect(32'h07FF_FF0F, 32'h0000_0009, "stream starved");
    queue_windows(CASE_SINGLE, 0, 1);
    queue_windows(CASE_SINGLE, 1, 1);
    while (res_taken < 20) @(posedge clk);
    res_block = 20000 - 8000 * (seed % 2);
    wait_job(2 * tile_limit() + 30000, "stream job 1");
    taken_at_end = feat_taken;
    if (taken_at_end != WINDOW_WORDS) begin
      fail($sformatf("stream: job of one tile took %0d feature words", taken_at_end));
    end
    wait_clk(600);
    if (feat_taken != taken_at_end) begin
      fail("stream: feature words taken with no job running");
    end
    // two tiles, the second window only after the first tile has ended
    @(posedge pclk);
    write_expect(REG_TILES, 32'd2, 1'b0, "stream tiles");
    start_expect(2, 1'b0, "stream job 2");
    queue_results(CASE_SINGLE, 1, 1);
    queue_results(CASE_SINGLE, 0, 1);
    wait_clk(300);
    res_block = 4000;
    while (tiles_seen < 1) @(posedge clk);
    wait_clk(3000);
    @(posedge pclk);
    status_expect(32'h07FF_FF0F, 32'h0000_0109, "stream job 2 waiting for its second window");
    queue_windows(CASE_SINGLE, 0, 1);
    wait_job(2 * tile_limit() + 30000, "stream job 2");
    if (feat_taken != 3 * WINDOW_WORDS) begin
      fail($sformatf("stream: two jobs of three tiles took %0d feature words", feat_taken));
    end
    wgt_gap = 0;
    feat_gap = 0;
    res_stall = 0;
  endtask

  // RUN: APB
  task automatic run_apb();
    bit error;
    int waits;
    longint params_before;
    logic [31:0] status;
    power_on(60.0);
    check_identity();

    // reset values and refused accesses
    @(posedge pclk);
    read_expect(REG_STATUS, 32'h0, 1'b0, "status after reset");
    read_expect(REG_WIDTH, 32'd8, 1'b0, "width reset value");
    read_expect(REG_HEIGHT, 32'd8, 1'b0, "height reset value");
    read_expect(REG_TILES, 32'd1, 1'b0, "tiles reset value");
    read_expect(REG_COMMAND, 32'h0, 1'b0, "command reads zero");
    read_expect(12'h018, 32'h0, 1'b1, "unmapped 0x018");
    read_expect(12'hFFC, 32'h0, 1'b1, "unmapped 0xFFC");
    read_expect(12'h009, 32'h0, 1'b1, "unaligned 0x009");
    write_expect(12'h018, 32'd64, 1'b1, "unmapped write");
    write_expect(12'h00A, 32'd64, 1'b1, "unaligned write");
    write_expect(REG_ID, 32'h0, 1'b1, "write to ID");
    write_expect(REG_STATUS, 32'hFFFF_FFFF, 1'b1, "write to STATUS");
    write_expect(REG_WIDTH, 32'd0, 1'b1, "width zero");
    write_expect(REG_WIDTH, 32'd12, 1'b1, "width not a multiple of 8");
    write_expect(REG_WIDTH, 32'd4104, 1'b1, "width above 4096");
    write_expect(REG_HEIGHT, 32'd0, 1'b1, "height zero");
    write_expect(REG_HEIGHT, 32'd4, 1'b1, "height not a multiple of 8");
    write_expect(REG_HEIGHT, 32'd8184, 1'b1, "height above 4096");
    write_expect(REG_TILES, 32'd0, 1'b1, "tiles zero");
    write_expect(REG_TILES, 32'd262145, 1'b1, "tiles above 262144");
    read_expect(REG_WIDTH, 32'd8, 1'b0, "width after refused writes");
    read_expect(REG_HEIGHT, 32'd8, 1'b0, "height after refused writes");
    read_expect(REG_TILES, 32'd1, 1'b0, "tiles after refused writes");
    write_expect(REG_WIDTH, 32'd4096, 1'b0, "width 4096");
    write_expect(REG_HEIGHT, 32'hFFFF_0010, 1'b0, "height 16 with upper bits");
    write_expect(REG_TILES, 32'd262144, 1'b0, "tiles 262144");
    read_expect(REG_WIDTH, 32'd4096, 1'b0, "width readback");
    read_expect(REG_HEIGHT, 32'd16, 1'b0, "height readback");
    read_expect(REG_TILES, 32'd262144, 1'b0, "tiles readback");

    // start without parameters
    start_command(1, error);
    waits = apb_waits;
    if (!error) begin
      fail("start without parameters accepted");
    end
    if (waits > COMMAND_WAIT_LIMIT) begin
      fail($sformatf("refused start took %0d wait states", waits));
    end
    status_expect(32'h0000_000F, 32'h0, "after refused start");

    // start during a parameter load
    wgt_gap = 70;
    params_before = wgt_taken;
    queue_params(CASE_SINGLE, -1);
    while (wgt_taken < params_before + 300) @(posedge clk);
    @(posedge pclk);
    status_expect(32'h0000_000F, 32'h0, "status during a parameter load");
    start_command(1, error);
    if (!error) begin
      fail("start during a parameter load accepted");
    end
    wait_params_taken(params_before + PARAM_WORDS, 20000);
    wgt_gap = 0;
    @(posedge pclk);
    status_expect(32'h0000_000F, 32'h8, "after the parameter load");

    // job with refused writes while it runs
    configure(8, 8, 2);
    queue_windows(CASE_SINGLE, 0, 2);
    queue_results(CASE_SINGLE, 0, 2);
    @(posedge pclk);
    start_expect(2, 1'b0, "apb job start");
    write_expect(REG_WIDTH, 32'd16, 1'b1, "width right after a start");
    start_command(2, error);
    waits = apb_waits;
    if (!error) begin
      fail("second start right after a start accepted");
    end
    if (waits > COMMAND_WAIT_LIMIT) begin
      fail($sformatf("start while busy took %0d wait states", waits));
    end
    status_expect(32'h07FF_FF0F, 32'h9, "status after a start");
    write_expect(REG_TILES, 32'd5, 1'b1, "tiles while busy");
    write_expect(REG_HEIGHT, 32'd12, 1'b1, "bad height while busy");
    write_expect(REG_COMMAND, 32'h0, 1'b0, "command without start while busy");
    write_expect(REG_COMMAND, 32'h2, 1'b0, "flag clear while busy");
    read_expect(REG_WIDTH, 32'd8, 1'b0, "width kept while busy");
    read_expect(REG_TILES, 32'd2, 1'b0, "tiles kept while busy");

    // parameter words offered during the job wait for its end
    params_before = wgt_taken;
    queue_params(CASE_SINGLE, -1);
    wait_clk(9000);
    if (wgt_taken != params_before) begin
      fail($sformatf("%0d parameter words taken while busy", wgt_taken - params_before));
    end
    @(posedge pclk);
    start_command(2, error);
    waits = apb_waits;
    if (!error) begin
      fail("start in mid-job accepted");
    end
    if (waits > COMMAND_WAIT_LIMIT) begin
      fail($sformatf("start in mid-job took %0d wait states", waits));
    end
    wait_job(2 * tile_limit() + 20000, "apb job");
    wait_params_taken(params_before + PARAM_WORDS, 4000);
    @(posedge pclk);
    status_expect(32'h07FF_FF0F, 32'h0000_0208, "after the apb job and a new set");
    run_job(CASE_SINGLE, 1, 1, 8, 8, "apb job after refusals");

    // a start meeting word 0 of a new parameter set, swept over clk cycles:
    // either the start wins and no word moves while busy, or word 0 is taken
    // and the start is refused
    for (int step = 0; step < 22; step++) begin
      where = $sformatf("start against word 0, step %0d", step);
      params_before = wgt_taken;
      @(posedge pclk);
      fork
        start_command(1, error);
        begin
          #((pclk_ns + step * period_ns) * 1ns);
          queue_params(CASE_SINGLE, -1);
        end
      join
      wait_clk(40);
      @(posedge pclk);
      read_status(status);
      if (!error) begin
        if (!status[BUSY] || wgt_taken != params_before) begin
          fail($sformatf("start accepted against a new set: status %h, %0d words taken", status,
                         wgt_taken - params_before));
        end
        core_reset(min_reset_ns);
        load_params(CASE_SINGLE);
      end else begin
        if (status[BUSY] || wgt_taken == params_before) begin
          fail($sformatf("start refused against a new set: status %h, %0d words taken", status,
                         wgt_taken - params_before));
        end
        wait_params_taken(params_before + PARAM_WORDS, 4000);
      end
      $display("start against word 0, step %0d: %s", step, error ? "refused" : "accepted");
    end
    configure(8, 8, 1);
    run_job(CASE_SINGLE, 0, 1, 8, 8, "apb job after the sweep");
  endtask

  // RUN: RESETS
  task automatic run_resets();
    logic [31:0] status;
    bit error;
    longint mark;
    power_on(60.0);
    check_identity();
    load_params(CASE_SINGLE);
    run_job(CASE_SINGLE, 0, 1, 8, 8, "resets job 1");

    // APB reset alone after one job, status read in the first cycle after it
    where = "APB reset after one job";
    configure(16, 16, 3);
    @(posedge pclk);
    #(3.1ns);
    apb_reset(min_reset_ns);
    @(posedge pclk);
    read_status(status);
    if (apb_aborted || status != {5'd0, 19'd1, 8'h08}) begin
      fail($sformatf("status %h right after an APB reset after one job", status));
    end
    read_expect(REG_WIDTH, 32'd8, 1'b0, "width after APB reset");
    read_expect(REG_HEIGHT, 32'd8, 1'b0, "height after APB reset");
    read_expect(REG_TILES, 32'd1, 1'b0, "tiles after APB reset");
    wait_clk(2000);
    @(posedge pclk);
    status_expect(32'h07FF_FF0F, 32'h0000_0108, "no job after an APB reset after one job");

    // core reset alone after one job, parameters offered from the first
    // cycle after release
    where = "core reset after one job";
    @(posedge clk);
    #(0.3ns);
    core_reset(min_reset_ns);
    load_params(CASE_SINGLE);
    wait_clk(1000);
    @(posedge pclk);
    status_expect(32'h07FF_FF0F, 32'h0000_0008, "no job after a core reset after one job");
    run_job(CASE_SINGLE, 1, 1, 8, 8, "resets job 2");

    // APB reset alone after two jobs, geometry write in the first cycle after it
    where = "APB reset after two jobs";
    @(posedge pclk);
    #(6.7ns);
    apb_reset(min_reset_ns + 1.3);
    @(posedge pclk);
    write_expect(REG_TILES, 32'd2, 1'b0, "tiles write right after an APB reset");
    read_expect(REG_TILES, 32'd2, 1'b0, "tiles after the write");
    wait_clk(2000);
    @(posedge pclk);
    status_expect(32'h07FF_FF0F, 32'h0000_0108, "no job after an APB reset after two jobs");

    // core reset alone after two jobs: a status read, a command and geometry
    // writes during it, parameters offered from the first cycle after release
    where = "core reset after two jobs";
    configure(8, 8, 1);
    @(posedge clk);
    core_reset_begin();
    wait_pclk(2);
    read_status(status);
    if (status != 32'h2) begin
      fail($sformatf("status %h during a core reset", status));
    end
    start_command(1, error);
    if (!error) begin
      fail("start during a core reset accepted");
    end
    write_expect(REG_WIDTH, 32'd16, 1'b0, "width write during a core reset");
    write_expect(REG_WIDTH, 32'd20, 1'b1, "bad width during a core reset");
    write_expect(REG_TILES, 32'd0, 1'b1, "bad tiles during a core reset");
    #(min_reset_ns * 1ns);
    core_reset_end();
    fork
      load_params(CASE_SINGLE);
      begin
        @(posedge pclk);
        read_expect(REG_WIDTH, 32'd16, 1'b0, "width kept by a core reset");
      end
    join
    status_expect(32'h07FF_FF0F, 32'h0000_0008, "after a core reset and a new set");
    run_job(CASE_SINGLE, 0, 1, 8, 8, "resets job 3");

    // core reset alone after three jobs, mid parameter stream
    where = "core reset in mid parameter set";
    mark = wgt_taken;
    queue_params(CASE_SINGLE, -1);
    while (wgt_taken < mark + 400) @(posedge clk);
    #(0.2ns);
    core_reset(min_reset_ns);
    load_params(CASE_SINGLE);

    // core reset in mid feature window; presetn alone during the next job
    where = "core reset in mid window";
    configure(8, 8, 2);
    queue_windows(CASE_SINGLE, 0, 2);
    @(posedge pclk);
    start_expect(2, 1'b0, "resets job 4");
    while (feat_taken % WINDOW_WORDS < 100) @(posedge clk);
    core_reset(min_reset_ns + 7.0);
    wait_core_ready();
    status_expect(32'h07FF_FF0F, 32'h0, "after a core reset in mid window");
    load_params(CASE_SINGLE);
    configure(8, 8, 2);
    queue_windows(CASE_SINGLE, 0, 2);
    queue_results(CASE_SINGLE, 0, 2);
    @(posedge pclk);
    start_expect(2, 1'b0, "resets job 5");
    status_expect(32'h0000_0001, 32'h1, "busy after a start");
    while (res_taken % TILE_WORDS < 30) @(posedge clk);
    @(posedge pclk);
    #(1.0ns);
    apb_reset(min_reset_ns);
    @(posedge pclk);
    write_expect(REG_WIDTH, 32'd16, 1'b1, "width right after an APB reset during a job");
    status_expect(32'h0000_000F, 32'h9, "busy after an APB reset during a job");
    read_expect(REG_WIDTH, 32'd8, 1'b0, "width after the refused write");
    wait_job(2 * tile_limit() + 20000, "resets job 5 across an APB reset");

    // core reset with a result word offered and res_ready high, a few ps
    // before a clk edge: the words seen are an exact prefix, none after
    where = "core reset in mid result";
    configure(8, 8, 1);
    queue_windows(CASE_SINGLE, 1, 1);
    queue_results(CASE_SINGLE, 1, 1);
    @(posedge pclk);
    start_expect(1, 1'b0, "resets job 6");
    res_stall = 0;
    while (res_taken % TILE_WORDS < 40) @(posedge clk);
    while (!res_valid) @(posedge clk);
    #((period_ns - 0.004) * 1ns);
    mark = res_taken;
    core_reset_begin();
    @(posedge clk);
    if (res_valid !== 1'b1 && res_valid !== 1'b0) begin
      fail("res_valid unknown at a core reset");
    end
    wait_clk(6);
    if (res_valid || feat_ready || wgt_ready) begin
      fail("ports still open five cycles after rst_n fell");
    end
    if (res_taken - mark > 3) begin
      fail($sformatf("%0d result words taken after rst_n fell", res_taken - mark));
    end
    #((min_reset_ns - 6.0) * 1ns);
    core_reset_end();
    load_params(CASE_SINGLE);
    run_job(CASE_SINGLE, 0, 1, 8, 8, "resets job 7 after a reset in mid result");

    // framing errors: set by a misplaced last, which moves no word, and
    // cleared by a core reset
    where = "framing error";
    mark = wgt_taken;
    framing_expected = 1'b1;
    queue_params(CASE_SINGLE, 500);
    wait_params_taken(mark + PARAM_WORDS, 4000);
    @(posedge pclk);
    status_expect(32'h0000_000F, 32'hC, "wgt_last on word 500");
    configure(8, 8, 1);
    feat_queue_framed(CASE_SINGLE, 0, 77);
    queue_results(CASE_SINGLE, 0, 1);
    @(posedge pclk);
    start_expect(1, 1'b0, "start after a framing error");
    wait_job(tile_limit() + 20000, "job with misplaced last marks");
    status_expect(32'h07FF_FF0F, 32'h0000_010C, "framing error held after the job");
    core_reset(min_reset_ns);
    wait_core_ready();
    status_expect(32'h07FF_FF0F, 32'h0, "framing error cleared by a core reset");
    load_params(CASE_SINGLE);
    run_job(CASE_SINGLE, 1, 1, 8, 8, "resets job 8 after framing");
  endtask

  // RUN: CROSSING
  // A reset in each cycle of one start command's crossing: presetn over the
  // pclk cycles and rst_n over the clk cycles from the write's setup to well
  // after its answer. A job must start only if the core took the start, and
  // with the written geometry and tile count: two windows are offered and a
  // job of one tile would take only one of them. The jobs use a 16x16 frame,
  // and after an APB reset in mid crossing the first tile's results are
  // checked up to word 80, which differ from those of the reset geometry
  // (8x8) from word 10 for the width and word 66 for the height.
  localparam int CROSSING_WORDS = 80;
  bit crossing_refused;
  bit crossing_aborted;
  bit crossing_done;

  task automatic crossing_start();
    bit error;
    crossing_done = 1'b0;
    start_command(2, error);
    crossing_refused = error;
    crossing_aborted = apb_aborted;
    crossing_done = 1'b1;
  endtask

  // After a reset: no job may start unasked, and no window may be taken
  task automatic crossing_idle(string what);
    logic [31:0] status;
    wait_clk(300);
    @(posedge pclk);
    read_status(status);
    if (status[BUSY] || feat_taken != 0) begin
      fail($sformatf("%s: status %h and %0d feature words with no start", what, status, feat_taken));
    end
  endtask

  // A running job must have copied TILES = 2: it takes both windows
  task automatic crossing_running(string what);
    logic [31:0] status;
    while (feat_taken < 2 * WINDOW_WORDS && feat_queue.size() > 0) @(posedge clk);
    wait_clk(200);
    @(posedge pclk);
    read_status(status);
    if (!status[BUSY] || feat_taken != 2 * WINDOW_WORDS) begin
      fail($sformatf("%s: status %h with %0d feature words taken", what, status, feat_taken));
    end
  endtask

  task automatic crossing_restore();
    core_reset(min_reset_ns);
    load_params(CASE_EDGES);
    feat_taken = 0;
  endtask

  task automatic crossing_arm();
    configure(16, 16, 2);
    feat_taken = 0;
    queue_windows(CASE_EDGES, 0, 2);
    @(posedge pclk);
  endtask

  // The job that a start taken across an APB reset runs has the written geometry
  task automatic crossing_results(longint mark, string what);
    longint deadline;
    deadline = cycle + tile_limit();
    while (res_taken < mark + CROSSING_WORDS) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%s: %0d of %0d result words", what, res_taken - mark, CROSSING_WORDS));
        break;
      end
    end
  endtask

  task automatic run_crossing();
    real delay;
    logic [31:0] status;
    longint mark;
    power_on(60.0);
    check_identity();
    load_params(CASE_EDGES);
    res_stall = 0;

    // APB reset 2 ps mark, 1 ps after and half way after each pclk edge
    // of the start write, from its setup edge (edge 0) to edge 9
    for (int step = 0; step < 30; step++) begin
      where = $sformatf("presetn step %0d", step);
      crossing_arm();
      case (step % 3)
        0: delay = (step / 3) * pclk_ns - 0.002;
        1: delay = (step / 3) * pclk_ns + 0.001;
        default: delay = (step / 3) * pclk_ns + 0.45 * pclk_ns;
      endcase
      if (delay < 0.0) begin
        delay = 0.45 * pclk_ns;
      end
      fork
        crossing_start();
        begin
          #(delay * 1ns);
          apb_reset(min_reset_ns);
        end
      join
      @(posedge pclk);
      read_status(status);
      if (crossing_done && !crossing_aborted && crossing_refused) begin
        fail($sformatf("presetn step %0d: start refused", step));
      end
      if (crossing_done && !crossing_aborted && !status[BUSY]) begin
        fail($sformatf("presetn step %0d: start answered OKAY but no job", step));
      end
      read_expect(REG_TILES, 32'd1, 1'b0, $sformatf("tiles after presetn step %0d", step));
      read_expect(REG_WIDTH, 32'd8, 1'b0, $sformatf("width after presetn step %0d", step));
      read_expect(REG_HEIGHT, 32'd8, 1'b0, $sformatf("height after presetn step %0d", step));
      if (status[BUSY]) begin
        job_started = 1'b1;
        job_tiles = 2;
        mark = res_taken;
        queue_results(CASE_EDGES, 0, 1);
        crossing_running($sformatf("job after presetn step %0d", step));
        crossing_results(mark, $sformatf("job after presetn step %0d", step));
      end else begin
        crossing_idle($sformatf("presetn step %0d", step));
        configure(16, 16, 2);
        @(posedge pclk);
        start_expect(2, 1'b0, $sformatf("start after presetn step %0d", step));
        crossing_running($sformatf("start after presetn step %0d", step));
      end
      crossing_restore();
    end

    // core reset at each clk cycle from 27 ns mark the write's setup edge
    // to 70 clk cycles after it; mark the write the start must be refused
    for (int step = -30; step < 71; step += (step < -6 ? 4 : 1)) begin
      where = $sformatf("rst_n step %0d", step);
      crossing_arm();
      fork
        begin
          wait_pclk(3);
          crossing_start();
        end
        begin
          #((3 * pclk_ns + step * period_ns + 0.1) * 1ns);
          core_reset_begin();
          #(min_reset_ns * 1ns);
          core_reset_end();
        end
      join
      if (crossing_done && !crossing_aborted && !crossing_refused && step < 0) begin
        fail($sformatf("rst_n step %0d: start during a core reset answered OKAY", step));
      end
      feat_taken = 0;
      queue_windows(CASE_EDGES, 0, 2);
      crossing_idle($sformatf("rst_n step %0d", step));
      @(posedge pclk);
      start_expect(2, 1'b1, $sformatf("start without parameters after rst_n step %0d", step));
      load_params(CASE_EDGES);
      @(posedge pclk);
      start_expect(2, 1'b0, $sformatf("start after rst_n step %0d", step));
      crossing_running($sformatf("start after rst_n step %0d", step));
      crossing_restore();
    end

    where = "final job";
    run_job(CASE_EDGES, 0, 2, 16, 16, "crossing final job");
  endtask

  // RUN: STATUS
  // Back-to-back status reads across a job end, a new start and a core
  // reset; the pclk phase drifts against clk, so the snapshot request meets
  // every phase. Each read is checked by read_status.
  int polls = 0;

  task automatic poll_until_cycle(longint end_cycle);
    logic [31:0] status;
    @(posedge pclk);
    while (cycle < end_cycle) begin
      read_status(status);
      polls++;
    end
  endtask

  task automatic run_status();
    bit error;
    logic [31:0] status;
    power_on(60.0);
    check_identity();
    load_params(CASE_SINGLE);
    configure(8, 8, 2);
    queue_windows(CASE_SINGLE, 0, 2);
    queue_results(CASE_SINGLE, 0, 2);
    @(posedge pclk);
    start_expect(2, 1'b0, "status job 1");
    // across the end of tile 1 and the job end
    while (tiles_seen < 1 && res_taken < 110) @(posedge clk);
    poll_until_cycle(cycle + 2000);
    while (res_taken < 2 * TILE_WORDS - 10) @(posedge clk);
    poll_until_cycle(cycle + 1500);
    wait_job(tile_limit() + 20000, "status job 1");

    // across a new start: polls and the start share the bus
    queue_windows(CASE_SINGLE, 1, 1);
    queue_results(CASE_SINGLE, 1, 1);
    write_expect(REG_TILES, 32'd1, 1'b0, "tiles");
    repeat (6) begin
      read_status(status);
      polls++;
    end
    start_expect(1, 1'b0, "status job 2");
    repeat (30) begin
      read_status(status);
      polls++;
    end
    // across a core reset in mid job
    while (res_taken < 2 * TILE_WORDS + 20) @(posedge clk);
    @(posedge pclk);
    fork
      poll_until_cycle(cycle + 1200);
      begin
        wait_clk(300);
        core_reset(min_reset_ns);
      end
    join
    wait_core_ready();
    status_expect(32'h07FF_FF0F, 32'h0, "after a core reset in the status run");
    load_params(CASE_SINGLE);
    run_job(CASE_SINGLE, 1, 1, 8, 8, "status job 3");

    // snapshot taken when the request arrives
    for (int step = 0; step < 3; step++) begin
      snapshot_timing(8 + 6 * step);
    end
    $display("status: %0d status reads", polls);
  endtask

  // A status read's request rises at the first pclk edge of the access phase
  // and reaches the core through a two-flop synchronizer, so the snapshot
  // shows the core's state of at most four clk cycles after that edge and
  // is held until the read completes. The job's last result word is held
  // and taken a set number of clk cycles after the request edge, well after
  // the snapshot but before the read completes: the read must still show
  // the job running with no tile done.
  task automatic snapshot_timing(int delay_clk);
    logic [31:0] status;
    where = $sformatf("snapshot %0d clk cycles before the last word", delay_clk);
    configure(8, 8, 1);
    queue_windows(CASE_SINGLE, 0, 1);
    queue_results(CASE_SINGLE, 0, 1);
    @(posedge pclk);
    start_expect(1, 1'b0, where);
    res_hold_last = 1'b1;
    while (!(res_valid && res_last)) @(posedge clk);
    wait_pclk(6);
    fork
      begin
        read_status(status);
        polls++;
      end
      begin
        wait_pclk(2);
        wait_clk(delay_clk);
        res_hold_last = 1'b0;
      end
    join
    if (tiles_seen != 1) begin
      fail("the held last word was not taken during the status read");
    end else if (apb_aborted || status[BUSY] != 1'b1 || tiles_done(status) != 0) begin
      fail($sformatf("status %h shows a tile end %0d clk cycles after the request edge", status, delay_clk));
    end
    wait_job(tile_limit() + 20000, where);
  endtask

  // RUN: MINIMUM RESETS
  // Resets of exactly the minimum length at random moments of a job or a
  // parameter load, core alone, APB alone and both together, each followed
  // by an access in the first cycle after it and a check of the state. The
  // runs start the simulator from a random state, and the power-on reset is
  // of the minimum length too: both together for an even seed, each alone
  // for an odd one.
  task automatic run_minreset();
    int kind;
    logic [31:0] status;
    bit core_hit;
    if (seed % 2 == 0) begin
      power_on(min_reset_ns);
    end else begin
      power_on_alone(min_reset_ns);
    end
    check_identity();
    for (int trial = 0; trial < 6; trial++) begin
      kind = trial % 3;
      where = $sformatf("trial %0d", trial);
      load_params(CASE_SINGLE);
      configure(8, 8, 1);
      queue_windows(CASE_SINGLE, trial % 2, 1);
      queue_results(CASE_SINGLE, trial % 2, 1);
      @(posedge pclk);
      start_expect(1, 1'b0, $sformatf("minreset trial %0d", trial));
      wait_clk(pick(10, 12000));
      #((rnd() % 900) * 1ps);
      core_hit = kind != 1;
      if (kind == 0) begin
        core_reset(min_reset_ns);
      end else if (kind == 1) begin
        apb_reset(min_reset_ns);
      end else begin
        core_reset_begin();
        presetn = 1'b0;
        #(min_reset_ns * 1ns);
        presetn = 1'b1;
        core_reset_end();
      end
      @(posedge pclk);
      read_status(status);
      if (core_hit && !status[CORE_IN_RESET] && status[BUSY]) begin
        fail($sformatf("minreset trial %0d: busy after a core reset", trial));
      end
      if (kind == 1 && !status[BUSY]) begin
        fail($sformatf("minreset trial %0d: job lost to an APB reset", trial));
      end
      read_expect(REG_TILES, 32'd1, 1'b0, "tiles after a minimum reset");
      if (core_hit) begin
        wait_core_ready();
        status_expect(32'h07FF_FF0F, 32'h0, "after a minimum core reset");
        wait_clk(1000);
        @(posedge pclk);
        status_expect(32'h07FF_FF0F, 32'h0, "no job after a minimum core reset");
      end else begin
        wait_job(tile_limit() + 20000, $sformatf("minreset trial %0d across an APB reset", trial));
        read_expect(REG_WIDTH, 32'd8, 1'b0, "width after a minimum APB reset");
      end
    end
    where = "final job";
    load_params(CASE_SINGLE);
    run_job(CASE_SINGLE, 0, 1, 8, 8, "minreset final job");
  endtask

  // MAIN
  initial begin
    int watchdog_us;
    $assertoff;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    pclk_ns = 10.013 + 0.021 * (seed % 4);
    min_reset_ns = 4.0 * pclk_ns;
    load_cases();
    fork
      run_clk();
      run_pclk();
    join_none
    // The watchdog's times are for two lanes and scale up for one lane; the
    // identification register must be read within the first 20 us.
    case (test)
      "edges": watchdog_us = 500;
      "apb": watchdog_us = 300;
      "resets": watchdog_us = 500;
      "crossing": watchdog_us = 900;
      "minreset": watchdog_us = 300;
      default: watchdog_us = 250;
    endcase
    fork
      begin
        #(20us);
        if (lanes == 0) begin
          fail("no identification read after 20 us");
          finish_run();
        end
        #(((lanes == 1 ? 2 : 1) * watchdog_us - 20) * 1us);
        fail($sformatf("watchdog in test %s", test));
        finish_run();
      end
    join_none
    case (test)
      "workload": run_workload();
      "edges": run_edges();
      "stream": run_stream();
      "apb": run_apb();
      "resets": run_resets();
      "crossing": run_crossing();
      "status": run_status();
      "minreset": run_minreset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_clk(20);
    if (expect_queue.size() != 0) begin
      fail($sformatf("%0d result words never came", expect_queue.size()));
    end
    finish_run();
  end

endmodule
