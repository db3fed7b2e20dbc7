// Lockstep sequencer: job control, pass, pixel, group and tap counters, tile position and the issue gate.
module dcn_sequencer
  import dcn_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                command,                   // decide the crossing command now
  // Bit 1 is the saturation-flag clear of a later revision.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          command_bits,              // from pclk, steady while decided
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]          frame_tiles_x,             // from pclk, steady while decided
  input  logic [9:0]          frame_tiles_y,
  input  logic [18:0]         tile_count,
  input  logic                params_complete,
  output logic                answer,
  output logic                job_start,
  output logic                busy,
  output logic [18:0]         tiles_done,
  input  logic [1:0]          window_loaded,
  input  logic                pass1_done,
  input  logic                credit_return,             // a result FIFO entry has been emptied
  input  logic                tile_done,                 // a tile's last result word was taken
  output logic                cmd_valid,
  output logic                cmd_pass,
  output logic [PIXEL_W-1:0]  cmd_pixel,
  output logic [GROUP_W-1:0]  cmd_group,
  output logic [TAP_W-1:0]    cmd_tap,
  output logic                cmd_first,
  output logic                cmd_last,
  output logic                cmd_end,
  output logic                cmd_window,
  output logic [3:0]          cmd_edge
);

  localparam int FIFO_PIXELS = 2;

  // JOB CONTROL
  // A start is taken only while idle with a whole parameter set; a command
  // without the start bit is always taken and does nothing yet.
  logic start_accepted;
  logic job_end;

  assign answer = ~command_bits[0] | (~busy & params_complete);
  assign start_accepted = command & command_bits[0] & ~busy & params_complete;
  assign job_start = start_accepted;

  // JOB CONFIGURATION
  logic [9:0]  tiles_x;
  logic [9:0]  tiles_y;
  logic [18:0] job_tiles;
  logic        config_clk;

  dcn_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start_accepted),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    tiles_x <= frame_tiles_x;
    tiles_y <= frame_tiles_y;
    job_tiles <= tile_count;
  end

  // TILES DONE AND BUSY
  // The compare is registered: tiles finish at least a tile's commands
  // apart, so the flag is always settled when the next one arrives.
  logic last_result_tile;

  always_ff @(posedge clk) begin
    last_result_tile <= tiles_done + 19'd1 == job_tiles;
  end

  assign job_end = tile_done & last_result_tile;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      tiles_done <= '0;
    end else if (start_accepted) begin
      busy <= 1'b1;
      tiles_done <= '0;
    end else if (tile_done) begin
      tiles_done <= tiles_done + 19'd1;
      if (job_end) begin
        busy <= 1'b0;
      end
    end
  end

  // SCHEDULE STATE
  typedef enum logic [1:0] {
    IDLE,
    PASS1,
    WAIT_PASS1,
    PASS2
  } phase_t;

  phase_t              phase;
  logic [PIXEL_W-1:0]  pixel;
  logic [GROUP_W-1:0]  group;
  logic [TAP_W-1:0]    tap;
  logic                slot;
  logic [8:0]          tile_x;
  logic [8:0]          tile_y;
  logic [18:0]         tiles_issued;
  logic [1:0]          credits;

  // ISSUE GATE
  // Pass 1 waits for its window. Pass 2 takes one result FIFO entry at the
  // first command of each pixel, so every result in flight has room.
  logic pass2;
  logic tap_end;
  logic group_end;
  logic pixel_end;
  logic pass_end;
  logic pixel_begin;
  logic take_credit;
  logic issue;

  assign pass2 = phase == PASS2;
  assign tap_end = tap == TAP_W'(TAPS - 1);
  assign group_end = pass2 ? group == GROUP_W'(GROUPS2 - 1) : group == GROUP_W'(GROUPS1 - 1);
  assign pixel_end = pixel == PIXEL_W'(PIXELS - 1);
  assign pass_end = tap_end & group_end & pixel_end;
  assign pixel_begin = tap == '0 && group == '0;

  always_comb begin
    case (phase)
      PASS1: issue = window_loaded[slot];
      PASS2: issue = ~pixel_begin | credits != '0;
      default: issue = 1'b0;
    endcase
  end

  assign take_credit = issue & pass2 & pixel_begin;

  // TILE POSITION
  logic last_column;
  logic last_row;
  logic last_tile;

  assign last_column = 10'(tile_x) + 10'd1 == tiles_x;
  assign last_row = 10'(tile_y) + 10'd1 == tiles_y;

  // Registered like the one above: the count moves once a tile.
  always_ff @(posedge clk) begin
    last_tile <= tiles_issued + 19'd1 == job_tiles;
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= IDLE;
      pixel <= '0;
      group <= '0;
      tap <= '0;
      slot <= 1'b0;
      tile_x <= '0;
      tile_y <= '0;
      tiles_issued <= '0;
    end else if (start_accepted) begin
      phase <= PASS1;
      pixel <= '0;
      group <= '0;
      tap <= '0;
      slot <= 1'b0;
      tile_x <= '0;
      tile_y <= '0;
      tiles_issued <= '0;
    end else begin
      if (phase == WAIT_PASS1 && pass1_done) begin
        phase <= PASS2;
      end
      if (issue) begin
        tap <= tap_end ? '0 : tap + TAP_W'(1);
        if (tap_end) begin
          group <= group_end ? '0 : group + GROUP_W'(1);
          if (group_end) begin
            pixel <= pixel + PIXEL_W'(1);
          end
        end
        if (pass_end && !pass2) begin
          phase <= WAIT_PASS1;
        end
        if (pass_end && pass2) begin
          // Next tile's pass 1 follows at once; its window slot is checked by the gate.
          phase <= last_tile ? IDLE : PASS1;
          slot <= ~slot;
          tiles_issued <= tiles_issued + 19'd1;
          tile_x <= last_column ? '0 : tile_x + 9'd1;
          if (last_column) begin
            tile_y <= last_row ? '0 : tile_y + 9'd1;
          end
        end
      end
    end
  end

  // RESULT FIFO CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 2'(FIFO_PIXELS);
    end else begin
      credits <= credits - 2'(take_credit) + 2'(credit_return);
    end
  end

  // COMMAND PORT FLOPS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= issue;
    end
  end

  // The fields follow the counters, which move only on an issue, so they
  // need no load enable; the offset partition reads them with cmd_valid.
  always_ff @(posedge clk) begin
    cmd_pass <= pass2;
    cmd_pixel <= pixel;
    cmd_group <= group;
    cmd_tap <= tap;
    cmd_first <= tap == '0;
    cmd_last <= tap_end;
    cmd_end <= pass_end;
    cmd_window <= slot;
    cmd_edge <= {tile_y == '0, last_row, tile_x == '0, last_column};
  end

endmodule
