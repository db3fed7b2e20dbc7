// Parameter stream ingress: weight writes to the tiles, requantization table writes and the parameters-complete flag.
module dcn_weight_ingress
  import dcn_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  port_open,               // registered; low a cycle before reset acts
  input  logic                  scan_en,
  input  logic                  busy,
  input  logic                  command_pending,         // a start may be decided in the next two cycles
  input  logic                  wgt_valid,
  output logic                  wgt_ready,
  input  logic [255:0]          wgt_data,
  input  logic                  wgt_last,
  output logic                  params_complete,
  output logic                  framing_error,
  output logic                  ww_valid,
  output logic [1:0]            ww_macro,
  output logic [7:0]            ww_addr,
  output logic [255:0]          ww_data,
  output logic                  pw_valid,
  output logic                  pw_table,
  output logic [5:0]            pw_addr,
  output logic [RQ_ENTRY_W-1:0] pw_data
);

  localparam int RQ_WORDS = 16;
  localparam int RQ_ENTRIES_PER_WORD = 8;

  // PORT REGISTER
  logic take;
  logic data_clk;

  assign take = wgt_valid & wgt_ready;

  dcn_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ww_data <= wgt_data;
  end

  // WORD POSITION
  // Word index to weight store: output channel oc sits in macro oc mod 4 at
  // word base + 9 (oc div 4) + tap. The row register holds base + 9 (oc div 4).
  typedef enum logic [1:0] {
    WEIGHTS1,
    WEIGHTS2,
    TABLES
  } section_t;

  section_t     section;
  logic [3:0]   tap;
  logic [5:0]   oc;
  logic [7:0]   row;
  logic [3:0]   table_word;
  logic         oc_end;
  logic         tap_end;
  logic         table_take;
  logic         set_first;
  logic         set_last;

  assign tap_end = tap == 4'(TAPS - 1);
  assign oc_end = section == WEIGHTS1 ? oc == 6'(PASS1_CHANNELS - 1) : oc == 6'(PASS2_CHANNELS - 1);
  assign table_take = take & section == TABLES;
  assign set_first = section == WEIGHTS1 && oc == '0 && tap == '0;
  assign set_last = section == TABLES && table_word == 4'(RQ_WORDS - 1);

  // TABLE WRITES
  // A requantization word becomes eight entry writes on the next eight
  // cycles; the port stays closed until the last one is issued.
  logic [3:0] entries_left;
  logic [2:0] entry;
  logic       set_ending;

  assign entry = 3'(RQ_ENTRIES_PER_WORD - int'(entries_left));

  // READY
  logic ready_next;

  assign ready_next = port_open & ~busy & ~command_pending & ~table_take & entries_left <= 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wgt_ready <= 1'b0;
    end else begin
      wgt_ready <= ready_next;
    end
  end

  // COUNTERS AND FLAGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      section <= WEIGHTS1;
      tap <= '0;
      oc <= '0;
      row <= '0;
      table_word <= '0;
      entries_left <= '0;
      set_ending <= 1'b0;
      params_complete <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      if (take) begin
        case (section)
          TABLES: begin
            table_word <= table_word + 4'd1;
            if (set_last) begin
              section <= WEIGHTS1;
              row <= '0;
            end
          end
          default: begin
            tap <= tap_end ? '0 : tap + 4'd1;
            if (tap_end) begin
              oc <= oc_end ? '0 : oc + 6'd1;
              if (oc_end) begin
                section <= section == WEIGHTS1 ? WEIGHTS2 : TABLES;
                row <= section == WEIGHTS1 ? 8'(PASS2_BASE) : '0;
              end else if (oc[1:0] == 2'd3) begin
                row <= row + 8'(TAPS);
              end
            end
          end
        endcase
      end

      if (table_take) begin
        entries_left <= 4'(RQ_ENTRIES_PER_WORD);
      end else if (entries_left != '0) begin
        entries_left <= entries_left - 4'd1;
      end

      if (take && set_first) begin
        params_complete <= 1'b0;
      end else if (entries_left == 4'd1 && set_ending) begin
        params_complete <= 1'b1;
      end

      if (table_take) begin
        set_ending <= set_last;
      end

      if (take && wgt_last != set_last) begin
        framing_error <= 1'b1;
      end
    end
  end

  // WEIGHT WRITE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ww_valid <= 1'b0;
    end else begin
      ww_valid <= take & section != TABLES;
    end
  end

  always_ff @(posedge clk) begin
    ww_macro <= oc[1:0];
    ww_addr <= row + 8'(tap);
  end

  // REQUANTIZATION WRITE
  // Entry 8 w + e of table word w; entries 64 and up are table 2.
  logic [3:0] entry_word;

  always_ff @(posedge clk) begin
    if (table_take) begin
      entry_word <= table_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pw_valid <= 1'b0;
    end else begin
      pw_valid <= entries_left != '0;
    end
  end

  always_ff @(posedge clk) begin
    pw_table <= entry_word[3];
    pw_addr <= {entry_word[2:0], entry};
    pw_data <= ww_data[32 * int'(entry) +: RQ_ENTRY_W];
  end

endmodule
