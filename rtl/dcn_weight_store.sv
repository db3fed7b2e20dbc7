// Weights of both passes in four single-port macros, read for every lane of a group in one cycle.
module dcn_weight_store
  import dcn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clk_e5,             // gated by the E4 valid
  input  logic                 clk_e6,             // gated by the E5 valid
  input  logic                 clk_e7,             // gated by the E6 valid
  input  logic                 clk_e8,             // gated by the E7 valid
  input  logic                 clk_e9,             // gated by the E8 valid
  input  logic                 write,
  input  logic [1:0]           write_macro,
  input  logic [7:0]           write_address,
  input  logic [63:0]          write_data,
  input  logic                 pass,               // E7
  input  logic [TAP_W-1:0]     tap,                // E4
  input  logic [GROUP_W-1:0]   group,              // E4
  input  logic                 read,               // E7 valid; the macros sample the address at E8
  output logic [64*LANES-1:0]  weights             // E9, lane l in bits 64l+63:64l
);

  // COMMAND FIELDS (E5 to E7)
  logic [TAP_W-1:0]   tap_e5;
  logic [TAP_W-1:0]   tap_e6;
  logic [TAP_W-1:0]   tap_e7;
  logic [GROUP_W-1:0] group_e5;
  logic [GROUP_W-1:0] group_e6;
  logic [GROUP_W-1:0] group_e7;

  always_ff @(posedge clk_e5) begin
    tap_e5 <= tap;
    group_e5 <= group;
  end

  always_ff @(posedge clk_e6) begin
    tap_e6 <= tap_e5;
    group_e6 <= group_e5;
  end

  always_ff @(posedge clk_e7) begin
    tap_e7 <= tap_e6;
    group_e7 <= group_e6;
  end

  // LANE WORD ADDRESSES
  // Output channel oc sits in macro oc mod 4 at word base + 9 (oc div 4) + tap.
  logic [7:0] pass_base;
  logic [7:0] lane_channel [LANES];
  logic [7:0] lane_row [LANES];
  logic [7:0] lane_word [LANES];

  assign pass_base = pass ? 8'(PASS2_BASE) : 8'd0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_channel[l] = 8'(LANES) * 8'(group_e7) + 8'(l);
      lane_row[l] = 8'(lane_channel[l][7:2]);
      lane_word[l] = pass_base + (lane_row[l] << 3) + lane_row[l] + 8'(tap_e7);
    end
  end

  // MACRO ADDRESSES
  // The lanes of a group hold consecutive channels, so no macro serves two lanes.
  logic [7:0] macro_word [4];
  logic [3:0] macro_used;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_word[m] = 8'd0;
      macro_used[m] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_channel[l][1:0] == 2'(m)) begin
          macro_word[m] = lane_word[l];
          macro_used[m] = 1'b1;
        end
      end
    end
  end

  // MACROS (read address sampled at E8)
  // A write takes the port over a read, and writes come only while the engine is idle.
  logic [3:0]  macro_write;
  logic [3:0]  macro_read;
  logic [63:0] macro_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign macro_write[m] = write && (write_macro == 2'(m));
    assign macro_read[m] = read && macro_used[m];

    dcn_weight_ram u_ram (
      .clk        (clk),
      .read       (macro_read[m]),
      .write      (macro_write[m]),
      .address    (macro_write[m] ? write_address : macro_word[m]),
      .write_data (write_data),
      .read_data  (macro_data[m])
    );
  end

  // LANE SELECTS (E8)
  // A lane's macro depends only on the group's low bits, and on none of them at four lanes.
  logic [1:0] lane_macro [LANES];

  if (LANES == 4) begin : g_fixed_select
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_macro[l] = 2'(l);
    end
  end else begin : g_group_select
    localparam int PHASE_W = (LANES == 2) ? 1 : 2;

    logic [PHASE_W-1:0] group_phase_e8;

    always_ff @(posedge clk_e8) begin
      group_phase_e8 <= group_e7[PHASE_W-1:0];
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_macro[l] = 2'(LANES * int'(group_phase_e8) + l);
    end
  end

  // LANE WEIGHTS (E9)
  always_ff @(posedge clk_e9) begin
    for (int l = 0; l < LANES; l++) begin
      weights[64*l +: 64] <= macro_data[lane_macro[l]];
    end
  end

  // ASSERTIONS
  a_write_during_read : assert property (@(posedge clk) disable iff (!rst_n)
    !(|(macro_write & macro_read)))
    else $error("weight macro written while a lane reads it");

endmodule
