// Status crossing from clk to pclk: one snapshot per request, loaded in one core cycle.
module dcn_status_sync #(
  parameter int WIDTH = 23
) (
  input  logic             pclk,
  input  logic             request,                      // pclk flop, held until acknowledge rises
  output logic             acknowledge,                  // pclk
  output logic [WIDTH-1:0] snapshot,                     // core flops, steady while acknowledge is high
  input  logic             clk,
  input  logic             core_open,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] status
);

  // REQUEST SYNCHRONIZER
  logic request_sync;

  dcn_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // EDGE DETECT
  logic request_seen;
  logic load;

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign load = request_sync & ~request_seen & core_open;

  // SNAPSHOT
  logic snapshot_clk;

  dcn_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= status;
  end

  // ACKNOWLEDGE
  logic core_acknowledge;

  always_ff @(posedge clk) begin
    if (!core_open) begin
      core_acknowledge <= 1'b0;
    end else if (load) begin
      core_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      core_acknowledge <= 1'b0;
    end
  end

  dcn_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (core_acknowledge),
    .q   (acknowledge)
  );

endmodule
