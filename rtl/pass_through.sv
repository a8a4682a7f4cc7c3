// Single register stage of the vector unit's return bus.
module pass_through (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  // VALID
  // No reset here, so beats keep passing while the rest of the block is reset.
  always_ff @(posedge clk)
    out_valid <= in_valid;

  // DATA
  logic data_clk;

  clock_gate u_data_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk)
    out_data <= in_data;

endmodule
