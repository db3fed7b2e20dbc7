// Offset partition: broadcast generator, reduction, requantization, sigmoid and the offset/mask buffer.
module dcn_offset
  import dcn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,
  input  logic [1:0]                spare_in,
  (* keep *) output logic [1:0]     spare_out,

  input  logic                      cmd_valid,
  input  logic                      cmd_pass,
  input  logic [PIXEL_W-1:0]        cmd_pixel,
  input  logic [GROUP_W-1:0]        cmd_group,
  input  logic [TAP_W-1:0]          cmd_tap,
  input  logic                      cmd_first,
  input  logic                      cmd_last,
  input  logic                      cmd_end,
  input  logic                      cmd_window,
  input  logic [3:0]                cmd_edge,

  input  logic                      pw_valid,
  input  logic                      pw_table,
  input  logic [5:0]                pw_addr,
  input  logic [RQ_ENTRY_W-1:0]     pw_data,

  output logic                      bcw_valid,
  output logic                      bcw_pass,
  output logic [TAP_W-1:0]          bcw_tap,
  output logic [GROUP_W-1:0]        bcw_group,
  output logic                      bcw_first,
  output logic                      bcw_last,
  output logic                      bcw_window,
  output logic [4*BANK_ADDR_W-1:0]  bcw_bank_addr,
  output logic [7:0]                bcw_corner_bank,
  output logic [4*WEIGHT_W-1:0]     bcw_weight,
  output logic [7:0]                bcw_mask,

  output logic                      bce_valid,
  output logic                      bce_pass,
  output logic [TAP_W-1:0]          bce_tap,
  output logic [GROUP_W-1:0]        bce_group,
  output logic                      bce_first,
  output logic                      bce_last,
  output logic                      bce_window,
  output logic [4*BANK_ADDR_W-1:0]  bce_bank_addr,
  output logic [7:0]                bce_corner_bank,
  output logic [4*WEIGHT_W-1:0]     bce_weight,
  output logic [7:0]                bce_mask,

  input  logic                      ps0_valid,
  input  logic [PSUM_W-1:0]         ps0_data,
  input  logic                      ps1_valid,
  input  logic [PSUM_W-1:0]         ps1_data,
  input  logic                      ps2_valid,
  input  logic [PSUM_W-1:0]         ps2_data,
  input  logic                      ps3_valid,
  input  logic [PSUM_W-1:0]         ps3_data,

  output logic                      rq_valid,
  output logic [8*LANES-1:0]        rq_data,
  output logic [PIXEL_W-1:0]        rq_pixel,
  output logic [GROUP_W-1:0]        rq_group,
  output logic                      rq_end,
  output logic                      st_pass1_done
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int CHANNEL_W = 7;

  // RESET PORT FLOP
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // TIE-OFFS
  // Scan chains are stitched in the layout; the spare outputs stay for the ECOs.
  assign scan_out = 4'b0000;
  assign spare_out = 2'b00;

  // OFFSET AND MASK BUFFER
  logic               buffer_read;
  logic [PIXEL_W-1:0] buffer_address;
  logic [255:0]       buffer_data;
  logic               row_write;
  logic [PIXEL_W-1:0] row_pixel;
  logic [255:0]       row_data;

  dcn_offset_ram u_buffer (
    .clk        (clk),
    .read       (buffer_read),
    .write      (row_write),
    .address    (row_write ? row_pixel : buffer_address),
    .write_data (row_data),
    .read_data  (buffer_data)
  );

  // ADDRESS AND CORNER-WEIGHT GENERATOR
  logic               tag_write;
  logic               tag_pass;
  logic [PIXEL_W-1:0] tag_pixel;
  logic [GROUP_W-1:0] tag_group;
  logic               tag_end;

  dcn_offset_address u_address (
    .clk             (clk),
    .rst_n           (reset_n),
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
    .buffer_read     (buffer_read),
    .buffer_address  (buffer_address),
    .buffer_data     (buffer_data),
    .tag_write       (tag_write),
    .tag_pass        (tag_pass),
    .tag_pixel       (tag_pixel),
    .tag_group       (tag_group),
    .tag_end         (tag_end),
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
    .bce_mask        (bce_mask)
  );

  // REDUCTION
  logic                 table_read;
  logic                 table_pass;
  logic [CHANNEL_W-1:0] table_channel;
  logic                 sum_valid;
  logic [RSUM_W-1:0]    sum;
  logic                 sum_pass;
  logic [PIXEL_W-1:0]   sum_pixel;
  logic [GROUP_W-1:0]   sum_group;
  logic [LANE_W-1:0]    sum_lane;
  logic [CHANNEL_W-1:0] sum_channel;
  logic                 sum_end;

  dcn_offset_reduce #(
    .LANE_W    (LANE_W),
    .CHANNEL_W (CHANNEL_W)
  ) u_reduce (
    .clk           (clk),
    .rst_n         (reset_n),
    .tag_write     (tag_write),
    .tag_pass      (tag_pass),
    .tag_pixel     (tag_pixel),
    .tag_group     (tag_group),
    .tag_end       (tag_end),
    .ps0_valid     (ps0_valid),
    .ps0_data      (ps0_data),
    .ps1_valid     (ps1_valid),
    .ps1_data      (ps1_data),
    .ps2_valid     (ps2_valid),
    .ps2_data      (ps2_data),
    .ps3_valid     (ps3_valid),
    .ps3_data      (ps3_data),
    .table_read    (table_read),
    .table_pass    (table_pass),
    .table_channel (table_channel),
    .sum_valid     (sum_valid),
    .sum           (sum),
    .sum_pass      (sum_pass),
    .sum_pixel     (sum_pixel),
    .sum_group     (sum_group),
    .sum_lane      (sum_lane),
    .sum_channel   (sum_channel),
    .sum_end       (sum_end)
  );

  // REQUANTIZATION
  logic                 result_valid;
  logic [7:0]           result;
  logic                 result_pass;
  logic [PIXEL_W-1:0]   result_pixel;
  logic [GROUP_W-1:0]   result_group;
  logic [LANE_W-1:0]    result_lane;
  logic [CHANNEL_W-1:0] result_channel;
  logic                 result_end;

  dcn_offset_requant #(
    .LANE_W    (LANE_W),
    .CHANNEL_W (CHANNEL_W)
  ) u_requant (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .pw_valid       (pw_valid),
    .pw_table       (pw_table),
    .pw_addr        (pw_addr),
    .pw_data        (pw_data),
    .table_read     (table_read),
    .table_pass     (table_pass),
    .table_channel  (table_channel),
    .sum_valid      (sum_valid),
    .sum            (sum),
    .sum_pass       (sum_pass),
    .sum_pixel      (sum_pixel),
    .sum_group      (sum_group),
    .sum_lane       (sum_lane),
    .sum_channel    (sum_channel),
    .sum_end        (sum_end),
    .result_valid   (result_valid),
    .result         (result),
    .result_pass    (result_pass),
    .result_pixel   (result_pixel),
    .result_group   (result_group),
    .result_lane    (result_lane),
    .result_channel (result_channel),
    .result_end     (result_end)
  );

  // PASS-1 ROWS AND PASS-2 BEATS
  dcn_offset_result #(
    .LANE_W    (LANE_W),
    .CHANNEL_W (CHANNEL_W)
  ) u_result (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result         (result),
    .result_pass    (result_pass),
    .result_pixel   (result_pixel),
    .result_group   (result_group),
    .result_lane    (result_lane),
    .result_channel (result_channel),
    .result_end     (result_end),
    .row_write      (row_write),
    .row_pixel      (row_pixel),
    .row_data       (row_data),
    .st_pass1_done  (st_pass1_done),
    .rq_valid       (rq_valid),
    .rq_data        (rq_data),
    .rq_pixel       (rq_pixel),
    .rq_group       (rq_group),
    .rq_end         (rq_end)
  );

  // CHECKS
  buffer_single_port : assert property (@(posedge clk) disable iff (!reset_n)
    !(buffer_read && row_write))
    else $error("offset buffer read and written in one cycle");

endmodule
