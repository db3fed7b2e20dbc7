// Self-checking testbench of the frame-edge convention chosen by software (third ECO).
module dcn_eco3_tb;

  // CASES
  // Every case of tests/cases, in one set of flat arrays; a case's tiles
  // follow those of the case before it.
  localparam int CASES = 7;
  localparam int TOTAL_TILES = 22;
  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_EDGES = 1;
  localparam int CASE_SINGLE = 2;
  localparam int CASE_TALL = 3;
  localparam int CASE_INNER = 4;
  localparam int CASE_SATURATE = 5;
  localparam int CASE_PADDING = 6;
  localparam int PARAM_WORDS = 835;
  localparam int WINDOW_WORDS = 256;
  localparam int TILE_WORDS = 128;
  localparam logic [255:0] UNREAD = {8{32'hDEAD_BEEF}};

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
  localparam int SATURATION = 4;
  localparam int REPLICATE = 5;
  localparam logic [31:0] FLAG = 32'h0000_0010;
  localparam logic [31:0] SETTING = 32'h0000_0020;

  // COMMAND WORDS
  localparam logic [31:0] START_ZERO = 32'h0000_0001;      // first ECO's samples, as every existing driver writes it
  localparam logic [31:0] START_REPLICATE = 32'h0000_0005;
  localparam logic [31:0] CLEAR = 32'h0000_0002;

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
  string test = "replicate";
  int    errors = 0;
  int    lanes = 0;

  // RANDOM NUMBERS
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
  string  where = "start";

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
  logic [255:0] param_words [CASES * PARAM_WORDS];
  logic [255:0] feat_words [TOTAL_TILES * WINDOW_WORDS];
  logic [255:0] base_words [TOTAL_TILES * TILE_WORDS];     // NAME_res.hex: edge pixel replicated
  logic [255:0] zero_words [TOTAL_TILES * TILE_WORDS];     // NAME_res_eco1.hex: out-of-frame corners weigh zero
  logic [31:0]  meta_words [CASES * 3];
  logic [3:0]   zero_saturation [TOTAL_TILES];             // NAME_sat_eco2.hex
  int           case_first [CASES];

  function automatic string case_name(int which);
    case (which)
      CASE_WORKLOAD: return "workload";
      CASE_EDGES: return "edges";
      CASE_SINGLE: return "single";
      CASE_TALL: return "tall";
      CASE_INNER: return "inner";
      CASE_SATURATE: return "saturate";
      default: return "padding";
    endcase
  endfunction

  function automatic int planned_tiles(int which);
    case (which)
      CASE_WORKLOAD: return 3;
      CASE_EDGES: return 4;
      CASE_SINGLE: return 2;
      CASE_TALL: return 3;
      CASE_INNER: return 5;
      CASE_SATURATE: return 3;
      default: return 2;
    endcase
  endfunction

  function automatic int case_width(int which);
    return int'(meta_words[3 * which]);
  endfunction

  function automatic int case_height(int which);
    return int'(meta_words[3 * which + 1]);
  endfunction

  function automatic int case_tiles(int which);
    return int'(meta_words[3 * which + 2]);
  endfunction

  // A missing or short file only warns in some simulators, so every range
  // starts out as a marker that its last word must overwrite.
  task automatic load_cases();
    string name;
    int first;
    int last;
    foreach (param_words[i]) param_words[i] = UNREAD;
    foreach (feat_words[i]) feat_words[i] = UNREAD;
    foreach (base_words[i]) base_words[i] = UNREAD;
    foreach (zero_words[i]) zero_words[i] = UNREAD;
    foreach (zero_saturation[i]) zero_saturation[i] = 4'hF;
    first = 0;
    for (int which = 0; which < CASES; which++) begin
      name = case_name(which);
      case_first[which] = first;
      last = first + planned_tiles(which) - 1;
      $readmemh($sformatf("tests/cases/%s_meta.hex", name), meta_words, 3 * which, 3 * which + 2);
      $readmemh($sformatf("tests/cases/%s_param.hex", name), param_words, which * PARAM_WORDS,
                (which + 1) * PARAM_WORDS - 1);
      $readmemh($sformatf("tests/cases/%s_feat.hex", name), feat_words, first * WINDOW_WORDS,
                (last + 1) * WINDOW_WORDS - 1);
      $readmemh($sformatf("tests/cases/%s_res.hex", name), base_words, first * TILE_WORDS,
                (last + 1) * TILE_WORDS - 1);
      $readmemh($sformatf("tests/cases/%s_res_eco1.hex", name), zero_words, first * TILE_WORDS,
                (last + 1) * TILE_WORDS - 1);
      $readmemh($sformatf("tests/cases/%s_sat_eco2.hex", name), zero_saturation, first, last);
      if (case_tiles(which) != planned_tiles(which) || param_words[(which + 1) * PARAM_WORDS - 1] === UNREAD ||
          feat_words[(last + 1) * WINDOW_WORDS - 1] === UNREAD || base_words[(last + 1) * TILE_WORDS - 1] === UNREAD ||
          zero_words[(last + 1) * TILE_WORDS - 1] === UNREAD || zero_saturation[last] > 3) begin
        fail($sformatf("case %s missing, short or not of %0d tiles", name, planned_tiles(which)));
        finish_run();
      end
      first = last + 1;
    end
  endtask

  function automatic logic [255:0] feat_word(int which, int index);
    return feat_words[case_first[which] * WINDOW_WORDS + index];
  endfunction

  function automatic logic [255:0] res_word(int which, int index, bit replicate);
    return replicate ? base_words[case_first[which] * TILE_WORDS + index] :
                       zero_words[case_first[which] * TILE_WORDS + index];
  endfunction

  function automatic bit saturates_at_zero(int which, int tile);
    return zero_saturation[case_first[which] + tile] != 0;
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

  // The APB clock starts at a seed-dependent phase and runs slightly slow,
  // so its phase to clk drifts over every run.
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
  // Each expected word carries the setting and the place it came from, so a
  // mismatch names the job's convention.
  typedef struct {
    beat_t beat;
    bit    replicate;
    int    which;
    int    index;
  } expected_t;

  expected_t expect_queue [$];
  int     res_stall = 0;                               // percent of cycles with res_ready low
  bit     monitor_on = 1'b0;
  longint res_taken = 0;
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
    expected_t expected;
    string likeness;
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
        if (res_data !== expected.beat.data || res_last !== expected.beat.last) begin
          likeness = res_data === res_word(expected.which, expected.index, !expected.replicate) ?
                     "equal to the other setting's word" : "equal to neither setting's word";
          fail($sformatf("%s word %0d with replicate_edge %0d (%s): got %h last %b, expected %h last %b",
                         case_name(expected.which), expected.index, expected.replicate, likeness,
                         res_data, res_last, expected.beat.data, expected.beat.last));
        end
      end
      if (res_last) begin
        tiles_seen++;
      end
    end
    res_ready <= !chance(res_stall);
  end

  // APB MASTER
  // Each access starts at the pclk edge at which the task is called and ends
  // at the edge that completes it. A master in the APB reset domain drops its
  // access when presetn falls.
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
  // Every status read is checked against the bench's record: tiles done
  // lies between the tiles seen at the start and the end of the read, and
  // replicate_edge is that of the last accepted start, or 0 after a core
  // reset. A start cut short by an APB reset leaves the job and the setting
  // unknown until the run has read which way it went.
  int     job_tiles = 0;                               // TILES copied by the last accepted start
  bit     job_started = 1'b0;                          // accepted start, not stopped by a core reset
  bit     job_replicate = 1'b0;                        // STATUS[5] expected
  bit     replicate_known = 1'b1;
  int     core_resets = 0;
  int     setting_reads = 0;                           // reads whose STATUS[5] was checked

  function automatic int tiles_done(logic [31:0] status);
    return int'(status[26:8]);
  endfunction

  task automatic read_status(output logic [31:0] status);
    int  seen_before;
    int  core_resets_before;
    bit  started_before;
    bit  known_before;
    bit  error;
    string source;
    seen_before = tiles_seen;
    core_resets_before = core_resets;
    started_before = job_started;
    known_before = replicate_known;
    apb_read(REG_STATUS, status, error);
    if (apb_aborted) begin
      return;
    end
    if (error) begin
      fail("status read refused");
    end
    if (status[7:6] != 0 || status[31:27] != 0) begin
      fail($sformatf("status %h has reserved bits set", status));
    end
    if (status[CORE_IN_RESET] && status != 32'h2) begin
      fail($sformatf("status %h in core reset shows more than core_in_reset", status));
    end
    if (status[FRAMING]) begin
      fail($sformatf("status %h shows a framing error that no producer made", status));
    end
    if (core_resets != core_resets_before || !rst_n || core_quiet < 12 || status[CORE_IN_RESET]) begin
      return;
    end
    if (known_before && replicate_known) begin
      setting_reads++;
      if (status[REPLICATE] !== job_replicate) begin
        source = started_before ? "the last accepted start's" : "0 after a core reset";
        fail($sformatf("status %h shows replicate_edge %0d, expected %0d (%s)", status, status[REPLICATE],
                       job_replicate, source));
      end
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
    if (apb_aborted || (status & mask) !== (want & mask)) begin
      fail($sformatf("%s: status %h, expected %h under mask %h", what, status, want, mask));
    end
  endtask

  task automatic setting_expect(bit want, string what);
    status_expect(SETTING, want ? SETTING : 32'h0, what);
  endtask

  task automatic flag_expect(bit want, string what);
    status_expect(FLAG, want ? FLAG : 32'h0, what);
  endtask

  // JOBS
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic queue_params(int which);
    beat_t beat;
    for (int i = 0; i < PARAM_WORDS; i++) begin
      beat.data = param_words[which * PARAM_WORDS + i];
      beat.last = i == PARAM_WORDS - 1;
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

  task automatic queue_results(int which, int first, int count, bit replicate);
    expected_t expected;
    for (int i = first * TILE_WORDS; i < (first + count) * TILE_WORDS; i++) begin
      expected.beat.data = res_word(which, i, replicate);
      expected.beat.last = i % TILE_WORDS == TILE_WORDS - 1;
      expected.replicate = replicate;
      expected.which = which;
      expected.index = i;
      expect_queue.push_back(expected);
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

  task automatic load_params(int which);
    longint target;
    target = wgt_taken + PARAM_WORDS;
    queue_params(which);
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

  // A start with the given command word at the current pclk edge; an
  // accepted one sets the record, a refused one leaves it as it was
  task automatic start_command(input int tiles, input logic [31:0] command, output bit refused);
    int core_resets_before;
    core_resets_before = core_resets;
    apb_write(REG_COMMAND, command, refused);
    if (apb_aborted) begin
      job_started = 1'b0;
      replicate_known = 1'b0;
    end else if (!refused && core_resets == core_resets_before && rst_n) begin
      job_started = 1'b1;
      job_tiles = tiles;
      job_replicate = command[2];
      tiles_seen = 0;
    end
  endtask

  task automatic start_expect(int tiles, logic [31:0] command, bit refused, string what);
    bit error;
    start_command(tiles, command, error);
    if (apb_aborted || error != refused) begin
      fail($sformatf("%s: command %h gave %s, expected %s", what, command,
                     apb_aborted ? "no answer" : (error ? "PSLVERR" : "OKAY"), refused ? "PSLVERR" : "OKAY"));
    end
    if (apb_waits > COMMAND_WAIT_LIMIT) begin
      fail($sformatf("%s: command %h took %0d wait states", what, command, apb_waits));
    end
  endtask

  // A command with the start bit clear is accepted whenever the core is
  // out of reset and changes no setting
  task automatic command_expect(logic [31:0] command, string what);
    write_expect(REG_COMMAND, command, 1'b0, what);
  endtask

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
    status_expect(32'h07FF_FF27, {5'd0, 19'(job_tiles), 2'd0, job_replicate, 5'd0}, what);
    if (expect_queue.size() != 0) begin
      fail($sformatf("%s: %0d result words missing", what, expect_queue.size()));
      expect_queue.delete();
    end
  endtask

  task automatic wait_words(longint mark, int count);
    longint deadline;
    deadline = cycle + 2 * tile_limit() + 20000;
    while (res_taken < mark + count) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%0d of %0d result words", res_taken - mark, count));
        finish_run();
      end
    end
  endtask

  // Windows and expected results of a job, queued before its start
  task automatic arm_job(int which, int first, int tiles, bit replicate);
    queue_windows(which, first, tiles);
    queue_results(which, first, tiles, replicate);
  endtask

  task automatic run_job(int which, int first, int tiles, logic [31:0] command, string what);
    where = what;
    configure(case_width(which), case_height(which), tiles);
    arm_job(which, first, tiles, command[2]);
    @(posedge pclk);
    start_expect(tiles, command, 1'b0, what);
    wait_job(tiles * tile_limit() + 20000, what);
  endtask

  // RESETS
  // A core reset restarts the producers at a boundary and drops what was
  // expected of the stopped job; words already taken were checked.
  task automatic core_reset_begin();
    rst_n = 1'b0;
    core_resets++;
    job_started = 1'b0;
    job_replicate = 1'b0;
    replicate_known = 1'b1;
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

  // RTL assertions are held off until the power-on reset is released.
  task automatic power_on(real length_ns);
    where = "power-on";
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

  // Each reset alone, APB first, from whatever state the design starts in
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
      finish_run();
    end
  endtask

  // RUNS: EVERY CASE IN ONE SETTING
  // Each case as one job in the given setting, against the base results for
  // replicate_edge 1 and the first ECO's for 0. The command words vary in
  // the bits that a start ignores (bit 1 and bits 31:3).
  function automatic logic [31:0] case_command(int which, bit replicate);
    logic [31:0] ignored;
    case (which % 3)
      0: ignored = 32'h0;
      1: ignored = 32'hFFFF_FFFA;
      default: ignored = 32'h0000_0002;
    endcase
    return ignored | {29'd0, replicate, 2'b01};
  endfunction

  task automatic run_cases(bit replicate);
    power_on(60.0);
    check_identity();
    @(posedge pclk);
    read_expect(REG_STATUS, 32'h0, 1'b0, "status after power-on");
    for (int which = 0; which < CASES; which++) begin
      where = $sformatf("%s with replicate_edge %0d", case_name(which), replicate);
      load_params(which);
      setting_expect(replicate && which > 0, "after a parameter load");
      run_job(which, 0, case_tiles(which), case_command(which, replicate), where);
      read_expect(REG_COMMAND, 32'h0, 1'b0, "command reads zero after a start");
    end
  endtask

  // RUN: SWITCH
  // Jobs back to back with the setting changed at each start. The next
  // job's windows and results are queued, and its start is written again
  // and again from the first result word of the running job's last tile
  // on. Every try is refused until that job ends, and the first one taken
  // starts the next job with its own setting.
  int switch_refusals = 0;

  task automatic start_when_idle(int tiles, logic [31:0] command, longint mark, string what);
    bit error;
    int tries;
    wait_words(mark, (job_tiles - 1) * TILE_WORDS + 1);
    tries = 0;
    do begin
      start_command(tiles, command, error);
      if (apb_aborted) begin
        fail($sformatf("%s: start cut short", what));
        return;
      end
      tries++;
      if (tries > 2000) begin
        fail($sformatf("%s: start refused %0d times", what, tries));
        finish_run();
      end
    end while (error);
    setting_expect(command[2], $sformatf("%s right after its start", what));
    switch_refusals += tries - 1;
    if (tries < 2) begin
      fail($sformatf("%s: no start was refused while the job before it ran", what));
    end
  endtask

  task automatic switch_chain(int which, int tiles, int jobs, bit first_setting, string what);
    longint mark;
    bit setting;
    int first;
    setting = first_setting;
    configure(case_width(which), case_height(which), tiles);
    for (int job = 0; job < jobs; job++) begin
      where = $sformatf("%s job %0d, replicate_edge %0d", what, job, setting);
      first = (job * tiles) % case_tiles(which);
      arm_job(which, first, tiles, setting);
      if (job == 0) begin
        @(posedge pclk);
        start_expect(tiles, {29'd0, setting, 2'b01}, 1'b0, where);
      end else begin
        start_when_idle(tiles, {29'd0, setting, 2'b01}, mark, where);
      end
      mark = res_taken;
      setting = !setting;
    end
    wait_job(tiles * tile_limit() + 30000, what);
  endtask

  task automatic run_switch();
    power_on(60.0);
    check_identity();
    load_params(CASE_SINGLE);
    switch_chain(CASE_SINGLE, 1, 4, 1'b1, "8x8 one tile");
    load_params(CASE_EDGES);
    feat_gap = 20;
    res_stall = 20;
    switch_chain(CASE_EDGES, 4, 3, 1'b0, "16x16 four tiles");
    feat_gap = 0;
    res_stall = 0;
    $display("switch: %0d starts refused while the job before ran", switch_refusals);
  endtask

  // RUN: REFUSED
  // Starts of the other setting while a job runs: right after its start,
  // and in its last tile. Commands with the start bit clear, busy and idle.
  // Starts refused for missing parameters and in core reset. The
  // saturation flag with the new bit: a start with bits 1 and 2 set leaves
  // the flag, a clear with bit 2 set leaves the setting.
  task automatic refused_during_job(int which, int first, int tiles, logic [31:0] command, logic [31:0] other,
                                    string what);
    longint mark;
    bit setting;
    setting = command[2];
    where = what;
    configure(case_width(which), case_height(which), tiles);
    arm_job(which, first, tiles, setting);
    mark = res_taken;
    @(posedge pclk);
    start_expect(tiles, command, 1'b0, what);
    start_expect(tiles, other, 1'b1, "start of the other setting right after a start");
    setting_expect(setting, "after a refused start of the other setting");
    start_expect(tiles, other | 32'h2, 1'b1, "start of the other setting with bit 1");
    command_expect(other & ~32'h1, "command of the other setting with the start bit clear");
    command_expect((other & ~32'h1) | CLEAR, "clear of the other setting");
    setting_expect(setting, "after commands of the other setting with the start bit clear");
    wait_words(mark, (tiles - 1) * TILE_WORDS + pick(1, 100));
    @(posedge pclk);
    start_expect(tiles, other, 1'b1, "start of the other setting in the last tile");
    command_expect(other & ~32'h1, "command of the other setting in the last tile");
    setting_expect(setting, "after a refused start in the last tile");
    wait_job(tiles * tile_limit() + 20000, what);
  endtask

  task automatic run_refused();
    longint params_before;
    power_on(60.0);
    check_identity();
    load_params(CASE_SINGLE);
    refused_during_job(CASE_SINGLE, 0, 1, START_ZERO, START_REPLICATE, "job 0 refusing 1");
    refused_during_job(CASE_SINGLE, 1, 1, START_REPLICATE, START_ZERO, "job 1 refusing 0");
    refused_during_job(CASE_SINGLE, 0, 2, 32'hFFFF_FFF9, 32'hFFFF_FFFD, "job 0 refusing 1, upper bits set");
    refused_during_job(CASE_SINGLE, 0, 2, 32'h0000_000D, 32'h0000_0009, "job 1 refusing 0, bit 3 set");

    // idle, after a job of setting 1: commands with the start bit clear
    where = "idle commands";
    command_expect(32'h0, "command 0 while idle");
    command_expect(CLEAR, "clear while idle");
    setting_expect(1'b1, "after idle commands without bit 2");
    command_expect(32'h4, "command 4 while idle");
    command_expect(32'h6, "command 6 while idle");
    setting_expect(1'b1, "after idle commands with bit 2");

    // idle, after a job of setting 0
    run_job(CASE_SINGLE, 1, 1, START_ZERO, "job 0 before idle commands");
    command_expect(32'h4, "command 4 while idle");
    command_expect(32'hFFFF_FFFE, "command with every bit but start");
    setting_expect(1'b0, "after idle commands with bit 2");

    // start during a parameter load
    where = "start during a parameter load";
    run_job(CASE_SINGLE, 0, 1, START_REPLICATE, "job 1 before a parameter load");
    wgt_gap = 70;
    params_before = wgt_taken;
    queue_params(CASE_SINGLE);
    while (wgt_taken < params_before + 200) @(posedge clk);
    @(posedge pclk);
    start_expect(1, START_ZERO, 1'b1, where);
    setting_expect(1'b1, where);
    wait_params_taken(params_before + PARAM_WORDS, 30000);
    wgt_gap = 0;
    wait_clk(2);
    @(posedge pclk);
    status_expect(32'h0000_002F, 32'h0000_0028, "after the parameter load");

    // start during a core reset
    where = "start during a core reset";
    core_reset_begin();
    wait_pclk(6);
    start_expect(1, START_REPLICATE, 1'b1, where);
    #(min_reset_ns * 1ns);
    core_reset_end();
    wait_core_ready();
    status_expect(32'hFFFF_FFFF, 32'h0, "after a core reset with a refused start");
    start_expect(1, START_REPLICATE, 1'b1, "start without parameters after a core reset");
    setting_expect(1'b0, "after a start refused for want of parameters");

    // saturation flag: tile 1 saturates in setting 0
    where = "saturation flag";
    load_params(CASE_SATURATE);
    if (!saturates_at_zero(CASE_SATURATE, 1) || saturates_at_zero(CASE_SATURATE, 0)) begin
      fail("saturate case: tile 1 must saturate and tile 0 not, with replicate_edge 0");
    end
    run_job(CASE_SATURATE, 1, 1, START_ZERO, "saturating tile with replicate_edge 0");
    flag_expect(1'b1, "after a saturating tile");
    run_job(CASE_SATURATE, 0, 1, 32'h0000_0007, "start with bits 1 and 2");
    flag_expect(1'b1, "after a start with the clear bit");
    command_expect(32'h0000_0006, "clear with bit 2");
    status_expect(FLAG | SETTING, SETTING, "after a clear with bit 2");
    run_job(CASE_SATURATE, 0, 1, 32'h0000_0003, "start with bit 1 and replicate_edge 0");
    status_expect(FLAG | SETTING, 32'h0, "after a tile that saturates nowhere with replicate_edge 0");
  endtask

  // RUN: RESETS
  // Each reset alone, idle and in mid-job, after a job of setting 1: a core
  // reset returns STATUS[5] to 0, an APB reset leaves it and the running
  // job's convention. Then an APB reset in each pclk cycle of a start
  // written with the other setting: the start is taken or not, and STATUS
  // shows busy and the new setting together or neither. A taken job runs
  // to its end with its results checked.
  bit crossing_refused;
  bit crossing_aborted;
  bit crossing_done;

  task automatic crossing_start(logic [31:0] command);
    bit error;
    crossing_done = 1'b0;
    start_command(1, command, error);
    crossing_refused = error;
    crossing_aborted = apb_aborted;
    crossing_done = 1'b1;
  endtask

  task automatic run_resets();
    logic [31:0] status;
    longint mark;
    real delay;
    bit old_setting;
    bit new_setting;
    int taken;
    int window;
    if (seed % 2 == 0) begin
      power_on(min_reset_ns);
    end else begin
      power_on_alone(min_reset_ns);
    end
    where = "power-on";
    check_identity();
    @(posedge pclk);
    read_expect(REG_STATUS, 32'h0, 1'b0, "status after the power-on resets");
    load_params(CASE_SINGLE);
    run_job(CASE_SINGLE, 0, 1, START_REPLICATE, "job 1 before the resets");

    // APB reset alone, idle
    where = "APB reset alone, idle";
    @(posedge pclk);
    #(2.7ns);
    apb_reset(min_reset_ns);
    @(posedge pclk);
    read_status(status);
    if (apb_aborted || (status & ~FLAG) != {5'd0, 19'd1, 8'h28}) begin
      fail($sformatf("status %h right after an APB reset after a job of replicate_edge 1", status));
    end

    // APB reset alone, mid-job
    where = "APB reset alone, mid-job";
    configure(8, 8, 1);
    arm_job(CASE_SINGLE, 1, 1, 1'b1);
    mark = res_taken;
    @(posedge pclk);
    start_expect(1, START_REPLICATE, 1'b0, where);
    wait_clk(pick(300, 6000));
    #((rnd() % 900) * 1ps);
    apb_reset(min_reset_ns);
    @(posedge pclk);
    read_status(status);
    if (apb_aborted || !status[BUSY] || !status[REPLICATE]) begin
      fail($sformatf("status %h right after an APB reset in a job of replicate_edge 1", status));
    end
    wait_job(tile_limit() + 20000, where);

    // core reset alone, idle
    where = "core reset alone, idle";
    core_reset(min_reset_ns);
    @(posedge pclk);
    read_status(status);
    if (apb_aborted || status[REPLICATE]) begin
      fail($sformatf("status %h right after a core reset", status));
    end
    wait_core_ready();
    read_expect(REG_STATUS, 32'h0, 1'b0, "status after a core reset alone, idle");

    // core reset alone, mid-job
    where = "core reset alone, mid-job";
    load_params(CASE_SINGLE);
    configure(8, 8, 1);
    arm_job(CASE_SINGLE, 0, 1, 1'b1);
    mark = res_taken;
    @(posedge pclk);
    start_expect(1, START_REPLICATE, 1'b0, where);
    wait_words(mark, pick(1, 100));
    #((rnd() % 900) * 1ps);
    core_reset(min_reset_ns);
    wait_core_ready();
    read_expect(REG_STATUS, 32'h0, 1'b0, "status after a core reset alone in mid-job");
    load_params(CASE_SINGLE);
    setting_expect(1'b0, "after a core reset and a parameter load");
    run_job(CASE_SINGLE, 1, 1, START_ZERO, "job 0 after a core reset");
    run_job(CASE_SINGLE, 0, 1, START_REPLICATE, "job 1 after a core reset");

    // both resets together
    where = "both resets";
    core_reset_begin();
    presetn = 1'b0;
    #(min_reset_ns * 1ns);
    presetn = 1'b1;
    core_reset_end();
    wait_core_ready();
    read_expect(REG_STATUS, 32'h0, 1'b0, "status after both resets");
    load_params(CASE_SINGLE);

    // APB reset across a start of the other setting, just before or just
    // after (by seed) and half way after each pclk edge from three edges
    // before the write's setup edge to two edges after it
    old_setting = 1'b0;
    taken = 0;
    window = -1;
    for (int step = 0; step < 12; step++) begin
      new_setting = !old_setting;
      where = $sformatf("APB reset step %0d of a start from %0d to %0d", step, old_setting, new_setting);
      if (step % 2 == 1) begin
        delay = (step / 2) * pclk_ns + 0.45 * pclk_ns;
      end else if (seed % 2 == 1) begin
        delay = (step / 2) * pclk_ns - 0.002;
      end else begin
        delay = (step / 2) * pclk_ns + 0.001;
      end
      if (delay < 0.0) begin
        delay = 0.45 * pclk_ns;
      end
      if (window < 0) begin
        window = step % 2;
        queue_windows(CASE_SINGLE, window, 1);
      end
      @(posedge pclk);
      fork
        begin
          wait_pclk(3);
          crossing_start({29'd0, new_setting, 2'b01});
        end
        begin
          #(delay * 1ns);
          apb_reset(min_reset_ns);
        end
      join
      @(posedge pclk);
      read_status(status);
      if (apb_aborted) begin
        fail("status read after the APB reset cut short");
      end else if (crossing_done && !crossing_aborted && crossing_refused) begin
        fail("start refused across an APB reset");
      end else if (crossing_done && !crossing_aborted && !status[BUSY]) begin
        fail("start answered OKAY across an APB reset but no job");
      end
      if (status[BUSY]) begin
        if (status[REPLICATE] != new_setting) begin
          fail($sformatf("status %h: the start was taken with replicate_edge %0d", status, status[REPLICATE]));
        end
        job_started = 1'b1;
        job_tiles = 1;
        job_replicate = new_setting;
        replicate_known = 1'b1;
        tiles_seen = 0;
        queue_results(CASE_SINGLE, window, 1, new_setting);
        window = -1;
        wait_job(tile_limit() + 20000, where);
        old_setting = new_setting;
        taken++;
      end else begin
        if (status[REPLICATE] != old_setting) begin
          fail($sformatf("status %h: a start not taken changed replicate_edge", status));
        end
        job_replicate = old_setting;
        replicate_known = 1'b1;
      end
    end
    $display("resets: %0d of 12 starts met by an APB reset were taken", taken);

    where = "final job";
    if (window < 0) begin
      window = 0;
      queue_windows(CASE_SINGLE, window, 1);
    end
    queue_results(CASE_SINGLE, window, 1, !old_setting);
    @(posedge pclk);
    start_expect(1, {29'd0, !old_setting, 2'b01}, 1'b0, where);
    wait_job(tile_limit() + 20000, where);
  endtask

  // RUN: SNAPSHOT
  // A core reset in each clk cycle of a status read taken during a job, from
  // the read's access edge on. The read returns only core_in_reset, a
  // snapshot of the running job (busy, params_complete and its setting) or
  // one of the reset core (all three clear), never a mix: STATUS[5] belongs
  // to the same snapshot as the other bits. The settings alternate by step.
  localparam int SNAPSHOT_STEPS = 40;

  task automatic run_snapshot();
    logic [31:0] status;
    bit error;
    bit setting;
    int running;
    int in_reset;
    int cleared;
    power_on(60.0);
    check_identity();
    running = 0;
    in_reset = 0;
    cleared = 0;
    for (int step = 0; step < SNAPSHOT_STEPS; step++) begin
      where = $sformatf("core reset %0d clk cycles after a status read's access edge", step);
      setting = step % 2 == 0;
      load_params(CASE_SINGLE);
      configure(8, 8, 1);
      queue_windows(CASE_SINGLE, step % 2, 1);
      @(posedge pclk);
      start_expect(1, {29'd0, setting, 2'b01}, 1'b0, where);
      wait_clk(pick(20, 400));
      @(posedge pclk);
      fork
        apb_read(REG_STATUS, status, error);
        begin
          #((pclk_ns + step * period_ns + 0.05) * 1ns);
          core_reset(min_reset_ns);
        end
      join
      if (apb_aborted || error) begin
        fail("status read cut short or refused");
      end else if (status == 32'h2) begin
        in_reset++;
      end else if ((status & 32'hFFFF_FFEF) == {5'd0, 19'd0, 2'd0, setting, 5'b01001}) begin
        running++;
      end else if ((status & 32'hFFFF_FFEF) == 32'h0) begin
        cleared++;
      end else begin
        fail($sformatf("status %h mixes the running job's snapshot (replicate_edge %0d) with the reset core's",
                       status, setting));
      end
      wait_core_ready();
    end
    $display("snapshot: %0d reads showed the running job, %0d the reset core and %0d core_in_reset", running,
             cleared, in_reset);
    if (running == 0 || in_reset == 0) begin
      fail("the sweep never met both outcomes of a status read against a core reset");
    end
    load_params(CASE_SINGLE);
    run_job(CASE_SINGLE, 0, 1, START_REPLICATE, "job after the sweep");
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
    // Watchdog times are for two lanes and double for one lane.
    case (test)
      "replicate", "zero": watchdog_us = 700;
      "switch": watchdog_us = 500;
      "refused": watchdog_us = 700;
      "resets": watchdog_us = 900;
      "snapshot": watchdog_us = 400;
      default: watchdog_us = 100;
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
      "replicate": fork run_cases(1'b1); join
      "zero": fork run_cases(1'b0); join
      "switch": fork run_switch(); join
      "refused": fork run_refused(); join
      "resets": fork run_resets(); join
      "snapshot": fork run_snapshot(); join
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_clk(20);
    if (expect_queue.size() != 0) begin
      fail($sformatf("%0d result words never came", expect_queue.size()));
    end
    if (setting_reads == 0) begin
      fail("no status read checked replicate_edge");
    end
    $display("%s: replicate_edge checked in %0d status reads", test, setting_reads);
    finish_run();
  end

endmodule
