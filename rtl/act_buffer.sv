// Two activation banks of one fakeram7_256x32 each, with pin and read registers.
module act_buffer (
  input  logic        clk,
  input  logic        rst,

  // WRITE FROM THE FILL DECODER
  input  logic        write_en,
  input  logic        write_bank,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  // READ FROM THE SEQUENCER
  input  logic        read_en,
  input  logic        read_bank,
  input  logic [7:0]  read_addr,

  // READ DATA, TWO CYCLES AFTER THE READ
  output logic [1:0][31:0] read_data
);

  // PIN REGISTERS
  logic [1:0]  chip_en;
  logic [1:0]  write_sel;
  logic [7:0]  addr [2];
  logic [31:0] data;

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
    data <= write_data;
  end

  // MACROS
  logic [1:0][31:0] macro_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_256x32 u_sram (
      .clk       (clk),
      .chip_en   (chip_en[bank]),
      .write_en  (write_sel[bank]),
      .addr      (addr[bank]),
      .write_data(data),
      .read_data (macro_data[bank])
    );
  end

  // READ REGISTERS
  // Each macro output is registered before any logic, because the macro's clock-to-output takes about a quarter of the period.
  always_ff @(posedge clk)
    read_data <= macro_data;

  // CHECKS
  always_ff @(posedge clk)
    if (!rst)
      assert (!(write_en && read_en && write_bank == read_bank));

endmodule
