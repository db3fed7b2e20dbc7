// Requantization table macro, 64 entries of 28 bits.
module dcn_rq_ram (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [5:0] address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
