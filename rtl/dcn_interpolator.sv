// Bilinear interpolation of eight channels from four corners, then the mask scale of pass 2.
module dcn_interpolator
  import dcn_pkg::*;
(
  input  logic                   clk_e5,             // gated by the E4 valid
  input  logic                   clk_e6,             // gated by the E5 valid
  input  logic                   clk_e7,             // gated by the E6 valid
  input  logic                   clk_e8,             // gated by the E7 valid
  input  logic                   clk_e9,             // gated by the E8 valid
  input  logic                   pass,               // E8
  input  logic [4*WEIGHT_W-1:0]  weight,             // E4
  input  logic [7:0]             mask,               // E4
  input  logic [4*64-1:0]        corners,            // E6
  output logic [8*TILE_CHANNELS-1:0] sample          // E9, masked sample of channel c in bits 8c+7:8c
);

  // SIDEBAND PIPELINE
  logic [4*WEIGHT_W-1:0] weight_e5;
  logic [4*WEIGHT_W-1:0] weight_e6;
  logic [7:0]            mask_e5;
  logic [7:0]            mask_e6;
  logic [7:0]            mask_e7;
  logic [7:0]            mask_e8;

  always_ff @(posedge clk_e5) begin
    weight_e5 <= weight;
    mask_e5 <= mask;
  end

  always_ff @(posedge clk_e6) begin
    weight_e6 <= weight_e5;
    mask_e6 <= mask_e5;
  end

  always_ff @(posedge clk_e7) begin
    mask_e7 <= mask_e6;
  end

  always_ff @(posedge clk_e8) begin
    mask_e8 <= mask_e7;
  end

  // CORNER PRODUCTS (E7)
  // The sample keeps bits 15:8 of the rounded sum, so products are kept modulo 2^16.
  logic signed [15:0] corner_weight [4];
  logic signed [15:0] corner_feature [TILE_CHANNELS][4];
  logic signed [15:0] product_e7 [TILE_CHANNELS][4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      corner_weight[c] = 16'(weight_e6[WEIGHT_W*c +: WEIGHT_W]);
      for (int ch = 0; ch < TILE_CHANNELS; ch++) begin
        corner_feature[ch][c] = 16'(signed'(corners[64*c + 8*ch +: 8]));
      end
    end
  end

  always_ff @(posedge clk_e7) begin
    for (int ch = 0; ch < TILE_CHANNELS; ch++) begin
      for (int c = 0; c < 4; c++) begin
        product_e7[ch][c] <= corner_weight[c] * corner_feature[ch][c];
      end
    end
  end

  // INTERPOLATED SAMPLE (E8)
  logic signed [15:0] corner_sum [TILE_CHANNELS];
  logic signed [7:0]  sample_e8 [TILE_CHANNELS];

  always_comb begin
    for (int ch = 0; ch < TILE_CHANNELS; ch++) begin
      corner_sum[ch] = product_e7[ch][0] + product_e7[ch][1] + product_e7[ch][2] + product_e7[ch][3] + 16'sd128;
    end
  end

  always_ff @(posedge clk_e8) begin
    for (int ch = 0; ch < TILE_CHANNELS; ch++) begin
      sample_e8[ch] <= corner_sum[ch][15:8];
    end
  end

  // MASKED SAMPLE (E9)
  logic signed [15:0] mask_value;
  logic signed [15:0] masked_sum [TILE_CHANNELS];

  assign mask_value = 16'(mask_e8);

  always_comb begin
    for (int ch = 0; ch < TILE_CHANNELS; ch++) begin
      masked_sum[ch] = 16'(sample_e8[ch]) * mask_value + 16'sd128;
    end
  end

  always_ff @(posedge clk_e9) begin
    for (int ch = 0; ch < TILE_CHANNELS; ch++) begin
      if (pass) begin
        sample[8*ch +: 8] <= masked_sum[ch][15:8];
      end else begin
        sample[8*ch +: 8] <= sample_e8[ch];
      end
    end
  end

endmodule
