// Wrapper of the 256x32 single-port activation macro.
module sram_256x32 (
  input  logic        clk,
  input  logic        chip_en,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 u_macro (
    .clk    (clk),
    .ce_in  (chip_en),
    .we_in  (write_en),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
