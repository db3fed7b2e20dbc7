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
  input  logic                 pass,               // E4
  input  logic [TAP_W-1:0]     tap,                // E4
  input  logic [GROUP_W-1:0]   group,              // E4
  input  logic                 read,               // E7 valid, the macros sample at E8
  output logic [64*LANES-1:0]  weights             // E9, lane l in bits 64l+63:64l
);

  // COMMAND FIELDS (E5)
  logic               pass_e5;
  logic [TAP_W-1:0]   tap_e5;
  logic [GROUP_W-1:0] group_e5;

  always_ff @(posedge clk_e5) begin
    pass_e5 <= pass;
    tap_e5 <= tap;
    group_e5 <= group;
  end

  // LANE WORD ADDRESSES (E6)
  // Output channel oc sits in macro oc mod 4 at word base + 9 (oc div 4) + tap.
  logic [7:0] lane_channel [LANES];
  logic [7:0] lane_row [LANES];
  logic [7:0] pass_base;
  logic [7:0] lane_word [LANES];
  logic [7:0] lane_word_e6 [LANES];
  logic [1:0] lane_macro_e6 [LANES];

  assign pass_base = pass_e5 ? 8'(PASS2_BASE) : 8'd0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_channel[l] = 8'(LANES) * 8'(group_e5) + 8'(l);
      lane_row[l] = 8'(lane_channel[l][7:2]);
      lane_word[l] = pass_base + (lane_row[l] << 3) + lane_row[l] + 8'(tap_e5);
    end
  end

  always_ff @(posedge clk_e6) begin
    for (int l = 0; l < LANES; l++) begin
      lane_word_e6[l] <= lane_word[l];
      lane_macro_e6[l] <= lane_channel[l][1:0];
    end
  end

  // MACRO ADDRESSES (E7)
  // The lanes of a group hold consecutive channels, so no macro serves two lanes.
  logic [7:0] macro_word [4];
  logic [3:0] macro_used;
  logic [7:0] macro_word_e7 [4];
  logic [3:0] macro_used_e7;
  logic [1:0] lane_macro_e7 [LANES];
  logic [1:0] lane_macro_e8 [LANES];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_word[m] = 8'd0;
      macro_used[m] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_macro_e6[l] == 2'(m)) begin
          macro_word[m] = macro_word[m] | lane_word_e6[l];
          macro_used[m] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_e7) begin
    macro_word_e7 <= macro_word;
    macro_used_e7 <= macro_used;
    lane_macro_e7 <= lane_macro_e6;
  end

  always_ff @(posedge clk_e8) begin
    lane_macro_e8 <= lane_macro_e7;
  end

  // MACROS (read address sampled at E8)
  // A write takes the port over a read, and writes come only while the engine is idle.
  logic [3:0]  macro_write;
  logic [3:0]  macro_read;
  logic [63:0] macro_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign macro_write[m] = write && (write_macro == 2'(m));
    assign macro_read[m] = read && macro_used_e7[m];

    dcn_weight_ram u_ram (
      .clk        (clk),
      .read       (macro_read[m]),
      .write      (macro_write[m]),
      .address    (macro_write[m] ? write_address : macro_word_e7[m]),
      .write_data (write_data),
      .read_data  (macro_data[m])
    );
  end

  // LANE WEIGHTS (E9)
  always_ff @(posedge clk_e9) begin
    for (int l = 0; l < LANES; l++) begin
      weights[64*l +: 64] <= macro_data[lane_macro_e8[l]];
    end
  end

  // ASSERTIONS
  a_write_during_read : assert property (@(posedge clk) disable iff (!rst_n)
    !(|(macro_write & macro_read)))
    else $error("weight macro written while a lane reads it");

endmodule
