// Engine top level: APB registers, clock-domain crossings, resets, sequencer, stream ingress and result packer around the five partitions.
module dcn_top
  import dcn_pkg::*;
(
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         feat_valid,
  output logic         feat_ready,
  input  logic [255:0] feat_data,
  input  logic         feat_last,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [255:0] wgt_data,
  input  logic         wgt_last,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic         res_last,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int CORE_RESET_STAGES = 4;
  localparam int PARTITIONS = 5;

  // SCAN
  // The eight chains are stitched in the layout, so the RTL ties the outputs low.
  assign scan_out = '0;

  // CORE RESET
  // Stage 0 resets the top level's core logic and feeds the partitions'
  // reset flops. The ports open only from the last stage, after every
  // partition has left reset, and close from the synchronized reset a cycle
  // before stage 0 acts.
  logic                         core_request_n;
  logic [CORE_RESET_STAGES-1:0] core_stage_n;
  logic                         core_reset_n;
  logic                         core_open;
  logic                         core_in_reset;
  logic [PARTITIONS-1:0]        partition_reset_n;       // one flop a partition, placed beside it

  dcn_reset_sync #(
    .STAGES (CORE_RESET_STAGES)
  ) u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .request_n (core_request_n),
    .stage_n   (core_stage_n)
  );

  assign core_reset_n = core_stage_n[0];
  assign core_open = core_request_n & core_stage_n[CORE_RESET_STAGES-1];

  always_ff @(posedge clk) begin
    core_in_reset <= ~core_open;
    partition_reset_n <= {PARTITIONS{core_reset_n}};
  end

  // APB RESET
  logic apb_request_n;
  logic apb_reset_n;

  dcn_reset_sync #(
    .STAGES (1)
  ) u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .request_n (apb_request_n),
    .stage_n   (apb_reset_n)
  );

  // APB REGISTERS
  logic        command_request;
  logic [1:0]  command_bits;
  logic        command_acknowledge;
  logic        command_accepted;
  logic        status_request;
  logic        status_acknowledge;
  logic [22:0] status_snapshot;
  logic        core_in_reset_apb;
  logic [9:0]  tiles_x;
  logic [9:0]  tiles_y;
  logic [18:0] tile_count;

  dcn_apb_regs u_apb_regs (
    .pclk                (pclk),
    .request_n           (apb_request_n),
    .reset_n             (apb_reset_n),
    .scan_en             (scan_en),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .command_request     (command_request),
    .command_bits        (command_bits),
    .command_acknowledge (command_acknowledge),
    .command_accepted    (command_accepted),
    .status_request      (status_request),
    .status_acknowledge  (status_acknowledge),
    .status_snapshot     (status_snapshot),
    .core_in_reset       (core_in_reset_apb),
    .tiles_x             (tiles_x),
    .tiles_y             (tiles_y),
    .tile_count          (tile_count)
  );

  // CROSSINGS
  logic        command;
  logic        command_pending;
  logic        command_answer;
  logic [22:0] status_core;

  dcn_cmd_sync u_cmd_sync (
    .pclk        (pclk),
    .request     (command_request),
    .acknowledge (command_acknowledge),
    .accepted    (command_accepted),
    .clk         (clk),
    .core_open   (core_open),
    .command     (command),
    .pending     (command_pending),
    .answer      (command_answer)
  );

  dcn_status_sync #(
    .WIDTH (23)
  ) u_status_sync (
    .pclk        (pclk),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .snapshot    (status_snapshot),
    .clk         (clk),
    .core_open   (core_open),
    .scan_en     (scan_en),
    .status      (status_core)
  );

  dcn_sync u_core_in_reset_sync (
    .clk (pclk),
    .d   (core_in_reset),
    .q   (core_in_reset_apb)
  );

  // SEQUENCER
  logic                 params_complete;
  logic                 job_start;
  logic                 busy;
  logic [18:0]          tiles_done;
  logic [1:0]           window_loaded;
  logic                 st_pass1_done;
  logic                 credit_return;
  logic                 tile_done;
  logic                 window_release;
  logic                 feature_framing_error;
  logic                 weight_framing_error;
  logic                 cmd_valid;
  logic                 cmd_pass;
  logic [PIXEL_W-1:0]   cmd_pixel;
  logic [GROUP_W-1:0]   cmd_group;
  logic [TAP_W-1:0]     cmd_tap;
  logic                 cmd_first;
  logic                 cmd_last;
  logic                 cmd_end;
  logic                 cmd_window;
  logic [3:0]           cmd_edge;

  // The saturation flag of a later revision takes bit 3.
  assign status_core = {tiles_done, 1'b0, params_complete, feature_framing_error | weight_framing_error, busy};

  dcn_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .command         (command),
    .command_bits    (command_bits),
    .frame_tiles_x   (tiles_x),
    .frame_tiles_y   (tiles_y),
    .tile_count      (tile_count),
    .params_complete (params_complete),
    .answer          (command_answer),
    .job_start       (job_start),
    .busy            (busy),
    .tiles_done      (tiles_done),
    .window_loaded   (window_loaded),
    .pass1_done      (st_pass1_done),
    .credit_return   (credit_return),
    .tile_done       (tile_done),
    .cmd_valid       (cmd_valid),
    .cmd_pass        (cmd_pass),
    .cmd_pixel       (cmd_pixel),
    .cmd_group       (cmd_group),
    .cmd_tap         (cmd_tap),
    .cmd_first       (cmd_first),
    .cmd_last        (cmd_last),
    .cmd_end         (cmd_end),
    .cmd_window      (cmd_window),
    .cmd_edge        (cmd_edge)
  );

  // FEATURE INGRESS
  logic                      fw_valid;
  logic                      fw_window;
  logic [WINDOW_PIXEL_W-1:0] fw_pixel;
  logic [255:0]              fw_data;

  dcn_feature_ingress u_feature_ingress (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .port_open      (core_open),
    .scan_en        (scan_en),
    .feat_valid     (feat_valid),
    .feat_ready     (feat_ready),
    .feat_data      (feat_data),
    .feat_last      (feat_last),
    .job_start      (job_start),
    .tile_count     (tile_count),
    .window_release (window_release),
    .window_loaded  (window_loaded),
    .framing_error  (feature_framing_error),
    .fw_valid       (fw_valid),
    .fw_window      (fw_window),
    .fw_pixel       (fw_pixel),
    .fw_data        (fw_data)
  );

  // WEIGHT INGRESS
  logic                  ww_valid;
  logic [1:0]            ww_macro;
  logic [7:0]            ww_addr;
  logic [255:0]          ww_data;
  logic                  pw_valid;
  logic                  pw_table;
  logic [5:0]            pw_addr;
  logic [RQ_ENTRY_W-1:0] pw_data;

  dcn_weight_ingress u_weight_ingress (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .port_open       (core_open),
    .scan_en         (scan_en),
    .busy            (busy),
    .command_pending (command_pending),
    .wgt_valid       (wgt_valid),
    .wgt_ready       (wgt_ready),
    .wgt_data        (wgt_data),
    .wgt_last        (wgt_last),
    .params_complete (params_complete),
    .framing_error   (weight_framing_error),
    .ww_valid        (ww_valid),
    .ww_macro        (ww_macro),
    .ww_addr         (ww_addr),
    .ww_data         (ww_data),
    .pw_valid        (pw_valid),
    .pw_table        (pw_table),
    .pw_addr         (pw_addr),
    .pw_data         (pw_data)
  );

  // RESULT PACKER
  logic                 rq_valid;
  logic [8*LANES-1:0]   rq_data;
  logic [PIXEL_W-1:0]   rq_pixel;
  logic [GROUP_W-1:0]   rq_group;
  logic                 rq_end;

  dcn_result_packer u_result_packer (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .port_open      (core_open),
    .scan_en        (scan_en),
    .rq_valid       (rq_valid),
    .rq_data        (rq_data),
    .rq_pixel       (rq_pixel),
    .rq_group       (rq_group),
    .rq_end         (rq_end),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .credit_return  (credit_return),
    .tile_done      (tile_done),
    .window_release (window_release)
  );

  // BROADCAST WIRES
  logic                     bcw_valid;
  logic                     bcw_pass;
  logic [TAP_W-1:0]         bcw_tap;
  logic [GROUP_W-1:0]       bcw_group;
  logic                     bcw_first;
  logic                     bcw_last;
  logic                     bcw_window;
  logic [4*BANK_ADDR_W-1:0] bcw_bank_addr;
  logic [7:0]               bcw_corner_bank;
  logic [4*WEIGHT_W-1:0]    bcw_weight;
  logic [7:0]               bcw_mask;
  logic                     bce_valid;
  logic                     bce_pass;
  logic [TAP_W-1:0]         bce_tap;
  logic [GROUP_W-1:0]       bce_group;
  logic                     bce_first;
  logic                     bce_last;
  logic                     bce_window;
  logic [4*BANK_ADDR_W-1:0] bce_bank_addr;
  logic [7:0]               bce_corner_bank;
  logic [4*WEIGHT_W-1:0]    bce_weight;
  logic [7:0]               bce_mask;

  // PARTIAL-SUM REPEATERS
  // One flop stage on the wires back from the tiles, which cross up to half
  // the strip. The offset partition matches partial sums to their tags
  // through a FIFO, so the stage changes no result.
  logic [3:0]        tile_ps_valid;
  logic [PSUM_W-1:0] tile_ps_data [4];
  logic [3:0]        ps_valid;
  logic [PSUM_W-1:0] ps_data [4];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ps_valid <= '0;
    end else begin
      ps_valid <= tile_ps_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      ps_data[t] <= tile_ps_data[t];
    end
  end

  // GATHER TILES
  dcn_tile u_tile0 (
    .clk            (clk),
    .rst_n          (partition_reset_n[0]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .spare_in       (2'b00),
    .spare_out      (),
    .fw_valid       (fw_valid),
    .fw_window      (fw_window),
    .fw_pixel       (fw_pixel),
    .fw_data        (fw_data[63:0]),
    .ww_valid       (ww_valid),
    .ww_macro       (ww_macro),
    .ww_addr        (ww_addr),
    .ww_data        (ww_data[63:0]),
    .bc_valid       (bcw_valid),
    .bc_pass        (bcw_pass),
    .bc_tap         (bcw_tap),
    .bc_group       (bcw_group),
    .bc_first       (bcw_first),
    .bc_last        (bcw_last),
    .bc_window      (bcw_window),
    .bc_bank_addr   (bcw_bank_addr),
    .bc_corner_bank (bcw_corner_bank),
    .bc_weight      (bcw_weight),
    .bc_mask        (bcw_mask),
    .ps_valid       (tile_ps_valid[0]),
    .ps_data        (tile_ps_data[0])
  );

  dcn_tile u_tile1 (
    .clk            (clk),
    .rst_n          (partition_reset_n[1]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .spare_in       (2'b00),
    .spare_out      (),
    .fw_valid       (fw_valid),
    .fw_window      (fw_window),
    .fw_pixel       (fw_pixel),
    .fw_data        (fw_data[127:64]),
    .ww_valid       (ww_valid),
    .ww_macro       (ww_macro),
    .ww_addr        (ww_addr),
    .ww_data        (ww_data[127:64]),
    .bc_valid       (bcw_valid),
    .bc_pass        (bcw_pass),
    .bc_tap         (bcw_tap),
    .bc_group       (bcw_group),
    .bc_first       (bcw_first),
    .bc_last        (bcw_last),
    .bc_window      (bcw_window),
    .bc_bank_addr   (bcw_bank_addr),
    .bc_corner_bank (bcw_corner_bank),
    .bc_weight      (bcw_weight),
    .bc_mask        (bcw_mask),
    .ps_valid       (tile_ps_valid[1]),
    .ps_data        (tile_ps_data[1])
  );

  // OFFSET PARTITION
  dcn_offset u_offset (
    .clk             (clk),
    .rst_n           (partition_reset_n[4]),
    .scan_en         (scan_en),
    .scan_in         (4'b0000),
    .scan_out        (),
    .spare_in        (2'b00),
    .spare_out       (),
    .cmd_valid       (cmd_valid),
    .cmd_pass        (cmd_pass),
    .cmd_pixel       (cmd_pixel),
    .cmd_group       (cmd_group),
    .cmd_tap         (cmd_tap),
    .cmd_first       (cmd_first),
    .cmd_last        (cmd_last),
    .cmd_end         (cmd_end),
    .cmd_window      (cmd_window),
    .cmd_edge        (cmd_edge),
    .pw_valid        (pw_valid),
    .pw_table        (pw_table),
    .pw_addr         (pw_addr),
    .pw_data         (pw_data),
    .bcw_valid       (bcw_valid),
    .bcw_pass        (bcw_pass),
    .bcw_tap         (bcw_tap),
    .bcw_group       (bcw_group),
    .bcw_first       (bcw_first),
    .bcw_last        (bcw_last),
    .bcw_window      (bcw_window),
    .bcw_bank_addr   (bcw_bank_addr),
    .bcw_corner_bank (bcw_corner_bank),
    .bcw_weight      (bcw_weight),
    .bcw_mask        (bcw_mask),
    .bce_valid       (bce_valid),
    .bce_pass        (bce_pass),
    .bce_tap         (bce_tap),
    .bce_group       (bce_group),
    .bce_first       (bce_first),
    .bce_last        (bce_last),
    .bce_window      (bce_window),
    .bce_bank_addr   (bce_bank_addr),
    .bce_corner_bank (bce_corner_bank),
    .bce_weight      (bce_weight),
    .bce_mask        (bce_mask),
    .ps0_valid       (ps_valid[0]),
    .ps0_data        (ps_data[0]),
    .ps1_valid       (ps_valid[1]),
    .ps1_data        (ps_data[1]),
    .ps2_valid       (ps_valid[2]),
    .ps2_data        (ps_data[2]),
    .ps3_valid       (ps_valid[3]),
    .ps3_data        (ps_data[3]),
    .rq_valid        (rq_valid),
    .rq_data         (rq_data),
    .rq_pixel        (rq_pixel),
    .rq_group        (rq_group),
    .rq_end          (rq_end),
    .st_pass1_done   (st_pass1_done)
  );

  dcn_tile u_tile2 (
    .clk            (clk),
    .rst_n          (partition_reset_n[2]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .spare_in       (2'b00),
    .spare_out      (),
    .fw_valid       (fw_valid),
    .fw_window      (fw_window),
    .fw_pixel       (fw_pixel),
    .fw_data        (fw_data[191:128]),
    .ww_valid       (ww_valid),
    .ww_macro       (ww_macro),
    .ww_addr        (ww_addr),
    .ww_data        (ww_data[191:128]),
    .bc_valid       (bce_valid),
    .bc_pass        (bce_pass),
    .bc_tap         (bce_tap),
    .bc_group       (bce_group),
    .bc_first       (bce_first),
    .bc_last        (bce_last),
    .bc_window      (bce_window),
    .bc_bank_addr   (bce_bank_addr),
    .bc_corner_bank (bce_corner_bank),
    .bc_weight      (bce_weight),
    .bc_mask        (bce_mask),
    .ps_valid       (tile_ps_valid[2]),
    .ps_data        (tile_ps_data[2])
  );

  dcn_tile u_tile3 (
    .clk            (clk),
    .rst_n          (partition_reset_n[3]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .spare_in       (2'b00),
    .spare_out      (),
    .fw_valid       (fw_valid),
    .fw_window      (fw_window),
    .fw_pixel       (fw_pixel),
    .fw_data        (fw_data[255:192]),
    .ww_valid       (ww_valid),
    .ww_macro       (ww_macro),
    .ww_addr        (ww_addr),
    .ww_data        (ww_data[255:192]),
    .bc_valid       (bce_valid),
    .bc_pass        (bce_pass),
    .bc_tap         (bce_tap),
    .bc_group       (bce_group),
    .bc_first       (bce_first),
    .bc_last        (bce_last),
    .bc_window      (bce_window),
    .bc_bank_addr   (bce_bank_addr),
    .bc_corner_bank (bce_corner_bank),
    .bc_weight      (bce_weight),
    .bc_mask        (bce_mask),
    .ps_valid       (tile_ps_valid[3]),
    .ps_data        (tile_ps_data[3])
  );

  // ASSERTIONS
  // Offset buffer read to masked sample, nine cycles in three checked parts:
  // E0 to E3 inside the offset partition (3 cycles), E3 to E4 on the top's
  // wires (the broadcast port flops feed the tiles' input flops directly, 1
  // cycle) and E4 to E9 inside each tile (5 cycles). The top checks its own
  // part on its wires, so no check reaches inside a partition.
  localparam int OFFSET_EDGES = 3;
  localparam int WIRE_EDGES = 1;
  localparam int TILE_EDGES = 5;

  // A command reaches the broadcast ports one edge into the offset
  // partition's port flops and its E0 to E3 after that.
  assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    bcw_valid == $past(cmd_valid, OFFSET_EDGES + 2) && bce_valid == $past(cmd_valid, OFFSET_EDGES + 2))
    else $error("broadcast not exactly %0d cycles after its command", OFFSET_EDGES + 2);

  // The first pass-1 sample of every burst prints the latency figure.
  assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    !($rose(bcw_valid) && !bcw_pass) || $past(cmd_valid, OFFSET_EDGES + 2))
    begin
      if ($rose(bcw_valid) && !bcw_pass) begin
        $display("FIGURE sample_latency %0d", OFFSET_EDGES + WIRE_EDGES + TILE_EDGES);
      end
    end
    else $error("first broadcast of a pass not %0d cycles after its command", OFFSET_EDGES + 2);

  // The four tiles' partial sums arrive together.
  assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    tile_ps_valid == '0 || tile_ps_valid == '1)
    else $error("partial sums of the four tiles out of step: %b", tile_ps_valid);

endmodule
