// Weight feed registers: 32 bits of the read bank for each tile.
module weight_feed (
  input  logic         clk,
  input  logic [1:0][127:0] west_data,
  input  logic [1:0][127:0] east_data,
  input  logic         bank,
  output logic [7:0][31:0] tile_weight
);

  logic [127:0] west_word;
  logic [127:0] east_word;

  assign west_word = west_data[bank];
  assign east_word = east_data[bank];

  // Tiles 0 to 3 take columns 0 to 15 from the west macros, tiles 4 to 7 columns 16 to 31 from the east macros.
  always_ff @(posedge clk)
    for (int tile = 0; tile < 4; tile++) begin
      tile_weight[tile] <= west_word[32*tile +: 32];
      tile_weight[tile+4] <= east_word[32*tile +: 32];
    end

endmodule
