// Four feature banks split by row and column parity, read together and sorted into corner order.
module dcn_feature_store
  import dcn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clk_e5,          // gated by the E4 valid
  input  logic                      clk_e6,          // gated by the E5 valid
  input  logic                      write,
  input  logic                      write_window,
  input  logic [WINDOW_PIXEL_W-1:0] write_pixel,
  input  logic [63:0]               write_data,
  input  logic                      read,
  input  logic                      read_window,
  input  logic [4*BANK_ADDR_W-1:0]  read_bank_addr,
  input  logic [7:0]                corner_bank,
  output logic [4*64-1:0]           corners          // E6, corner c in bits 64c+63:64c
);

  // WRITE DECODE
  // Window pixel 16 wy + wx goes to bank {wy[0], wx[0]} at {window, wy[3:1], wx[3:1]}.
  logic [1:0]             write_bank;
  logic [BANK_ADDR_W:0]   write_address;

  assign write_bank = {write_pixel[4], write_pixel[0]};
  assign write_address = {write_window, write_pixel[7:5], write_pixel[3:1]};

  // BANKS (read address sampled at E5)
  logic [63:0] bank_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    dcn_feature_bank u_bank (
      .clk           (clk),
      .write         (write && (write_bank == 2'(b))),
      .write_address (write_address),
      .write_data    (write_data),
      .read          (read),
      .read_address  ({read_window, read_bank_addr[BANK_ADDR_W*b +: BANK_ADDR_W]}),
      .read_data     (bank_data[b])
    );
  end

  // CORNER SELECTS (E5)
  logic [7:0] corner_bank_e5;

  always_ff @(posedge clk_e5) begin
    corner_bank_e5 <= corner_bank;
  end

  // CORNER CROSSBAR (E6)
  always_ff @(posedge clk_e6) begin
    for (int c = 0; c < 4; c++) begin
      corners[64*c +: 64] <= bank_data[corner_bank_e5[2*c +: 2]];
    end
  end

  // ASSERTIONS
  // A bank read and written at one address in one cycle returns the old word.
  for (genvar b = 0; b < 4; b++) begin : g_check
    a_bank_collision : assert property (@(posedge clk) disable iff (!rst_n)
      !(read && write && (write_bank == 2'(b))
        && (write_address == {read_window, read_bank_addr[BANK_ADDR_W*b +: BANK_ADDR_W]})))
      else $error("feature bank read and written at one address in one cycle");
  end

endmodule
