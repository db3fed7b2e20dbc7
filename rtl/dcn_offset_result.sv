// Pass-1 rows of offsets and masks for the buffer, and pass-2 result beats for the packer.
module dcn_offset_result
  import dcn_pkg::*;
#(
  parameter int LANE_W = 1,
  parameter int CHANNEL_W = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 result_valid,
  input  logic [7:0]           result,
  input  logic                 result_pass,
  input  logic [PIXEL_W-1:0]   result_pixel,
  input  logic [GROUP_W-1:0]   result_group,
  input  logic [LANE_W-1:0]    result_lane,
  input  logic [CHANNEL_W-1:0] result_channel,
  input  logic                 result_end,

  output logic                 row_write,
  output logic [PIXEL_W-1:0]   row_pixel,
  output logic [255:0]         row_data,
  output logic                 st_pass1_done,

  output logic                 rq_valid,
  output logic [8*LANES-1:0]   rq_data,
  output logic [PIXEL_W-1:0]   rq_pixel,
  output logic [GROUP_W-1:0]   rq_group,
  output logic                 rq_end
);

  localparam int OFFSETS = 18;
  localparam int LAST_CHANNEL = PASS1_CHANNELS - 1;
  localparam logic signed [7:0] OFFSET_LIMIT = 8'sd48;

  // PASS 1: OFFSET CLAMP
  logic       pass1_valid;
  logic       last_channel;
  logic [7:0] offset;

  assign pass1_valid = result_valid & !result_pass & (result_channel < CHANNEL_W'(PASS1_CHANNELS));
  assign last_channel = result_channel == CHANNEL_W'(LAST_CHANNEL);

  always_comb begin
    offset = result;
    if ($signed(result) > OFFSET_LIMIT) begin
      offset = OFFSET_LIMIT;
    end
    if ($signed(result) < -OFFSET_LIMIT) begin
      offset = -OFFSET_LIMIT;
    end
  end

  // PASS 1: SIGMOID
  // Offsets ride through the sigmoid's tag delay, so every byte of a row reaches the row
  // register in arrival order, and the next pixel's offsets wait until its row is written.
  logic       sigmoid_valid;
  logic [7:0] sigmoid_mask;
  logic [4:0] sigmoid_channel;
  logic [7:0] sigmoid_offset;

  dcn_sigmoid #(
    .TAG_W (13)
  ) u_sigmoid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (pass1_valid),
    .in_logit  (result),
    .in_tag    ({result_channel[4:0], offset}),
    .out_valid (sigmoid_valid),
    .out_mask  (sigmoid_mask),
    .out_tag   ({sigmoid_channel, sigmoid_offset})
  );

  // The row address and end mark are taken as the pixel's last channel enters the sigmoid,
  // because the next pixel's last channel comes at least 63 cycles later.
  logic row_end;

  always_ff @(posedge clk) begin
    if (pass1_valid && last_channel) begin
      row_pixel <= result_pixel;
      row_end <= result_end;
    end
  end

  // PASS 1: ROW ASSEMBLY
  logic clk_row;
  logic [215:0] row;

  dcn_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (sigmoid_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_row)
  );

  always_ff @(posedge clk_row) begin
    for (int c = 0; c < OFFSETS; c++) begin
      if (sigmoid_channel == 5'(c)) begin
        row[8*c +: 8] <= sigmoid_offset;
      end
    end
    for (int k = 0; k < TAPS; k++) begin
      if (sigmoid_channel == 5'(OFFSETS + k)) begin
        row[8*(OFFSETS+k) +: 8] <= sigmoid_mask;
      end
    end
  end

  assign row_data = {40'h0, row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write <= 1'b0;
      st_pass1_done <= 1'b0;
    end else begin
      row_write <= sigmoid_valid & (sigmoid_channel == 5'(LAST_CHANNEL));
      st_pass1_done <= row_write & row_end;
    end
  end

  // PASS 2: RESULT BEATS
  logic pass2_valid;

  assign pass2_valid = result_valid & result_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
    end else begin
      rq_valid <= pass2_valid & (result_lane == LANE_W'(LANES - 1));
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (pass2_valid && result_lane == LANE_W'(l)) begin
        rq_data[8*l +: 8] <= result;
      end
    end
    rq_pixel <= result_pixel;
    rq_group <= result_group;
    rq_end <= result_end;
  end

  // CHECKS
  // The row write follows its last channel's entry by the sigmoid's 14 stages and the row register.
  row_tag_held : assert property (@(posedge clk) disable iff (!rst_n)
    row_write |-> $past(pass1_valid && last_channel, 15)
                  && row_pixel == $past(result_pixel, 15) && row_end == $past(result_end, 15))
    else $error("row written with another pixel's address or end mark");

endmodule
