// Per-channel requantization of the reduced sums: multiply, rounding shift and INT8 saturation.
module dcn_offset_requant
  import dcn_pkg::*;
#(
  parameter int LANE_W = 1,
  parameter int CHANNEL_W = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 pw_valid,
  input  logic                 pw_table,
  input  logic [5:0]           pw_addr,
  input  logic [RQ_ENTRY_W-1:0] pw_data,

  input  logic                 table_read,
  input  logic                 table_pass,
  input  logic [CHANNEL_W-1:0] table_channel,

  input  logic                 sum_valid,
  input  logic [RSUM_W-1:0]    sum,
  input  logic                 sum_pass,
  input  logic [PIXEL_W-1:0]   sum_pixel,
  input  logic [GROUP_W-1:0]   sum_group,
  input  logic [LANE_W-1:0]    sum_lane,
  input  logic [CHANNEL_W-1:0] sum_channel,
  input  logic                 sum_end,

  output logic                 result_valid,
  output logic [7:0]           result,
  output logic                 result_pass,
  output logic [PIXEL_W-1:0]   result_pixel,
  output logic [GROUP_W-1:0]   result_group,
  output logic [LANE_W-1:0]    result_lane,
  output logic [CHANNEL_W-1:0] result_channel,
  output logic                 result_end
);

  localparam int TAG_W = 1 + PIXEL_W + GROUP_W + LANE_W + CHANNEL_W + 1;
  localparam int HALF_W = RQ_MULT_W / 2;
  localparam int PART_W = RSUM_W + HALF_W + 1;
  localparam int PRODUCT_W = 48;                             // a m plus the largest rounding term
  localparam logic [5:0] LARGEST_SHIFT = 6'd47;              // larger shifts give zero as well

  // TABLE WRITE PORT FLOPS
  logic                  pw_valid_q;
  logic                  pw_table_q;
  logic [5:0]            pw_addr_q;
  logic [RQ_ENTRY_W-1:0] pw_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_valid_q <= 1'b0;
    end else begin
      pw_valid_q <= pw_valid;
    end
  end

  always_ff @(posedge clk) begin
    pw_table_q <= pw_table;
    pw_addr_q <= pw_addr;
    pw_data_q <= pw_data;
  end

  // TABLES 1 AND 2
  logic [1:0]            write;
  logic [1:0]            read;
  logic [RQ_ENTRY_W-1:0] table_data [2];

  for (genvar t = 0; t < 2; t++) begin : g_table
    assign write[t] = pw_valid_q & (pw_table_q == 1'(t));
    assign read[t] = table_read & (table_pass == 1'(t));

    dcn_rq_ram u_table (
      .clk        (clk),
      .read       (read[t]),
      .write      (write[t]),
      .address    (write[t] ? pw_addr_q : table_channel[5:0]),
      .write_data (pw_data_q),
      .read_data  (table_data[t])
    );
  end

  // CLOCK GATE
  logic [4:2] valid;
  logic       clk_data;

  dcn_clock_gate u_gate (
    .clk         (clk),
    .enable      (sum_valid | (|valid[4:2])),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      result_valid <= 1'b0;
    end else begin
      valid <= {valid[3:2], sum_valid};
      result_valid <= valid[4];
    end
  end

  logic [TAG_W-1:0] tag [2:5];

  always_ff @(posedge clk_data) begin
    tag[2] <= {sum_pass, sum_pixel, sum_group, sum_lane, sum_channel, sum_end};
    tag[3] <= tag[2];
    tag[4] <= tag[3];
    tag[5] <= tag[4];
  end

  assign {result_pass, result_pixel, result_group, result_lane, result_channel, result_end} = tag[5];

  // R2: TABLE ENTRY
  logic [RSUM_W-1:0]     r2_sum;
  logic [RQ_ENTRY_W-1:0] r2_entry;

  always_ff @(posedge clk_data) begin
    r2_sum <= sum;
    r2_entry <= sum_pass ? table_data[1] : table_data[0];
  end

  // R3: TWO HALF PRODUCTS
  logic [PART_W-1:0] r3_low;
  logic [PART_W-1:0] r3_high;
  logic [5:0]        r3_shift;
  logic [5:0]        shift_amount;

  assign shift_amount = r2_entry[27:22];

  always_ff @(posedge clk_data) begin
    r3_low <= PART_W'($signed(r2_sum) * $signed({1'b0, r2_entry[HALF_W-1:0]}));
    r3_high <= PART_W'($signed(r2_sum) * $signed({1'b0, r2_entry[RQ_MULT_W-1:HALF_W]}));
    r3_shift <= (shift_amount > LARGEST_SHIFT) ? LARGEST_SHIFT : shift_amount;
  end

  // R4: PRODUCT WITH ROUNDING
  logic [PRODUCT_W-1:0] rounding;
  logic [PRODUCT_W-1:0] r4_product;
  logic [5:0]           r4_shift;

  assign rounding = (r3_shift == 6'd0) ? '0 : PRODUCT_W'(1) << (r3_shift - 6'd1);

  always_ff @(posedge clk_data) begin
    r4_product <= PRODUCT_W'($signed(r3_low)) + (PRODUCT_W'($signed(r3_high)) << HALF_W) + rounding;
    r4_shift <= r3_shift;
  end

  // R5: SHIFT AND SATURATION
  // saturated is the per-beat saturation event; tag[4] carries its channel and pass.
  logic [PRODUCT_W-1:0] shifted;
  logic                 saturated;

  assign shifted = $signed(r4_product) >>> r4_shift;
  assign saturated = !((&shifted[PRODUCT_W-1:7]) | (~|shifted[PRODUCT_W-1:7]));

  always_ff @(posedge clk_data) begin
    if (saturated) begin
      result <= shifted[PRODUCT_W-1] ? 8'h80 : 8'h7f;
    end else begin
      result <= shifted[7:0];
    end
  end

  // CHECKS
  single_port_tables : assert property (@(posedge clk) disable iff (!rst_n)
    (write & read) == 2'b00)
    else $error("requantization table written and read in one cycle");

endmodule
