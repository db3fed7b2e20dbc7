// Feature stream ingress: port register, window slot allocation and feature writes to the four tiles.
module dcn_feature_ingress
  import dcn_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      port_open,           // registered; low a cycle before reset acts
  input  logic                      scan_en,
  input  logic                      feat_valid,
  output logic                      feat_ready,
  input  logic [255:0]              feat_data,
  input  logic                      feat_last,
  input  logic                      job_start,
  input  logic [18:0]               tile_count,          // from pclk, steady at job_start
  input  logic                      window_release,      // the oldest window's tile has left the offset partition
  output logic [1:0]                window_loaded,
  output logic                      framing_error,
  output logic                      fw_valid,
  output logic                      fw_window,
  output logic [WINDOW_PIXEL_W-1:0] fw_pixel,
  output logic [255:0]              fw_data
);

  // PORT REGISTER
  // The word register drives the tiles' write data directly: nothing behind
  // it stalls, so the port needs no second (skid) register.
  logic take;
  logic data_clk;

  assign take = feat_valid & feat_ready;

  dcn_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fw_data <= feat_data;
  end

  // WINDOW STATE
  logic [WINDOW_PIXEL_W-1:0] word;
  logic                      fill_slot;
  logic                      release_slot;
  logic [18:0]               windows_left;
  logic                      window_end;
  logic [18:0]               windows_left_next;
  logic                      fill_slot_next;
  logic [1:0]                window_loaded_next;
  logic                      ready_next;

  assign window_end = take & (word == WINDOW_PIXEL_W'(WINDOW_PIXELS - 1));

  always_comb begin
    windows_left_next = windows_left - 19'(window_end);
    fill_slot_next = fill_slot ^ window_end;
    window_loaded_next = window_loaded;
    if (window_end) begin
      window_loaded_next[fill_slot] = 1'b1;
    end
    if (window_release) begin
      window_loaded_next[release_slot] = 1'b0;
    end
  end

  // READY
  // Ready is computed a cycle ahead from the state after this edge's word,
  // so it falls right after the last word of a window when no slot is
  // free, and after the job's last window.
  logic windows_remain;

  assign windows_remain = window_end ? windows_left != 19'd1 : windows_left != '0;
  assign ready_next = port_open & windows_remain & ~window_loaded_next[fill_slot_next];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feat_ready <= 1'b0;
    end else begin
      feat_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word <= '0;
      fill_slot <= 1'b0;
      release_slot <= 1'b0;
      windows_left <= '0;
      window_loaded <= '0;
      framing_error <= 1'b0;
    end else begin
      if (job_start) begin
        word <= '0;
        fill_slot <= 1'b0;
        release_slot <= 1'b0;
        windows_left <= tile_count;
      end else begin
        if (take) begin
          word <= word + WINDOW_PIXEL_W'(1);
        end
        fill_slot <= fill_slot_next;
        release_slot <= release_slot ^ window_release;
        windows_left <= windows_left_next;
      end
      window_loaded <= window_loaded_next;
      if (take && feat_last != (word == WINDOW_PIXEL_W'(WINDOW_PIXELS - 1))) begin
        framing_error <= 1'b1;
      end
    end
  end

  // FEATURE WRITE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fw_valid <= 1'b0;
    end else begin
      fw_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    fw_window <= fill_slot;
    fw_pixel <= word;
  end

endmodule
