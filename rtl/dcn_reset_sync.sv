// Reset synchronizer whose assertion and release both pass a two-flop synchronizer.
module dcn_reset_sync #(
  parameter int STAGES = 4
) (
  input  logic              clk,
  input  logic              reset_n,                     // asynchronous, from the pin
  output logic              request_n,                   // synchronized copy, earliest
  output logic [STAGES-1:0] stage_n                      // cleared together, released one a cycle
);

  // SYNCHRONIZER
  dcn_sync u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (request_n)
  );

  // RELEASE CHAIN
  // Every stage clears one cycle after the synchronized reset falls, however
  // short the pulse was, so a later stage never stays released while an
  // earlier one is in reset. The chain is written as gates rather than an
  // if, so an unknown input stays unknown in simulation.
  always_ff @(posedge clk) begin
    stage_n[0] <= request_n;
    for (int i = 1; i < STAGES; i++) begin
      stage_n[i] <= stage_n[i-1] & request_n;
    end
  end

endmodule
