// Sum of the four tiles' partial sums, tagged from the FIFO of groups in flight.
module dcn_offset_reduce
  import dcn_pkg::*;
#(
  parameter int LANE_W = 1,
  parameter int CHANNEL_W = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 tag_write,
  input  logic                 tag_pass,
  input  logic [PIXEL_W-1:0]   tag_pixel,
  input  logic [GROUP_W-1:0]   tag_group,
  input  logic                 tag_end,

  input  logic                 ps0_valid,
  input  logic [PSUM_W-1:0]    ps0_data,
  input  logic                 ps1_valid,
  input  logic [PSUM_W-1:0]    ps1_data,
  input  logic                 ps2_valid,
  input  logic [PSUM_W-1:0]    ps2_data,
  input  logic                 ps3_valid,
  input  logic [PSUM_W-1:0]    ps3_data,

  output logic                 table_read,                   // requantization entry read, one cycle ahead of the sum
  output logic                 table_pass,
  output logic [CHANNEL_W-1:0] table_channel,

  output logic                 sum_valid,
  output logic [RSUM_W-1:0]    sum,
  output logic                 sum_pass,
  output logic [PIXEL_W-1:0]   sum_pixel,
  output logic [GROUP_W-1:0]   sum_group,
  output logic [LANE_W-1:0]    sum_lane,
  output logic [CHANNEL_W-1:0] sum_channel,
  output logic                 sum_end
);

  localparam int DEPTH = 4;
  localparam int POINTER_W = 2;
  localparam int TAG_W = 1 + PIXEL_W + GROUP_W + 1;

  // PARTIAL SUM PORT FLOPS
  logic [3:0]        ps_valid_q;
  logic [PSUM_W-1:0] ps_data_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ps_valid_q <= 4'b0000;
    end else begin
      ps_valid_q <= {ps3_valid, ps2_valid, ps1_valid, ps0_valid};
    end
  end

  always_ff @(posedge clk) begin
    ps_data_q[0] <= ps0_data;
    ps_data_q[1] <= ps1_data;
    ps_data_q[2] <= ps2_data;
    ps_data_q[3] <= ps3_data;
  end

  logic beat;

  // A beat takes all four tiles' sums, which the lockstep schedule brings together.
  assign beat = &ps_valid_q;

  // TAG FIFO
  logic [TAG_W-1:0]     entries [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [LANE_W-1:0]    lane;
  logic                 group_done;
  logic                 tag_read;
  logic [TAG_W-1:0]     head;

  assign group_done = beat & (lane == LANE_W'(LANES - 1));
  assign tag_read = group_done;
  assign head = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (tag_write) begin
      entries[write_pointer] <= {tag_pass, tag_pixel, tag_group, tag_end};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      lane <= '0;
    end else begin
      if (tag_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (tag_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W+1)'(tag_write) - (POINTER_W+1)'(tag_read);
      if (beat) begin
        lane <= group_done ? '0 : lane + 1'b1;
      end
    end
  end

  // TABLE READ FOR THE ARRIVING BEAT
  logic               head_pass;
  logic [PIXEL_W-1:0] head_pixel;
  logic [GROUP_W-1:0] head_group;
  logic               head_end;

  assign {head_pass, head_pixel, head_group, head_end} = head;
  assign table_read = beat;
  assign table_pass = head_pass;
  assign table_channel = CHANNEL_W'(head_group * LANES) + CHANNEL_W'(lane);

  // FOUR-WAY SUM
  logic [RSUM_W-1:0] total;

  assign total = RSUM_W'($signed(ps_data_q[0])) + RSUM_W'($signed(ps_data_q[1]))
               + RSUM_W'($signed(ps_data_q[2])) + RSUM_W'($signed(ps_data_q[3]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= beat;
    end
  end

  always_ff @(posedge clk) begin
    sum <= total;
    sum_pass <= head_pass;
    sum_pixel <= head_pixel;
    sum_group <= head_group;
    sum_lane <= lane;
    sum_channel <= table_channel;
    sum_end <= head_end;
  end

  // CHECKS
  all_tiles_together : assert property (@(posedge clk) disable iff (!rst_n)
    (ps_valid_q == 4'b0000) || (ps_valid_q == 4'b1111))
    else $error("partial sums of the four tiles arrive apart: %b", ps_valid_q);

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    tag_write |-> (count < (POINTER_W+1)'(DEPTH)) || tag_read)
    else $error("tag FIFO overflow");

  no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    beat |-> count != '0)
    else $error("partial sum with no group tag in flight");

endmodule
