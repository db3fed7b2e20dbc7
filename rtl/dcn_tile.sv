// Gather tile for eight input channels: feature banks, bilinear sampling, weight store and MAC lanes.
module dcn_tile
  import dcn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                scan_out,
  input  logic [1:0]                spare_in,
  output logic [1:0]                spare_out,
  input  logic                      fw_valid,
  input  logic                      fw_window,
  input  logic [WINDOW_PIXEL_W-1:0] fw_pixel,
  input  logic [63:0]               fw_data,
  input  logic                      ww_valid,
  input  logic [1:0]                ww_macro,
  input  logic [7:0]                ww_addr,
  input  logic [63:0]               ww_data,
  input  logic                      bc_valid,
  input  logic                      bc_pass,
  input  logic [TAP_W-1:0]          bc_tap,
  input  logic [GROUP_W-1:0]        bc_group,
  input  logic                      bc_first,
  input  logic                      bc_last,
  input  logic                      bc_window,
  input  logic [4*BANK_ADDR_W-1:0]  bc_bank_addr,
  input  logic [7:0]                bc_corner_bank,
  input  logic [4*WEIGHT_W-1:0]     bc_weight,
  input  logic [7:0]                bc_mask,
  output logic                      ps_valid,
  output logic [PSUM_W-1:0]         ps_data
);

  // Cycles from the last tap's E4 flop to the first partial-sum beat
  localparam int PSUM_LATENCY = 8;

  // SCAN AND SPARE PORTS
  // The chains are stitched in the layout, so the RTL ties the scan outputs low.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [1:0] spare_in_kept;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic [1:0] spare_out_tie;

  assign spare_in_kept = spare_in;
  assign spare_out_tie = 2'b00;
  assign spare_out = spare_out_tie;

  // RESET PIN FLOP
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // BROADCAST INPUT FLOPS (E4)
  logic                     e4_valid;
  logic                     e4_pass;
  logic [TAP_W-1:0]         e4_tap;
  logic [GROUP_W-1:0]       e4_group;
  logic                     e4_first;
  logic                     e4_last;
  logic                     e4_window;
  logic [4*BANK_ADDR_W-1:0] e4_bank_addr;
  logic [7:0]               e4_corner_bank;
  logic [4*WEIGHT_W-1:0]    e4_weight;
  logic [7:0]               e4_mask;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    e4_pass <= bc_pass;
    e4_tap <= bc_tap;
    e4_group <= bc_group;
    e4_first <= bc_first;
    e4_last <= bc_last;
    e4_window <= bc_window;
    e4_bank_addr <= bc_bank_addr;
    e4_corner_bank <= bc_corner_bank;
    e4_weight <= bc_weight;
    e4_mask <= bc_mask;
  end

  // WRITE INPUT FLOPS
  logic                      feature_write;
  logic                      feature_window;
  logic [WINDOW_PIXEL_W-1:0] feature_pixel;
  logic [63:0]               feature_data;
  logic                      weight_write;
  logic [1:0]                weight_macro;
  logic [7:0]                weight_address;
  logic [63:0]               weight_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feature_write <= 1'b0;
      weight_write <= 1'b0;
    end else begin
      feature_write <= fw_valid;
      weight_write <= ww_valid;
    end
  end

  always_ff @(posedge clk) begin
    feature_window <= fw_window;
    feature_pixel <= fw_pixel;
    feature_data <= fw_data;
    weight_macro <= ww_macro;
    weight_address <= ww_addr;
    weight_data <= ww_data;
  end

  // STAGE VALIDS
  logic e5_valid;
  logic e6_valid;
  logic e7_valid;
  logic e8_valid;
  logic e9_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
      e7_valid <= 1'b0;
      e8_valid <= 1'b0;
      e9_valid <= 1'b0;
    end else begin
      e5_valid <= e4_valid;
      e6_valid <= e5_valid;
      e7_valid <= e6_valid;
      e8_valid <= e7_valid;
      e9_valid <= e8_valid;
    end
  end

  // STAGE CLOCK GATES
  // Each stage's data registers load only behind a valid sample in the stage before.
  logic clk_e5;
  logic clk_e6;
  logic clk_e7;
  logic clk_e8;
  logic clk_e9;

  dcn_clock_gate u_gate_e5 (
    .clk         (clk),
    .enable      (e4_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_e5)
  );

  dcn_clock_gate u_gate_e6 (
    .clk         (clk),
    .enable      (e5_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_e6)
  );

  dcn_clock_gate u_gate_e7 (
    .clk         (clk),
    .enable      (e6_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_e7)
  );

  dcn_clock_gate u_gate_e8 (
    .clk         (clk),
    .enable      (e7_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_e8)
  );

  dcn_clock_gate u_gate_e9 (
    .clk         (clk),
    .enable      (e8_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_e9)
  );

  // COMMAND PIPELINE
  logic e5_pass;
  logic e6_pass;
  logic e7_pass;
  logic e8_pass;
  logic e5_first;
  logic e6_first;
  logic e7_first;
  logic e8_first;
  logic e9_first;
  logic e5_last;
  logic e6_last;
  logic e7_last;
  logic e8_last;
  logic e9_last;

  always_ff @(posedge clk_e5) begin
    e5_pass <= e4_pass;
    e5_first <= e4_first;
    e5_last <= e4_last;
  end

  always_ff @(posedge clk_e6) begin
    e6_pass <= e5_pass;
    e6_first <= e5_first;
    e6_last <= e5_last;
  end

  always_ff @(posedge clk_e7) begin
    e7_pass <= e6_pass;
    e7_first <= e6_first;
    e7_last <= e6_last;
  end

  always_ff @(posedge clk_e8) begin
    e8_pass <= e7_pass;
    e8_first <= e7_first;
    e8_last <= e7_last;
  end

  always_ff @(posedge clk_e9) begin
    e9_first <= e8_first;
    e9_last <= e8_last;
  end

  // FEATURE STORE AND CORNER CROSSBAR
  logic [4*64-1:0] e6_corners;

  dcn_feature_store u_features (
    .clk            (clk),
    .rst_n          (reset_n),
    .clk_e5         (clk_e5),
    .clk_e6         (clk_e6),
    .write          (feature_write),
    .write_window   (feature_window),
    .write_pixel    (feature_pixel),
    .write_data     (feature_data),
    .read           (e4_valid),
    .read_window    (e4_window),
    .read_bank_addr (e4_bank_addr),
    .corner_bank    (e4_corner_bank),
    .corners        (e6_corners)
  );

  // INTERPOLATOR
  logic [63:0] e9_sample;

  dcn_interpolator u_interpolator (
    .clk_e5  (clk_e5),
    .clk_e6  (clk_e6),
    .clk_e7  (clk_e7),
    .clk_e8  (clk_e8),
    .clk_e9  (clk_e9),
    .pass    (e8_pass),
    .weight  (e4_weight),
    .mask    (e4_mask),
    .corners (e6_corners),
    .sample  (e9_sample)
  );

  // WEIGHT STORE
  logic [64*LANES-1:0] e9_weights;

  dcn_weight_store u_weights (
    .clk            (clk),
    .rst_n          (reset_n),
    .clk_e5         (clk_e5),
    .clk_e6         (clk_e6),
    .clk_e7         (clk_e7),
    .clk_e8         (clk_e8),
    .clk_e9         (clk_e9),
    .write          (weight_write),
    .write_macro    (weight_macro),
    .write_address  (weight_address),
    .write_data     (weight_data),
    .pass           (e7_pass),
    .tap            (e4_tap),
    .group          (e4_group),
    .read           (e7_valid),
    .weights        (e9_weights)
  );

  // MAC ARRAY
  dcn_mac_array u_mac (
    .clk      (clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .valid    (e9_valid),
    .first    (e9_first),
    .last     (e9_last),
    .sample   (e9_sample),
    .weights  (e9_weights),
    .ps_valid (ps_valid),
    .ps_data  (ps_data)
  );

  // ASSERTIONS
  // A reset lasts far longer than these windows, so a reset that is high at both
  // ends of a window was high throughout it.
  a_sample_latency : assert property (@(posedge clk) disable iff (!reset_n)
    $past(reset_n, 5) |-> e9_valid == $past(e4_valid, 5))
    else $error("E4 to E9 sample latency is not five cycles");

  // A group's last tap at E4 gives exactly LANES beats, lane 0 first.
  logic e4_group_end;

  assign e4_group_end = e4_valid && e4_last;

  for (genvar k = 0; k < LANES; k++) begin : g_psum_beat
    a_psum_beat : assert property (@(posedge clk) disable iff (!reset_n)
      $past(reset_n, PSUM_LATENCY + k) && $past(e4_group_end, PSUM_LATENCY + k) |-> ps_valid)
      else $error("partial-sum beat missing after a last tap");
  end

  a_psum_end : assert property (@(posedge clk) disable iff (!reset_n)
    $past(reset_n, PSUM_LATENCY + LANES) && $past(e4_group_end, PSUM_LATENCY + LANES) |-> !ps_valid)
    else $error("partial-sum burst longer than LANES beats");

  a_psum_source : assert property (@(posedge clk) disable iff (!reset_n)
    $rose(ps_valid) |-> $past(e4_group_end, PSUM_LATENCY))
    else $error("partial-sum burst without a last tap at E4");

endmodule
