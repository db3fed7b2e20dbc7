// Multiply-accumulate of eight masked samples into one partial sum per lane, sent one lane a cycle.
module dcn_mac_array
  import dcn_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       valid,          // E9
  input  logic                       first,          // E9
  input  logic                       last,           // E9
  input  logic [8*TILE_CHANNELS-1:0] sample,         // E9
  input  logic [64*LANES-1:0]        weights,        // E9
  output logic                       ps_valid,
  output logic [PSUM_W-1:0]          ps_data
);

  // STAGE VALIDS
  logic e10_valid;
  logic e11_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e10_valid <= 1'b0;
      e11_valid <= 1'b0;
    end else begin
      e10_valid <= valid;
      e11_valid <= e10_valid;
    end
  end

  // STAGE CLOCK GATES
  logic clk_e10;
  logic clk_e11;

  dcn_clock_gate u_gate_e10 (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (clk_e10)
  );

  dcn_clock_gate u_gate_e11 (
    .clk         (clk),
    .enable      (e10_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_e11)
  );

  // PRODUCTS (E10)
  logic signed [15:0] sample_value [TILE_CHANNELS];
  logic signed [15:0] weight_value [LANES][TILE_CHANNELS];
  logic signed [15:0] product_e10 [LANES][TILE_CHANNELS];
  logic               first_e10;
  logic               last_e10;

  always_comb begin
    for (int ch = 0; ch < TILE_CHANNELS; ch++) begin
      sample_value[ch] = 16'(signed'(sample[8*ch +: 8]));
      for (int l = 0; l < LANES; l++) begin
        weight_value[l][ch] = 16'(signed'(weights[64*l + 8*ch +: 8]));
      end
    end
  end

  always_ff @(posedge clk_e10) begin
    first_e10 <= first;
    last_e10 <= last;
    for (int l = 0; l < LANES; l++) begin
      for (int ch = 0; ch < TILE_CHANNELS; ch++) begin
        product_e10[l][ch] <= sample_value[ch] * weight_value[l][ch];
      end
    end
  end

  // ACCUMULATORS (E11)
  // The first tap of a group replaces the sum instead of adding to it.
  logic signed [PSUM_W-1:0] lane_sum [LANES];
  logic signed [PSUM_W-1:0] accumulator [LANES];
  logic                     last_e11;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_sum[l] = first_e10 ? '0 : accumulator[l];
      for (int ch = 0; ch < TILE_CHANNELS; ch++) begin
        lane_sum[l] = lane_sum[l] + PSUM_W'(product_e10[l][ch]);
      end
    end
  end

  always_ff @(posedge clk_e11) begin
    last_e11 <= last_e10;
    for (int l = 0; l < LANES; l++) begin
      accumulator[l] <= lane_sum[l];
    end
  end

  // PARTIAL SUM OUTPUT
  // All lanes load at once after the last tap, then shift out lane 0 first.
  logic                send;
  logic [LANES-1:0]    beat_valid;
  logic [PSUM_W-1:0]   beat_data [LANES];

  assign send = e11_valid && last_e11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else if (send) begin
      beat_valid <= '1;
    end else begin
      beat_valid <= beat_valid >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      for (int l = 0; l < LANES; l++) begin
        beat_data[l] <= accumulator[l];
      end
    end else begin
      for (int l = 0; l + 1 < LANES; l++) begin
        beat_data[l] <= beat_data[l + 1];
      end
    end
  end

  assign ps_valid = beat_valid[0];
  assign ps_data = beat_data[0];

endmodule
