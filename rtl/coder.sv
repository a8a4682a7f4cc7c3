// Activation coder: selects the read bank, forms 63*a for each row and registers the broadcast.
module coder (
  input  logic        clk,
  input  logic [1:0][31:0] read_data,
  input  logic        bank,
  output logic [55:0] act_coded
);

  logic [31:0] word;
  logic [55:0] coded;

  assign word = read_data[bank];

  // 63*a is (a << 6) - a, which fits 14 bits for every INT8 a.
  always_comb
    for (int row = 0; row < 4; row++)
      coded[14*row +: 14] = {word[8*row +: 8], 6'b0} - {{6{word[8*row+7]}}, word[8*row +: 8]};

  always_ff @(posedge clk)
    act_coded <= coded;

endmodule
