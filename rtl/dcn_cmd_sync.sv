// Command crossing from pclk to clk by level request and acknowledge, with the core's answer beside it.
module dcn_cmd_sync (
  input  logic pclk,
  input  logic request,                                  // pclk flop, held until acknowledge rises
  output logic acknowledge,                              // pclk
  output logic accepted,                                 // core flop, steady while acknowledge is high
  input  logic clk,
  input  logic core_open,                                // core out of reset, ports open
  output logic command,                                  // one cycle: decide the command now
  output logic pending,                                  // a rising request is being decided
  input  logic answer                                    // core's decision in the command cycle
);

  // REQUEST SYNCHRONIZER
  logic request_sync;

  dcn_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // EDGE DETECT
  // The edge flop follows the request through a core reset, so a request
  // that rose during the reset is never taken, and a falling request is
  // never a command.
  logic request_seen;
  logic request_rise;
  logic command_cycle;

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign request_rise = request_sync & ~request_seen & core_open;

  always_ff @(posedge clk) begin
    command_cycle <= request_rise;
  end

  assign command = command_cycle & core_open;
  assign pending = request_rise | command_cycle;

  // ACKNOWLEDGE AND ANSWER
  // The answer flop has no reset: it changes only at a decision, so it is
  // steady whenever the acknowledge that qualifies it is high.
  logic core_acknowledge;

  always_ff @(posedge clk) begin
    if (!core_open) begin
      core_acknowledge <= 1'b0;
    end else if (command_cycle) begin
      core_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      core_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      accepted <= answer;
    end
  end

  dcn_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (core_acknowledge),
    .q   (acknowledge)
  );

endmodule
