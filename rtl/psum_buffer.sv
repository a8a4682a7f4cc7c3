// Psum buffers: one fakeregfile_128x64 for each tile, addressed in step.
module psum_buffer (
  input  logic            clk,
  input  logic            rst,

  // READS: PRELOAD FIRST, THEN RESULTS
  input  logic            preload_read,
  input  logic [6:0]      preload_addr,
  input  logic            result_read,
  input  logic [6:0]      result_addr,
  output logic            result_grant,

  // WRITES OF DRAINED PSUMS
  input  logic            write_en,        // one cycle ahead of write_data
  input  logic [6:0]      write_addr,
  input  logic [7:0][33:0] write_data,

  // READ DATA, TWO CYCLES AFTER THE READ
  output logic [7:0][33:0] read_data
);

  // ARBITER
  assign result_grant = !preload_read;

  // PIN REGISTERS
  logic       read_en_pin;
  logic [6:0] read_addr_pin;
  logic       write_en_pin;
  logic [6:0] write_addr_pin;

  always_ff @(posedge clk)
    if (rst) begin
      read_en_pin <= 1'b0;
      write_en_pin <= 1'b0;
    end else begin
      read_en_pin <= preload_read | result_read;
      write_en_pin <= write_en;
    end

  always_ff @(posedge clk) begin
    read_addr_pin <= preload_read ? preload_addr : result_addr;
    write_addr_pin <= write_addr;
  end

  // MACROS
  // Only bits 33:0 of each word are used. The upper bits are written as 0 and never read.
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] macro_data;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_128x64 u_sram (
      .clk       (clk),
      .read_en   (read_en_pin),
      .read_addr (read_addr_pin),
      .read_data (macro_data),
      .write_en  (write_en_pin),
      .write_addr(write_addr_pin),
      .write_data({30'd0, write_data[tile]})
    );

    // READ REGISTER
    always_ff @(posedge clk)
      read_data[tile] <= macro_data[33:0];
  end

  // CHECKS
  always_ff @(posedge clk)
    if (!rst)
      assert (!(read_en_pin && write_en_pin && read_addr_pin == write_addr_pin));

endmodule
