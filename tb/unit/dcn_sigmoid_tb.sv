`timescale 1ps / 1ps

// Exhaustive testbench of the sigmoid unit: every INT8 logit, one a cycle, against the rounded sigmoid.
module dcn_sigmoid_tb;

  localparam int LATENCY = 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #455;
    clk = 1'b1;
    #454;
    clk = 1'b0;
  end

  logic       in_valid = 1'b0;
  logic [7:0] in_logit = '0;
  logic       out_valid;
  logic [7:0] out_mask;
  logic [7:0] out_tag;

  dcn_sigmoid #(
    .TAG_W (8)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_logit  (in_logit),
    .in_tag    (in_logit),
    .out_valid (out_valid),
    .out_mask  (out_mask),
    .out_tag   (out_tag)
  );

  function automatic int sigmoid(input int logit);
    real ideal;
    int  mask;
    ideal = 256.0 / (1.0 + $exp(-real'(logit) / 16.0));
    mask = int'($floor(ideal + 0.5));
    return (mask > 255) ? 255 : mask;
  endfunction

  int errors = 0;
  int results = 0;
  int cycle = 0;
  int issued [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      int issue;
      issue = issued.pop_front();
      if (cycle - issue != LATENCY) begin
        errors++;
        $display("MISMATCH latency %0d", cycle - issue);
      end
      if (out_mask != 8'(sigmoid($signed(out_tag)))) begin
        errors++;
        $display("MISMATCH logit %0d: mask %0d, expected %0d", $signed(out_tag), out_mask, sigmoid($signed(out_tag)));
      end
      results++;
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    for (int logit = -128; logit < 128; logit++) begin
      @(negedge clk);
      in_valid <= 1'b1;
      in_logit <= 8'(logit);
      issued.push_back(cycle);
      if (logit % 37 == 0) begin
        @(negedge clk);
        in_valid <= 1'b0;
      end
    end
    @(negedge clk);
    in_valid <= 1'b0;
    repeat (LATENCY + 4) @(negedge clk);
    if (results != 256) begin
      errors++;
      $display("MISMATCH %0d results of 256", results);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
