// Sample positions, frame clamp, bank addresses and corner weights for the tile broadcast.
module dcn_offset_address
  import dcn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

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

  output logic                      buffer_read,
  output logic [PIXEL_W-1:0]        buffer_address,
  input  logic [255:0]              buffer_data,

  output logic                      tag_write,
  output logic                      tag_pass,
  output logic [PIXEL_W-1:0]        tag_pixel,
  output logic [GROUP_W-1:0]        tag_group,
  output logic                      tag_end,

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
  output logic [7:0]                bce_mask
);

  // COMMAND PORT FLOPS
  logic               cmd_valid_q;
  logic               cmd_pass_q;
  logic [PIXEL_W-1:0] cmd_pixel_q;
  logic [GROUP_W-1:0] cmd_group_q;
  logic [TAP_W-1:0]   cmd_tap_q;
  logic               cmd_first_q;
  logic               cmd_last_q;
  logic               cmd_end_q;
  logic               cmd_window_q;
  logic [3:0]         cmd_edge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_pass_q <= cmd_pass;
    cmd_pixel_q <= cmd_pixel;
    cmd_group_q <= cmd_group;
    cmd_tap_q <= cmd_tap;
    cmd_first_q <= cmd_first;
    cmd_last_q <= cmd_last;
    cmd_end_q <= cmd_end;
    cmd_window_q <= cmd_window;
    cmd_edge_q <= cmd_edge;
  end

  // E0: BUFFER READ AND TAP GEOMETRY
  // Window row of the tap centre, 4 + py + ky, and likewise the column.
  logic       e0_read;
  logic [1:0] tap_row;
  logic [1:0] tap_col;
  logic [3:0] centre_row;
  logic [3:0] centre_col;

  assign e0_read = cmd_valid_q & cmd_pass_q;
  assign buffer_read = e0_read;
  assign buffer_address = cmd_pixel_q;

  always_comb begin
    tap_row = 2'd0;
    tap_col = 2'd0;
    case (cmd_tap_q)
      4'd1: tap_col = 2'd1;
      4'd2: tap_col = 2'd2;
      4'd3: tap_row = 2'd1;
      4'd4: begin
        tap_row = 2'd1;
        tap_col = 2'd1;
      end
      4'd5: begin
        tap_row = 2'd1;
        tap_col = 2'd2;
      end
      4'd6: tap_row = 2'd2;
      4'd7: begin
        tap_row = 2'd2;
        tap_col = 2'd1;
      end
      4'd8: begin
        tap_row = 2'd2;
        tap_col = 2'd2;
      end
      default: ;
    endcase
    centre_row = 4'd3 + {1'b0, cmd_pixel_q[5:3]} + {2'b00, tap_row};
    centre_col = 4'd3 + {1'b0, cmd_pixel_q[2:0]} + {2'b00, tap_col};
  end

  logic               e0_valid;
  logic               e0_pass;
  logic [PIXEL_W-1:0] e0_pixel;
  logic [GROUP_W-1:0] e0_group;
  logic [TAP_W-1:0]   e0_tap;
  logic               e0_first;
  logic               e0_last;
  logic               e0_end;
  logic               e0_window;
  logic [3:0]         e0_edge;
  logic [3:0]         e0_centre_row;
  logic [3:0]         e0_centre_col;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= cmd_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e0_pass <= cmd_pass_q;
    e0_pixel <= cmd_pixel_q;
    e0_group <= cmd_group_q;
    e0_tap <= cmd_tap_q;
    e0_first <= cmd_first_q;
    e0_last <= cmd_last_q;
    e0_end <= cmd_end_q;
    e0_window <= cmd_window_q;
    e0_edge <= cmd_edge_q;
    e0_centre_row <= centre_row;
    e0_centre_col <= centre_col;
  end

  // E1: THE TAP'S OFFSETS AND MASK
  // Pass 1 samples at zero offset and ignores the buffer, whose data is stale then.
  logic [7:0] row_offset;
  logic [7:0] col_offset;
  logic [7:0] tap_mask;

  always_comb begin
    row_offset = 8'd0;
    col_offset = 8'd0;
    tap_mask = 8'd0;
    for (int k = 0; k < TAPS; k++) begin
      if (e0_tap == TAP_W'(k)) begin
        row_offset = buffer_data[16*k +: 8];
        col_offset = buffer_data[16*k+8 +: 8];
        tap_mask = buffer_data[144+8*k +: 8];
      end
    end
  end

  logic               e1_valid;
  logic               e1_pass;
  logic [PIXEL_W-1:0] e1_pixel;
  logic [GROUP_W-1:0] e1_group;
  logic [TAP_W-1:0]   e1_tap;
  logic               e1_first;
  logic               e1_last;
  logic               e1_end;
  logic               e1_window;
  logic [3:0]         e1_edge;
  logic [3:0]         e1_centre_row;
  logic [3:0]         e1_centre_col;
  logic [7:0]         e1_row_offset;
  logic [7:0]         e1_col_offset;
  logic [7:0]         e1_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_pass <= e0_pass;
    e1_pixel <= e0_pixel;
    e1_group <= e0_group;
    e1_tap <= e0_tap;
    e1_first <= e0_first;
    e1_last <= e0_last;
    e1_end <= e0_end;
    e1_window <= e0_window;
    e1_edge <= e0_edge;
    e1_centre_row <= e0_centre_row;
    e1_centre_col <= e0_centre_col;
    e1_row_offset <= e0_pass ? row_offset : 8'd0;
    e1_col_offset <= e0_pass ? col_offset : 8'd0;
    e1_mask <= e0_pass ? tap_mask : 8'd0;
  end

  // E2: POSITION, FRAME CLAMP AND OUT-OF-FRAME FLAGS
  logic [1:0] row_corner_out;
  logic [1:0] col_corner_out;
  logic [7:0] row_clamped;
  logic [7:0] col_clamped;
  logic [3:0] row_fraction;
  logic [3:0] col_fraction;
  logic       row_above;
  logic       col_above;

  dcn_offset_axis u_row_axis (
    .centre   (e1_centre_row),
    .offset   (e1_row_offset),
    .first    (e1_edge[3]),
    .last     (e1_edge[2]),
    .clamped  (row_clamped),
    .fraction (row_fraction),
    .outside  (row_corner_out),
    .above    (row_above)
  );

  dcn_offset_axis u_col_axis (
    .centre   (e1_centre_col),
    .offset   (e1_col_offset),
    .first    (e1_edge[1]),
    .last     (e1_edge[0]),
    .clamped  (col_clamped),
    .fraction (col_fraction),
    .outside  (col_corner_out),
    .above    (col_above)
  );

  logic               e2_valid;
  logic               e2_pass;
  logic [PIXEL_W-1:0] e2_pixel;
  logic [GROUP_W-1:0] e2_group;
  logic [TAP_W-1:0]   e2_tap;
  logic               e2_first;
  logic               e2_last;
  logic               e2_end;
  logic               e2_window;
  logic [7:0]         e2_mask;
  logic [7:0]         e2_row_clamped;                        // corner row 1 in [7:4], row 0 in [3:0]
  logic [7:0]         e2_col_clamped;
  logic [3:0]         e2_row_fraction;
  logic [3:0]         e2_col_fraction;
  logic               e2_row_above;                          // corner row 0 lies above the frame
  logic               e2_col_above;
  logic [1:0]         e2_row_out;                            // out-of-frame corner rows 1 and 0
  logic [1:0]         e2_col_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    e2_pass <= e1_pass;
    e2_pixel <= e1_pixel;
    e2_group <= e1_group;
    e2_tap <= e1_tap;
    e2_first <= e1_first;
    e2_last <= e1_last;
    e2_end <= e1_end;
    e2_window <= e1_window;
    e2_mask <= e1_mask;
    e2_row_clamped <= row_clamped;
    e2_col_clamped <= col_clamped;
    e2_row_fraction <= row_fraction;
    e2_col_fraction <= col_fraction;
    e2_row_above <= row_above;
    e2_col_above <= col_above;
    e2_row_out <= row_corner_out;
    e2_col_out <= col_corner_out;
  end

  // E3: AXIS WEIGHTS, CORNER WEIGHTS AND BANK ADDRESSES
  logic [4:0]                row_weight [2];
  logic [4:0]                col_weight [2];
  logic [4*WEIGHT_W-1:0]     weight;
  logic [4*BANK_ADDR_W-1:0]  bank_addr;
  logic [7:0]                corner_bank;
  logic [3:0]                bank_row [2];
  logic [3:0]                bank_col [2];

  // An out-of-frame corner gives its axis weight to the other corner, both being clamped to
  // one row; the weight goes to corner 1 only when corner 0 lies above the frame.
  always_comb begin
    row_weight[0] = 5'd16 - {1'b0, e2_row_fraction};
    row_weight[1] = {1'b0, e2_row_fraction};
    col_weight[0] = 5'd16 - {1'b0, e2_col_fraction};
    col_weight[1] = {1'b0, e2_col_fraction};
    if (|e2_row_out) begin
      row_weight[0] = e2_row_above ? 5'd0 : 5'd16;
      row_weight[1] = e2_row_above ? 5'd16 : 5'd0;
    end
    if (|e2_col_out) begin
      col_weight[0] = e2_col_above ? 5'd0 : 5'd16;
      col_weight[1] = e2_col_above ? 5'd16 : 5'd0;
    end
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        weight[WEIGHT_W*(2*i+j) +: WEIGHT_W] = WEIGHT_W'(row_weight[i] * col_weight[j]);
        corner_bank[2*(2*i+j) +: 2] = {e2_row_clamped[4*i], e2_col_clamped[4*j]};
      end
    end
  end

  // Bank b reads the clamped corner row of its row parity, or corner row 1 when neither has it.
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      bank_row[parity] = (e2_row_clamped[0] == 1'(parity)) ? e2_row_clamped[3:0] : e2_row_clamped[7:4];
      bank_col[parity] = (e2_col_clamped[0] == 1'(parity)) ? e2_col_clamped[3:0] : e2_col_clamped[7:4];
    end
    for (int b = 0; b < 4; b++) begin
      bank_addr[BANK_ADDR_W*b +: BANK_ADDR_W] = {bank_row[b >> 1][3:1], bank_col[b & 1][3:1]};
    end
  end

  // E3: BROADCAST PORT FLOPS, WEST AND EAST COPIES
  logic e3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      bce_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      bce_valid <= e2_valid;
    end
  end

  assign bcw_valid = e3_valid;

  // E0 to E3, three cycles without a stall, in both copies
  assert property (@(posedge clk) disable iff (!rst_n)
    e3_valid == $past(cmd_valid_q, 4) && bce_valid == $past(cmd_valid_q, 4))
    else $error("broadcast not three cycles after its E0");

  always_ff @(posedge clk) begin
    bcw_pass <= e2_pass;
    bcw_tap <= e2_tap;
    bcw_group <= e2_group;
    bcw_first <= e2_first;
    bcw_last <= e2_last;
    bcw_window <= e2_window;
    bcw_bank_addr <= bank_addr;
    bcw_corner_bank <= corner_bank;
    bcw_weight <= weight;
    bcw_mask <= e2_mask;
    bce_pass <= e2_pass;
    bce_tap <= e2_tap;
    bce_group <= e2_group;
    bce_first <= e2_first;
    bce_last <= e2_last;
    bce_window <= e2_window;
    bce_bank_addr <= bank_addr;
    bce_corner_bank <= corner_bank;
    bce_weight <= weight;
    bce_mask <= e2_mask;
  end

  // TAG FIFO WRITE, AS A GROUP'S LAST BROADCAST LEAVES
  assign tag_write = e2_valid & e2_last;
  assign tag_pass = e2_pass;
  assign tag_pixel = e2_pixel;
  assign tag_group = e2_group;
  assign tag_end = e2_end;

endmodule
