// Output-stationary tile of ROWS x 4 multiply-accumulate units with drain and check.
module mac_tile #(
  parameter int ROWS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [14*ROWS-1:0]   act_in,
  input  logic [31:0]          weight_in,
  input  logic                 step_valid,
  input  logic                 step_first,
  input  logic                 step_last,
  input  logic                 fault_en,
  input  logic [1:0]           fault_row,
  input  logic [1:0]           fault_col,
  input  logic [4:0]           fault_bit,
  input  logic                 drain_valid,
  input  logic [1:0]           preload_sel,
  input  logic [33:0]          preload_in,
  output logic                 psum_valid,
  output logic [33:0]          psum_out,
  output logic                 psum_flag,
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  localparam int COLS = 4;

  // INPUT REGISTERS
  logic                 rst_q;
  logic [14*ROWS-1:0]   act_q;
  logic [31:0]          weight_q;
  logic                 step_valid_q;
  logic                 step_first_q;
  logic                 step_last_q;
  logic                 fault_en_q;
  logic [1:0]           fault_row_q;
  logic [1:0]           fault_col_q;
  logic [4:0]           fault_bit_q;
  logic                 drain_valid_q;
  logic [1:0]           preload_sel_q;
  logic [33:0]          preload_in_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    act_q <= act_in;
    weight_q <= weight_in;
    step_valid_q <= step_valid;
    step_first_q <= step_first;
    step_last_q <= step_last;
    fault_en_q <= fault_en;
    fault_row_q <= fault_row;
    fault_col_q <= fault_col;
    fault_bit_q <= fault_bit;
    drain_valid_q <= drain_valid;
    preload_sel_q <= preload_sel;
    preload_in_q <= preload_in;
  end

  // LOAD QUALIFIERS
  // A step or drain offered while rst is high arrives here with rst_q and is dropped.
  // Work already past this point completes, and the psum pipeline below is cleared.
  logic step_load;
  logic drain_shift;

  assign step_load = step_valid_q & ~rst_q;
  assign drain_shift = drain_valid_q & ~rst_q;

  // STEP PIPELINE
  logic acc_valid;
  logic acc_first;
  logic acc_last;
  logic take_sum;

  always_ff @(posedge clk) begin
    acc_valid <= step_load;
    acc_first <= step_first_q;
    acc_last <= step_last_q;
  end

  assign take_sum = acc_valid & acc_last;

  // FAULT DECODE
  logic [20:0] fault_mask;

  assign fault_mask = 21'b1 << fault_bit_q;

  // DRAIN COUNTER
  localparam int ROW_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;

  logic [ROW_BITS-1:0] drain_row;
  logic [1:0]          drain_col;

  always_ff @(posedge clk)
    if (rst_q) begin
      drain_row <= '0;
      drain_col <= '0;
    end else if (drain_shift) begin
      if (drain_row == ROW_BITS'(ROWS - 1)) begin
        drain_row <= '0;
        drain_col <= drain_col + 2'd1;
      end else begin
        drain_row <= drain_row + ROW_BITS'(1);
      end
    end

  // COLUMN SHIFT AND PRELOAD
  logic [COLS-1:0] column_shift;
  logic [33:0]     leaving;
  logic [33:0]     preload;
  logic [33:0]     drain_chain [ROWS][COLS];

  always_comb
    for (int col = 0; col < COLS; col++)
      column_shift[col] = drain_shift && drain_col == 2'(col);

  assign leaving = drain_chain[ROWS-1][drain_col];

  assign preload = preload_sel_q == 2'd2 ? leaving
                 : preload_sel_q == 2'd1 ? preload_in_q
                 : '0;

  // DRAIN CLOCK GATES
  logic [COLS-1:0] drain_clk;

  for (genvar col = 0; col < COLS; col++) begin : g_drain
    clock_gate u_drain_gate (
      .clk       (clk),
      .enable    (column_shift[col] | take_sum),
      .scan_en   (scan_en),
      .gated_clk (drain_clk[col])
    );
  end

  // UNIT ARRAY
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar col = 0; col < COLS; col++) begin : g_col
      logic [33:0] drain_in;
      logic        fault_hit;

      if (row == 0) begin : g_preload
        assign drain_in = preload;
      end else begin : g_shift
        assign drain_in = drain_chain[row-1][col];
      end

      assign fault_hit = fault_en_q && fault_row_q == 2'(row) && fault_col_q == 2'(col);

      mac_unit u_unit (
        .clk          (clk),
        .drain_clk    (drain_clk[col]),
        .scan_en      (scan_en),
        .product_load (step_load),
        .acc_load     (acc_valid),
        .act          (act_q[14*row +: 14]),
        .weight       (weight_q[8*col +: 8]),
        .fault_hit    (fault_hit),
        .fault_mask   (fault_mask),
        .first        (acc_first),
        .take_sum     (take_sum),
        .drain_in     (drain_in),
        .drain_out    (drain_chain[row][col])
      );
    end
  end

  // CHECKERS
  logic [COLS-1:0] column_flag;

  for (genvar col = 0; col < COLS; col++) begin : g_check
    mod63_checker u_checker (
      .clk         (clk),
      .rst         (rst_q),
      .check_valid (column_shift[col]),
      .psum        (drain_chain[ROWS-1][col]),
      .flag        (column_flag[col])
    );
  end

  // PSUM PIPELINE
  // Only the first stage has an enable, so psum_out keeps the last drained psum while psum_valid is low.
  logic        leave_valid;
  logic        align_valid;
  logic [33:0] leave_reg;
  logic [33:0] align_reg;

  always_ff @(posedge clk)
    leave_valid <= drain_shift;

  always_ff @(posedge clk)
    if (rst_q) begin
      align_valid <= 1'b0;
      psum_valid <= 1'b0;
      psum_flag <= 1'b0;
    end else begin
      align_valid <= leave_valid;
      psum_valid <= align_valid;
      psum_flag <= |column_flag;
    end

  always_ff @(posedge clk)
    if (drain_shift)
      leave_reg <= leaving;

  always_ff @(posedge clk) begin
    align_reg <= leave_reg;
    psum_out <= align_reg;
  end

  // SCAN
  assign scan_out = 2'b00;

endmodule
