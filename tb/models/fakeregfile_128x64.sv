// Behavioural model of the ASAP7 fakeregfile_128x64 macro (one read port, one write port).
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        wclk
);

  logic [63:0] mem [128];

  // WRITE PORT
  // A mask bit of 1 writes its data bit.
  always_ff @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // READ PORT
  // A read of the address written at the same edge returns the old word.
  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 'x;

endmodule
