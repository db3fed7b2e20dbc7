// Result packer: requantized beats to two 256-bit words a pixel, a two-pixel FIFO and the result port.
module dcn_result_packer
  import dcn_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 port_open,              // registered; low a cycle before reset acts
  input  logic                 scan_en,
  input  logic                 rq_valid,
  input  logic [8*LANES-1:0]   rq_data,
  input  logic [PIXEL_W-1:0]   rq_pixel,
  input  logic [GROUP_W-1:0]   rq_group,
  input  logic                 rq_end,
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [255:0]         res_data,
  output logic                 res_last,
  output logic                 credit_return,          // a FIFO entry has been emptied
  output logic                 tile_done,              // a tile's last word was taken
  output logic                 window_release          // a tile's last beat has arrived
);

  localparam int ENTRY_BITS = 8 * PASS2_CHANNELS;
  localparam int BEAT_BITS = 8 * LANES;
  // Channels of the last group below 64; the rest are padding and dropped.
  localparam int LAST_LANES = PASS2_CHANNELS - LANES * (GROUPS2 - 1);
  localparam int LAST_BITS = 8 * LAST_LANES;

  // FIFO ENTRIES
  // An entry is one pixel, filled as a shift register: each beat enters at
  // the top, so after 64 channels channel 0 sits in bits 7:0.
  logic                  write_entry;
  logic                  pixel_end;
  logic [1:0]            entry_load;
  logic [1:0]            entry_clk;

  assign pixel_end = rq_valid & rq_group == GROUP_W'(GROUPS2 - 1);

  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_load[i] = rq_valid & write_entry == 1'(i);

    dcn_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] data;
    logic [ENTRY_BITS-1:0] shifted;

    if (LAST_LANES == LANES) begin : g_even
      assign shifted = {rq_data, data[ENTRY_BITS-1:BEAT_BITS]};
    end else begin : g_padded
      assign shifted = rq_group == GROUP_W'(GROUPS2 - 1)
                     ? {rq_data[LAST_BITS-1:0], data[ENTRY_BITS-1:LAST_BITS]}
                     : {rq_data, data[ENTRY_BITS-1:BEAT_BITS]};
    end

    always_ff @(posedge entry_clk[i]) begin
      data <= shifted;
    end
  end

  // FIFO STATE
  logic [1:0] entry_full;
  logic [1:0] entry_tile_end;
  logic       read_entry;
  logic       read_half;
  logic       load;

  assign load = entry_full[read_entry] & (~res_valid | res_ready) & port_open;
  assign credit_return = load & read_half;
  assign window_release = rq_valid & rq_end;
  assign tile_done = res_valid & res_ready & res_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      read_half <= 1'b0;
      entry_full <= '0;
    end else begin
      if (pixel_end) begin
        write_entry <= ~write_entry;
        entry_full[write_entry] <= 1'b1;
      end
      if (load) begin
        read_half <= ~read_half;
        if (read_half) begin
          read_entry <= ~read_entry;
          entry_full[read_entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_end) begin
      entry_tile_end[write_entry] <= rq_end;
    end
  end

  // RESULT PORT
  logic                  out_clk;
  logic [ENTRY_BITS-1:0] read_data;

  assign read_data = read_entry ? g_entry[1].data : g_entry[0].data;

  dcn_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    res_data <= read_half ? read_data[ENTRY_BITS-1:256] : read_data[255:0];
  end

  // The last mark is a control output, so it is reset like res_valid.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_last <= 1'b0;
    end else if (load) begin
      res_last <= read_half & entry_tile_end[read_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= port_open & (load | (res_valid & ~res_ready));
    end
  end

  // ASSERTIONS
  // A tile ends on the last group of pixel 63, and no pixel arrives while
  // its entry still waits to be read.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    rq_valid && rq_end |-> rq_pixel == PIXEL_W'(PIXELS - 1) && rq_group == GROUP_W'(GROUPS2 - 1))
    else $error("result beat: tile end off the last pixel's last group");

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    rq_valid |-> !entry_full[write_entry])
    else $error("result beat: FIFO entry overwritten before it was read");

endmodule
