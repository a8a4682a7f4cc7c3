// Two weight banks of two fakeram_256x128 each (west and east), with pin and read registers.
module weight_buffer (
  input  logic         clk,
  input  logic         rst,

  // WRITE FROM THE FILL DECODER
  input  logic         write_en,
  input  logic         write_bank,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,        // columns 0 to 15 in the low half

  // READ FROM THE SEQUENCER
  input  logic         read_en,
  input  logic         read_bank,
  input  logic [7:0]   read_addr,

  // READ DATA, TWO CYCLES AFTER THE READ
  output logic [1:0][127:0] west_data,   // columns 0 to 15, by bank
  output logic [1:0][127:0] east_data    // columns 16 to 31, by bank
);

  // PIN REGISTERS
  // Both macros of a bank share their control pins, and each side shares its write data between the banks.
  logic [1:0]   chip_en;
  logic [1:0]   write_sel;
  logic [7:0]   addr [2];
  logic [127:0] west_write;
  logic [127:0] east_write;

  always_ff @(posedge clk)
    if (rst) begin
      chip_en <= '0;
      write_sel <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        write_sel[bank] <= write_en && write_bank == 1'(bank);
        chip_en[bank] <= (write_en && write_bank == 1'(bank)) || (read_en && read_bank == 1'(bank));
      end
    end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++)
      addr[bank] <= (write_en && write_bank == 1'(bank)) ? write_addr : read_addr;
    west_write <= write_data[127:0];
    east_write <= write_data[255:128];
  end

  // MACROS
  logic [1:0][127:0] west_macro;
  logic [1:0][127:0] east_macro;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_256x128 u_west (
      .clk       (clk),
      .chip_en   (chip_en[bank]),
      .write_en  (write_sel[bank]),
      .addr      (addr[bank]),
      .write_data(west_write),
      .read_data (west_macro[bank])
    );

    sram_256x128 u_east (
      .clk       (clk),
      .chip_en   (chip_en[bank]),
      .write_en  (write_sel[bank]),
      .addr      (addr[bank]),
      .write_data(east_write),
      .read_data (east_macro[bank])
    );
  end

  // READ REGISTERS
  always_ff @(posedge clk) begin
    west_data <= west_macro;
    east_data <= east_macro;
  end

  // CHECKS
  always_ff @(posedge clk)
    if (!rst)
      assert (!(write_en && read_en && write_bank == read_bank));

endmodule
