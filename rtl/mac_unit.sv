// One multiply-accumulate unit of the tile array.
module mac_unit (
  input  logic               clk,
  input  logic               drain_clk,     // column drain clock, gated in the tile
  input  logic               scan_en,
  input  logic               product_load,
  input  logic               acc_load,
  input  logic signed [13:0] act,
  input  logic signed [7:0]  weight,
  input  logic               fault_hit,
  input  logic        [20:0] fault_mask,
  input  logic               first,
  input  logic               take_sum,
  input  logic        [33:0] drain_in,
  output logic        [33:0] drain_out
);

  // CLOCK GATES
  logic product_clk;
  logic acc_clk;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (acc_load),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  // PRODUCT STAGE
  logic signed [20:0] product;
  logic signed [20:0] p_reg;

  assign product = act * weight;

  // The injected fault is applied here, ahead of P, to keep the XOR out of the accumulate loop.
  always_ff @(posedge product_clk)
    p_reg <= product ^ (fault_mask & {21{fault_hit}});

  // ACCUMULATE LOOP
  logic signed [33:0] acc_reg;
  logic signed [33:0] drain_reg;
  logic signed [33:0] base;
  logic signed [33:0] sum;

  assign base = first ? drain_reg : acc_reg;
  assign sum = base + 34'(p_reg);

  always_ff @(posedge acc_clk)
    acc_reg <= sum;

  // DRAIN REGISTER
  always_ff @(posedge drain_clk)
    drain_reg <= take_sum ? sum : drain_in;

  assign drain_out = drain_reg;

endmodule
