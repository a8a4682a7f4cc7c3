// Residue mod 63 check of a drained partial sum, two register stages.
module mod63_checker (
  input  logic        clk,
  input  logic        rst,
  input  logic        check_valid,
  input  logic [33:0] psum,
  output logic        flag
);

  // DIGIT SUM
  // Bits 32 to 0 are summed as 6-bit digits. The sign bit weighs -2^33, which is 55 mod 63.
  // Do not sign-extend to 36 bits instead, because 2^36 is 1 mod 63 and every negative psum would be off by one.
  logic [8:0] digit_sum;

  assign digit_sum = 9'(psum[5:0])
                   + 9'(psum[11:6])
                   + 9'(psum[17:12])
                   + 9'(psum[23:18])
                   + 9'(psum[29:24])
                   + 9'(psum[32:30])
                   + (psum[33] ? 9'd55 : 9'd0);

  // STAGE 1
  logic       sum_valid;
  logic [8:0] sum_reg;

  always_ff @(posedge clk) begin
    sum_valid <= check_valid;
    sum_reg <= digit_sum;
  end

  // END-AROUND FOLD
  // The folds leave 0 to 63, where both 0 and 63 stand for residue zero.
  logic [6:0] fold_once;
  logic [5:0] residue;

  assign fold_once = 7'(sum_reg[5:0]) + 7'(sum_reg[8:6]);
  assign residue = fold_once[5:0] + 6'(fold_once[6]);

  // STAGE 2
  always_ff @(posedge clk)
    if (rst)
      flag <= 1'b0;
    else
      flag <= sum_valid && residue != 6'd0 && residue != 6'd63;

endmodule
