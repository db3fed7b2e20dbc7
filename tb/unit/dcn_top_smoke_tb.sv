// Smoke test of the top level: APB access, one parameter load and one tile, checking handshakes and counts only.
`timescale 1ns/1ps
module dcn_top_smoke_tb;
  import dcn_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_WIDTH = 12'h008;
  localparam logic [11:0] ADDR_HEIGHT = 12'h00C;
  localparam logic [11:0] ADDR_TILES = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam int PARAM_WORDS = 835;
  localparam int TABLE_WORDS = 16;

  // CLOCKS AND RESETS
  real clk_half_ns = 0.4545;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(clk_half_ns) clk = ~clk;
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

  // CHECKS
  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0t", message, $time);
    errors++;
  endtask

  // APB
  // Inputs change at falling edges and outputs are read there, so the
  // bench never races the design's rising-edge flops.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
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
    end while (!apb_pready && waits < 100);
    if (!apb_pready) begin
      fail($sformatf("APB access to %03h never completed", address));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error != expect_error) begin
      fail($sformatf("write %03h <= %08h: PSLVERR %0b, expected %0b", address, wdata, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, '0, rdata, error);
    if (error) begin
      fail($sformatf("read %03h: PSLVERR", address));
    end
  endtask

  // PARAMETER LOAD
  int weight_words_taken = 0;
  int weight_closed_cycles = 0;

  task automatic load_parameters();
    for (int w = 0; w < PARAM_WORDS; w++) begin
      @(negedge clk);
      wgt_valid = 1'b1;
      wgt_data = {8{32'(w)}};
      wgt_last = w == PARAM_WORDS - 1;
      while (!wgt_ready) begin
        weight_closed_cycles++;
        @(negedge clk);
      end
      weight_words_taken++;
    end
    @(negedge clk);
    wgt_valid = 1'b0;
    wgt_last = 1'b0;
  endtask

  // FEATURE WINDOW
  int feature_words_taken = 0;

  task automatic send_window();
    for (int w = 0; w < WINDOW_PIXELS; w++) begin
      @(negedge clk);
      feat_valid = 1'b1;
      feat_data = {32{8'(w)}};
      feat_last = w == WINDOW_PIXELS - 1;
      while (!feat_ready) begin
        @(negedge clk);
      end
      feature_words_taken++;
    end
    @(negedge clk);
    feat_valid = 1'b0;
    feat_last = 1'b0;
  endtask

  // RESULT SINK
  int result_words = 0;
  int result_lasts = 0;

  always @(negedge clk) begin
    res_ready = ($urandom % 4) != 0;
    if (res_valid && res_ready) begin
      if (res_last) begin
        result_lasts++;
        if (result_words % 128 != 127) begin
          fail($sformatf("res_last on word %0d", result_words));
        end
      end
      result_words++;
    end
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int polls;

    #50;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    apb_read(ADDR_ID, value);
    if (value[31:16] != 16'h0DC0 || value[3:0] != 4'(LANES)) fail($sformatf("ID %08h", value));
    apb_read(ADDR_STATUS, value);
    if (value != 32'h0) fail($sformatf("status after reset %08h", value));

    apb_write(ADDR_WIDTH, 32'd12, 1'b1);
    apb_write(ADDR_TILES, 32'd0, 1'b1);
    apb_write(ADDR_WIDTH, 32'd16, 1'b0);
    apb_write(ADDR_HEIGHT, 32'd8, 1'b0);
    apb_write(ADDR_TILES, 32'd1, 1'b0);
    apb_write(12'h018, 32'd1, 1'b1);
    apb_read(ADDR_WIDTH, value);
    if (value != 32'd16) fail($sformatf("width reads %0d", value));

    apb_write(ADDR_COMMAND, 32'h1, 1'b1);

    load_parameters();
    if (weight_closed_cycles < (TABLE_WORDS - 1) * 8) fail($sformatf("wgt_ready low for only %0d cycles", weight_closed_cycles));
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end while (!value[3] && polls < 20);
    if (value != 32'h8) fail($sformatf("status after the parameter load %08h", value));

    apb_write(ADDR_COMMAND, 32'h1, 1'b0);
    apb_write(ADDR_COMMAND, 32'h1, 1'b1);
    apb_write(ADDR_COMMAND, 32'h2, 1'b0);
    apb_write(ADDR_HEIGHT, 32'd16, 1'b1);

    send_window();
    feat_valid = 1'b1;
    repeat (50) begin
      @(negedge clk);
      if (feat_ready) fail("feat_ready high beyond the job's tile count");
    end
    feat_valid = 1'b0;

    polls = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end while (value[0] && polls < 3000);
    if (value != 32'h108) fail($sformatf("status after the job %08h", value));
    if (result_words != 128 || result_lasts != 1) fail($sformatf("%0d result words, %0d lasts", result_words, result_lasts));
    if (weight_words_taken != PARAM_WORDS || feature_words_taken != WINDOW_PIXELS) fail("word counts");

    // CORE RESET IN A JOB
    apb_write(ADDR_TILES, 32'd2, 1'b0);
    apb_write(ADDR_COMMAND, 32'h1, 1'b0);
    send_window();
    repeat (2000) @(negedge clk);
    rst_n = 1'b0;
    #45;
    apb_read(ADDR_STATUS, value);
    if (value != 32'h2) fail($sformatf("status in a core reset %08h", value));
    apb_write(ADDR_COMMAND, 32'h1, 1'b1);
    rst_n = 1'b1;
    repeat (8) @(negedge pclk);
    apb_read(ADDR_STATUS, value);
    if (value != 32'h0) fail($sformatf("status after a core reset %08h", value));
    apb_write(ADDR_COMMAND, 32'h1, 1'b1);
    apb_read(ADDR_TILES, value);
    if (value != 32'd2) fail($sformatf("tile count after a core reset %0d", value));
    if (result_words != 128) fail($sformatf("%0d result words after the core reset", result_words));

    // APB RESET ALONE
    presetn = 1'b0;
    #45;
    presetn = 1'b1;
    apb_read(ADDR_TILES, value);
    if (value != 32'd1) fail($sformatf("tile count after an APB reset %0d", value));

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
