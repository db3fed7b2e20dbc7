// Four-state check that no control output of the top level is unknown after the power-on reset.
`timescale 1ns/1ps
module dcn_top_xcheck_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_WIDTH = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam int CONTROLS = 6;
  localparam int PARAM_WORDS = 40;

  // CLOCKS AND RESETS
  // Both resets are held for their minimum length, four pclk periods.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.4545 clk = ~clk;
  always #5 pclk = ~pclk;

  // DUT
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         feat_valid = 1'b0;
  logic         feat_ready;
  logic [255:0] feat_data = '0;
  logic         feat_last = 1'b0;
  logic         wgt_valid = 1'b0;
  logic         wgt_ready;
  logic [255:0] wgt_data = '0;
  logic         wgt_last = 1'b0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [255:0] res_data;
  logic         res_last;
  logic [7:0]   scan_out;

  dcn_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .feat_valid  (feat_valid),
    .feat_ready  (feat_ready),
    .feat_data   (feat_data),
    .feat_last   (feat_last),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (wgt_ready),
    .wgt_data    (wgt_data),
    .wgt_last    (wgt_last),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  // Sampled at every rising edge of their own clock once both resets have
  // been released.
  string names [CONTROLS] = '{"feat_ready", "wgt_ready", "res_valid", "res_last", "apb_pready", "apb_pslverr"};
  int samples [CONTROLS] = '{default: 0};
  int unknown [CONTROLS] = '{default: 0};
  realtime first_unknown [CONTROLS];
  logic checking = 1'b0;

  task automatic sample(input int index, input logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      sample(0, feat_ready);
      sample(1, wgt_ready);
      sample(2, res_valid);
      sample(3, res_last);
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      sample(4, apb_pready);
      sample(5, apb_pslverr);
    end
  end

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    int waits = 0;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 20);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  // After reset: register reads, a refused start, a few parameter words, and
  // feature words and result back-pressure that no job takes.
  initial begin
    automatic int failures = 0;

    #40;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("resets released at %0d ps", int'($realtime * 1000.0));

    apb_access(1'b0, ADDR_ID, '0);
    apb_access(1'b0, ADDR_STATUS, '0);
    apb_access(1'b1, ADDR_WIDTH, 32'd16);
    apb_access(1'b1, ADDR_COMMAND, 32'd1);

    for (int word = 0; word < PARAM_WORDS; word++) begin
      @(negedge clk);
      wgt_valid = 1'b1;
      wgt_data = {8{32'(word)}};
    end
    @(negedge clk);
    wgt_valid = 1'b0;

    for (int word = 0; word < 16; word++) begin
      @(negedge clk);
      feat_valid = 1'b1;
      res_ready = word[0];
    end
    @(negedge clk);
    feat_valid = 1'b0;

    apb_access(1'b0, ADDR_STATUS, '0);
    apb_access(1'b1, ADDR_COMMAND, 32'd1);
    checking = 1'b0;

    for (int index = 0; index < CONTROLS; index++) begin
      if (samples[index] == 0) begin
        $display("FAIL %s: never sampled", names[index]);
        failures++;
      end else if (unknown[index] != 0) begin
        $display("FAIL %s: unknown in %0d of %0d samples after reset, first at %0.3f ns", names[index],
                 unknown[index], samples[index], first_unknown[index]);
        failures++;
      end else begin
        $display("PASS %s: 0 or 1 in all %0d samples after reset", names[index], samples[index]);
      end
    end
    $display("control outputs checked");
    if (failures != 0) begin
      $error("%0d control outputs unknown after reset", failures);
    end
    $finish;
  end

endmodule
