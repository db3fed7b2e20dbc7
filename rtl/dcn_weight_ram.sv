// Weight store macro, 256 words of 64 bits, read data one cycle after the read.
module dcn_weight_ram (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
