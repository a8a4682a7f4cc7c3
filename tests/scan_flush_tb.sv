`timescale 1ns/1ps

module scan_flush_tb;

  parameter int CHAINS = 2;

  localparam real PERIOD_NS = 5.0;    // shift clock, 200 MHz
  localparam int SHOWN = 5;           // mismatches printed per chain

  // DUT
  // Every other input is left open. With SE high the scan flop ignores D, so X there is harmless.
  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // PATTERN
  // 0011 for the length of the longest chain, shifted by one bit per chain, then a single one
  // at a place of its own in each chain. A chain of the wrong length misplaces the one.
  logic [31:0] length [CHAINS];
  int longest;
  int stream_length;

  function automatic logic stream_bit(int chain, int cycle);
    if (cycle < longest)
      return ((cycle + chain) % 4) >= 2;
    return cycle == longest + 8 + chain;
  endfunction

  // SHIFT
  // The value seen at the falling edge of cycle m left scan_in at cycle m - length.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;

  initial begin
    string lengths_file;
    logic expected;
    int offset;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FLUSH FAIL: no +lengths file");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = 'x;
    $readmemh(lengths_file, length);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length[chain]) || length[chain] == 0) begin
        $display("SCAN FLUSH FAIL: no length for chain %0d in %s", chain, lengths_file);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    stream_length = longest + 16 + CHAINS;

    for (int cycle = 0; cycle < stream_length + longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        offset = cycle - length[chain];
        if (offset >= 0 && offset < stream_length) begin
          expected = stream_bit(chain, offset) ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= SHOWN)
              $display("ERROR chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = cycle < stream_length ? stream_bit(chain, cycle) : 1'b0;
      end
    end

    // VERDICT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != stream_length)
        failed_chains++;
    end
    if (failed_chains == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles at %.1f ns", CHAINS, stream_length + longest, PERIOD_NS);
      $finish;
    end
    $display("SCAN FLUSH FAIL: %0d of %0d chains", failed_chains, CHAINS);
    $fatal(1);
  end

endmodule
