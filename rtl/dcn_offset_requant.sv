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
  localparam int MID_BASE = 8;                               // multiplier bits 7:0, 14:8 and 21:15
  localparam int HIGH_BASE = 15;
  localparam int LOW_W = RSUM_W + MID_BASE + 1;
  localparam int MID_W = RSUM_W + HIGH_BASE - MID_BASE + 1;
  localparam int HIGH_W = RSUM_W + RQ_MULT_W - HIGH_BASE + 2;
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

  // R3: THREE PARTIAL PRODUCTS WITH THE ROUNDING TERM
  // The rounding term 2^(s-1) joins the part whose bits cover it, as one more row of its
  // multiplier, so that R4 adds three operands and decodes nothing.
  logic [5:0]        shift_amount;
  logic [5:0]        shift_clamped;
  logic [5:0]        rounding_bit;
  logic [LOW_W-1:0]  rounding_low;
  logic [HIGH_W-1:0] rounding_high;
  logic [LOW_W-1:0]  r3_low;
  logic [MID_W-1:0]  r3_mid;
  logic [HIGH_W-1:0] r3_high;
  logic [5:0]        r3_shift;

  assign shift_amount = r2_entry[27:22];
  assign shift_clamped = (shift_amount > LARGEST_SHIFT) ? LARGEST_SHIFT : shift_amount;
  assign rounding_bit = shift_clamped - 6'd1;

  always_comb begin
    rounding_low = '0;
    rounding_high = '0;
    if (shift_clamped != 6'd0 && rounding_bit < 6'(HIGH_BASE)) begin
      rounding_low = LOW_W'(1) << rounding_bit;
    end
    if (rounding_bit >= 6'(HIGH_BASE) && shift_clamped != 6'd0) begin
      rounding_high = HIGH_W'(1) << (rounding_bit - 6'(HIGH_BASE));
    end
  end

  always_ff @(posedge clk_data) begin
    r3_low <= LOW_W'($signed(r2_sum) * $signed({1'b0, r2_entry[MID_BASE-1:0]})) + rounding_low;
    r3_mid <= MID_W'($signed(r2_sum) * $signed({1'b0, r2_entry[HIGH_BASE-1:MID_BASE]}));
    r3_high <= HIGH_W'($signed(r2_sum) * $signed({1'b0, r2_entry[RQ_MULT_W-1:HIGH_BASE]})) + rounding_high;
    r3_shift <= shift_clamped;
  end

  // R4: PRODUCT
  logic [PRODUCT_W-1:0] r4_product;
  logic [5:0]           r4_shift;

  always_ff @(posedge clk_data) begin
    r4_product <= PRODUCT_W'($signed(r3_low)) + (PRODUCT_W'($signed(r3_mid)) << MID_BASE)
                + (PRODUCT_W'($signed(r3_high)) << HIGH_BASE);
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
