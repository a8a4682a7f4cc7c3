`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS = 0.943;
  localparam int RESET_EDGES = 4;     // shortest rst_n the specification allows
  localparam int IDLE_CYCLES = 24;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n;
  logic         fill_valid;
  logic [511:0] fill_data;
  logic         fill_ready;
  logic         res_valid;
  logic [279:0] res_data;
  logic         res_ready;
  logic         err_flag;
  logic [15:0]  err_replay_count;
  logic         pt_in_valid;
  logic [511:0] pt_in_data;
  logic         pt_out_valid;
  logic [511:0] pt_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  neva_mac dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .err_flag        (err_flag),
    .err_replay_count(err_replay_count),
    .pt_in_valid     (pt_in_valid),
    .pt_in_data      (pt_in_data),
    .pt_out_valid    (pt_out_valid),
    .pt_out_data     (pt_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // EDGE COUNT
  // Edge numbers are kept relative to e0 and e1 of the current reset. A value checked at a
  // falling edge is the one that the previous rising edge left.
  int  edge_count = 0;
  int  e0 = -1;
  int  e1 = -1;
  bit  pt_sampled = 1'b0;
  int  errors = 0;
  int  checks = 0;
  string phase = "start";

  always @(posedge clk) begin
    if (rst_n === 1'b0 && e0 < 0)
      e0 = edge_count;
    if (rst_n === 1'b1 && e0 >= 0 && e1 < 0)
      e1 = edge_count;
    pt_sampled = !$isunknown(pt_in_valid);
    edge_count++;
  end

  task automatic report(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %s, after edge %s: %s", phase, edge_name(edge_count - 1), message);
  endtask

  function automatic string edge_name(int number);
    if (e1 >= 0 && number >= e1)
      return $sformatf("e1+%0d", number - e1);
    if (e0 >= 0 && number >= e0)
      return $sformatf("e0+%0d", number - e0);
    return $sformatf("%0d", number);
  endfunction

  // CHECKS
  always @(negedge clk) begin
    int last;
    bit in_reset;
    bit out_of_reset;

    last = edge_count - 1;
    in_reset = e0 >= 0 && (e1 < 0 || last <= e1 + 3);
    out_of_reset = e1 >= 0 && last >= e1 + 4;

    if (in_reset && last >= e0 + 2) begin
      checks++;
      if (fill_ready !== 1'b0)
        report($sformatf("fill_ready is %b during reset", fill_ready));
      if (res_valid !== 1'b0)
        report($sformatf("res_valid is %b during reset", res_valid));
    end

    if (in_reset && last >= e0 + 3) begin
      checks++;
      if (err_flag !== 1'b0)
        report($sformatf("err_flag is %b during reset", err_flag));
      if (err_replay_count !== 16'd0)
        report($sformatf("err_replay_count is %h during reset", err_replay_count));
    end

    if (out_of_reset) begin
      checks++;
      if ($isunknown(fill_ready))
        report($sformatf("fill_ready is %b", fill_ready));
      if ($isunknown(res_valid))
        report($sformatf("res_valid is %b", res_valid));
      if ($isunknown(err_flag))
        report($sformatf("err_flag is %b", err_flag));
      if ($isunknown(err_replay_count))
        report($sformatf("err_replay_count is %h", err_replay_count));
    end

    if (pt_sampled) begin
      checks++;
      if ($isunknown(pt_out_valid))
        report($sformatf("pt_out_valid is %b, pt_in_valid was known at the edge", pt_out_valid));
    end
  end

  // STIMULUS
  task automatic randomize_inputs();
    fill_valid = $urandom;
    res_ready = $urandom;
    pt_in_valid = $urandom;
    scan_en = $urandom;
    scan_in = $urandom;
    for (int word = 0; word < 16; word++) begin
      fill_data[32*word +: 32] = $urandom;
      pt_in_data[32*word +: 32] = $urandom;
    end
  endtask

  task automatic idle_inputs();
    fill_valid = 1'b0;
    pt_in_valid = 1'b0;
    scan_en = 1'b0;
    res_ready = 1'b1;
  endtask

  // rst_n falls and rises between clock edges, at a random point of the low phase.
  task automatic pulse_reset(bit random_inputs);
    e0 = -1;
    e1 = -1;
    @(negedge clk);
    #(PERIOD_NS * ($urandom_range(10, 40) / 100.0));
    if (random_inputs)
      randomize_inputs();
    rst_n = 1'b0;
    wait (e0 >= 0);
    repeat (RESET_EDGES - 1)
      @(posedge clk);
    @(negedge clk);
    #(PERIOD_NS * ($urandom_range(10, 40) / 100.0));
    rst_n = 1'b1;
    idle_inputs();
    repeat (IDLE_CYCLES)
      @(posedge clk);
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Every input but clk starts unknown, and stays so through the first reset.
    repeat (3)
      @(posedge clk);
    phase = "reset from X";
    pulse_reset(1'b0);

    // Second reset with random inputs, from the idle state left by the first.
    phase = "reset with random inputs";
    pulse_reset(1'b1);

    if (errors == 0 && checks > 0) begin
      $display("RESET XCHECK PASS: %0d checks over two resets of %0d edges", checks, RESET_EDGES);
      $finish;
    end
    $display("RESET XCHECK FAIL: %0d errors in %0d checks", errors, checks);
    $fatal(1);
  end

  initial begin
    #(PERIOD_NS * 200);
    $display("RESET XCHECK FAIL: watchdog");
    $fatal(1);
  end

endmodule
