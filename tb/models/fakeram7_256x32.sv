// Behavioural model of the ASAP7 fakeram7_256x32 macro.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  // The kit model ORs a write into the old word. A write replaces it here.
  always_ff @(posedge clk)
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;

  // Read data is valid only in the cycle after an access, as in the kit model.
  always_ff @(posedge clk)
    if (ce_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= 'x;

endmodule
