// Behavioural model of the ASAP7 fakeram_256x128 macro.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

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
