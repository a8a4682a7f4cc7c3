module mac_tile_tb;

  localparam int ROWS = 4;
  localparam int COLS = 4;
  localparam int UNITS = ROWS * COLS;
  localparam int STEPS = 256;
  localparam int PERIOD = STEPS + UNITS;
  localparam int MAX_CYCLES = 30000;
  localparam int CHECK_FROM = 8;
  localparam int ERROR_LIMIT = 20;

  // CLOCK
  real  period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic                 rst;
  logic [14*ROWS-1:0]   act_in;
  logic [31:0]          weight_in;
  logic                 step_valid;
  logic                 step_first;
  logic                 step_last;
  logic                 fault_en;
  logic [1:0]           fault_row;
  logic [1:0]           fault_col;
  logic [4:0]           fault_bit;
  logic                 drain_valid;
  logic [1:0]           preload_sel;
  logic [33:0]          preload_in;
  logic                 psum_valid;
  logic [33:0]          psum_out;
  logic                 psum_flag;
  logic                 scan_en;
  logic [1:0]           scan_in;
  logic [1:0]           scan_out;

  mac_tile dut (
    .clk         (clk),
    .rst         (rst),
    .act_in      (act_in),
    .weight_in   (weight_in),
    .step_valid  (step_valid),
    .step_first  (step_first),
    .step_last   (step_last),
    .fault_en    (fault_en),
    .fault_row   (fault_row),
    .fault_col   (fault_col),
    .fault_bit   (fault_bit),
    .drain_valid (drain_valid),
    .preload_sel (preload_sel),
    .preload_in  (preload_in),
    .psum_valid  (psum_valid),
    .psum_out    (psum_out),
    .psum_flag   (psum_flag),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // STIMULUS PLAN
  typedef struct packed {
    logic               rst;
    logic               step_valid;
    logic               step_first;
    logic               step_last;
    logic [14*ROWS-1:0] act;
    logic [31:0]        weight;
    logic               fault_en;
    logic [1:0]         fault_row;
    logic [1:0]         fault_col;
    logic [4:0]         fault_bit;
    logic               drain_valid;
    logic [1:0]         preload_sel;
    logic [33:0]        preload_in;
  } stimulus_t;

  typedef enum int {PRELOAD_ZERO, PRELOAD_VALUES, PRELOAD_RECIRCULATE, PRELOAD_MIXED} preload_mode_t;
  typedef enum int {CHUNK_RANDOM, CHUNK_EXTREME, CHUNK_FAULT} chunk_kind_t;

  stimulus_t plan [MAX_CYCLES];
  int        plan_end;

  // Expected results stated apart from the model, keyed by output cycle
  longint    stated_value [int];
  bit        stated_flag [int];
  int        stated_count;

  longint    preload_values [UNITS];
  int        drain_cycles [UNITS];

  // Extreme operands, chosen so that some units see -128 x -128 and others -128 x 127 at every step
  int        extreme_act [ROWS] = '{-128, 127, -128, -128};
  int        extreme_weight [COLS] = '{-128, 127, -128, 127};

  // ARITHMETIC
  function automatic longint wrap34(longint value);
    return (value <<< 30) >>> 30;
  endfunction

  function automatic longint wrap21(longint value);
    return (value <<< 43) >>> 43;
  endfunction

  function automatic bit residue_flag(longint value);
    return (value % 63) != 0;
  endfunction

  function automatic int random_int8();
    return int'($urandom_range(255)) - 128;
  endfunction

  function automatic longint random_psum();
    return wrap34({$urandom, $urandom});
  endfunction

  function automatic longint random_multiple();
    return 63 * (longint'($urandom_range(272000000)) - 136000000);
  endfunction

  function automatic int unit_row(int index);
    return ROWS - 1 - index % ROWS;
  endfunction

  function automatic int unit_col(int index);
    return index / ROWS;
  endfunction

  // PLAN BUILDERS
  function automatic stimulus_t idle_cycle();
    stimulus_t s;
    s.rst = 1'b0;
    s.step_valid = 1'b0;
    s.step_first = 1'($urandom);
    s.step_last = 1'($urandom);
    s.act = {$urandom, $urandom};
    s.weight = $urandom;
    s.fault_en = 1'($urandom);
    s.fault_row = 2'($urandom);
    s.fault_col = 2'($urandom);
    s.fault_bit = 5'($urandom_range(20));
    s.drain_valid = 1'b0;
    s.preload_sel = 2'($urandom_range(2));
    s.preload_in = {$urandom, $urandom};
    return s;
  endfunction

  task automatic plan_chunk(input int start, input chunk_kind_t kind, input int index,
                            input int bubble_pct, output int last_cycle);
    int cycle = start;
    for (int step = 0; step < STEPS; step++) begin
      while ($urandom_range(99) < bubble_pct)
        cycle++;
      plan[cycle].step_valid = 1'b1;
      plan[cycle].step_first = step == 0;
      plan[cycle].step_last = step == STEPS - 1;
      plan[cycle].fault_en = 1'b0;
      for (int row = 0; row < ROWS; row++)
        plan[cycle].act[14*row +: 14] = 14'(63 * (kind == CHUNK_EXTREME ? extreme_act[row] : random_int8()));
      for (int col = 0; col < COLS; col++)
        plan[cycle].weight[8*col +: 8] = 8'(kind == CHUNK_EXTREME ? extreme_weight[col] : random_int8());

      // One fault per unit, spread so that 21 chunks invert every product bit of every unit
      if (kind == CHUNK_FAULT && step % UNITS == index % UNITS) begin
        plan[cycle].fault_en = 1'b1;
        plan[cycle].fault_row = 2'(unit_row(step / UNITS));
        plan[cycle].fault_col = 2'(unit_col(step / UNITS));
        plan[cycle].fault_bit = 5'((index + step / UNITS) % 21);
      end
      last_cycle = cycle;
      cycle++;
    end
  endtask

  task automatic plan_drain(input int start, input preload_mode_t mode, input int gap_pct,
                            output int last_cycle);
    int cycle = start;
    for (int index = 0; index < UNITS; index++) begin
      while ($urandom_range(99) < gap_pct)
        cycle++;
      plan[cycle].drain_valid = 1'b1;
      case (mode)
        PRELOAD_ZERO: plan[cycle].preload_sel = 2'd0;
        PRELOAD_VALUES: begin
          plan[cycle].preload_sel = 2'd1;
          plan[cycle].preload_in = 34'(preload_values[index]);
        end
        PRELOAD_RECIRCULATE: plan[cycle].preload_sel = 2'd2;
        default: begin
          plan[cycle].preload_sel = 2'($urandom_range(2));
          plan[cycle].preload_in = 34'($urandom_range(1) ? random_multiple() : random_psum());
        end
      endcase
      drain_cycles[index] = cycle;
      last_cycle = cycle;
      cycle++;
    end
  endtask

  // Load 16 checker cases through preload_in, then shift them out through the checkers
  task automatic plan_checker_round(input int start, input longint values [UNITS], input bit flags [UNITS],
                                    output int last_cycle);
    int load_end;
    preload_values = values;
    plan_drain(start, PRELOAD_VALUES, 0, load_end);
    plan_drain(load_end + 1 + int'($urandom_range(3)), PRELOAD_ZERO, 0, last_cycle);
    for (int index = 0; index < UNITS; index++) begin
      stated_value[drain_cycles[index] + 4] = values[index];
      stated_flag[drain_cycles[index] + 4] = flags[index];
    end
  endtask

  // MODEL
  longint model_p [ROWS][COLS];
  longint model_acc [ROWS][COLS];
  longint model_drain [ROWS][COLS];
  bit     known_p [ROWS][COLS];
  bit     known_acc [ROWS][COLS];
  bit     known_drain [ROWS][COLS];
  int     model_count;

  bit     expect_valid [MAX_CYCLES + 8];
  bit     expect_known [MAX_CYCLES + 8];
  longint expect_value [MAX_CYCLES + 8];

  function automatic longint product(stimulus_t s, int row, int col);
    longint value = longint'($signed(s.act[14*row +: 14])) * longint'($signed(s.weight[8*col +: 8]));
    value = wrap21(value);
    if (s.fault_en && s.fault_row == 2'(row) && s.fault_col == 2'(col) && s.fault_bit <= 5'd20)
      value = wrap21(value ^ (longint'(1) << s.fault_bit));
    return value;
  endfunction

  int error_count;
  int cycle_now;

  task automatic report_error(input string text);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle_now, text);
  endtask

  // State update at the edge that ends cycle t
  task automatic model_edge(input int t);
    stimulus_t s1 = plan[t >= 1 ? t - 1 : 0];
    stimulus_t s2 = plan[t >= 2 ? t - 2 : 0];
    longint    next_p [ROWS][COLS] = model_p;
    longint    next_acc [ROWS][COLS] = model_acc;
    longint    next_drain [ROWS][COLS] = model_drain;
    bit        next_known_p [ROWS][COLS] = known_p;
    bit        next_known_acc [ROWS][COLS] = known_acc;
    bit        next_known_drain [ROWS][COLS] = known_drain;
    bit        take_sum = s2.step_valid && !s2.rst && s2.step_last;

    // Product stage
    if (s1.step_valid && !s1.rst)
      for (int row = 0; row < ROWS; row++)
        for (int col = 0; col < COLS; col++) begin
          next_p[row][col] = product(s1, row, col);
          next_known_p[row][col] = 1'b1;
        end

    // Accumulate stage
    if (s2.step_valid && !s2.rst)
      for (int row = 0; row < ROWS; row++)
        for (int col = 0; col < COLS; col++) begin
          longint base = s2.step_first ? model_drain[row][col] : model_acc[row][col];
          bit     known = (s2.step_first ? known_drain[row][col] : known_acc[row][col]) && known_p[row][col];
          next_acc[row][col] = wrap34(base + model_p[row][col]);
          next_known_acc[row][col] = known;
          if (take_sum) begin
            next_drain[row][col] = next_acc[row][col];
            next_known_drain[row][col] = known;
          end
        end

    // Drain shift
    if (s1.drain_valid && !s1.rst) begin
      int     col = model_count / ROWS;
      longint leaving = model_drain[ROWS-1][col];
      bit     leaving_known = known_drain[ROWS-1][col];
      if (take_sum)
        report_error("bench plan puts a drain shift on the final-sum edge");
      expect_valid[t + 3] = 1'b1;
      expect_value[t + 3] = leaving;
      expect_known[t + 3] = leaving_known;
      for (int row = ROWS - 1; row > 0; row--) begin
        next_drain[row][col] = model_drain[row-1][col];
        next_known_drain[row][col] = known_drain[row-1][col];
      end
      case (s1.preload_sel)
        2'd1: begin
          next_drain[0][col] = wrap34(longint'(s1.preload_in));
          next_known_drain[0][col] = 1'b1;
        end
        2'd2: begin
          next_drain[0][col] = leaving;
          next_known_drain[0][col] = leaving_known;
        end
        default: begin
          next_drain[0][col] = 0;
          next_known_drain[0][col] = 1'b1;
        end
      endcase
      model_count = (model_count + 1) % UNITS;
    end

    // Registered reset clears the counter and the psum pipeline
    if (s1.rst) begin
      model_count = 0;
      expect_valid[t + 1] = 1'b0;
      expect_valid[t + 2] = 1'b0;
    end

    model_p = next_p;
    model_acc = next_acc;
    model_drain = next_drain;
    known_p = next_known_p;
    known_acc = next_known_acc;
    known_drain = next_known_drain;
  endtask

  // OUTPUT CHECK
  int     psum_count;
  int     flag_count;
  logic [33:0] last_psum_out;

  task automatic check_outputs(input int c);
    bit recent_reset = 1'b0;
    for (int back = 0; back <= 5; back++)
      if (c - back >= 0 && plan[c - back].rst)
        recent_reset = 1'b1;

    if (scan_out !== 2'b00)
      report_error($sformatf("scan_out %b", scan_out));

    if (psum_valid !== expect_valid[c]) begin
      report_error($sformatf("psum_valid %b, expected %b", psum_valid, expect_valid[c]));
    end else if (psum_valid) begin
      psum_count++;
      if (psum_flag)
        flag_count++;
      if (expect_known[c]) begin
        if (psum_out !== 34'(expect_value[c]))
          report_error($sformatf("psum_out %0d, expected %0d", $signed(psum_out), expect_value[c]));
        if (psum_flag !== residue_flag(expect_value[c]))
          report_error($sformatf("psum_flag %b for psum %0d", psum_flag, expect_value[c]));
      end
    end else begin
      if (psum_flag !== 1'b0)
        report_error("psum_flag high without psum_valid");
      if (!recent_reset && psum_out !== last_psum_out)
        report_error("psum_out changed without psum_valid");
    end

    if (stated_value.exists(c)) begin
      stated_count++;
      if (psum_valid !== 1'b1 || psum_out !== 34'(stated_value[c]))
        report_error($sformatf("stated psum %0d, got %0d valid %b", stated_value[c], $signed(psum_out), psum_valid));
    end
    if (stated_flag.exists(c)) begin
      stated_count++;
      if (psum_valid !== 1'b1 || psum_flag !== stated_flag[c])
        report_error($sformatf("stated flag %b, got %b valid %b", stated_flag[c], psum_flag, psum_valid));
    end
    last_psum_out = psum_out;
  endtask

  // WATCHDOG
  int watchdog_cycles;

  always @(posedge clk) begin
    watchdog_cycles <= watchdog_cycles + 1;
    if (watchdog_cycles > MAX_CYCLES + 100) begin
      $display("BENCH FAIL watchdog after %0d cycles", watchdog_cycles);
      $finish;
    end
  end

  // TEST SEQUENCE
  longint case_values [$];
  bit     case_flags [$];

  task automatic add_case(input longint value, input bit flag);
    case_values.push_back(wrap34(value));
    case_flags.push_back(flag);
  endtask

  initial begin
    int     cursor;
    int     last;
    longint most_positive;
    longint most_negative;
    longint multiples [7];
    longint round_values [UNITS];
    bit     round_flags [UNITS];
    longint held_values [UNITS];

    watchdog_cycles = 0;
    error_count = 0;
    stated_count = 0;
    for (int t = 0; t < MAX_CYCLES; t++)
      plan[t] = idle_cycle();
    for (int t = 0; t < MAX_CYCLES + 8; t++)
      expect_valid[t] = 1'b0;

    // Reset, then preload zero into every unit
    for (int t = 0; t < 4; t++)
      plan[t].rst = 1'b1;
    plan_drain(5, PRELOAD_ZERO, 0, last);
    cursor = last + 3;

    // Residue checker cases, with single-bit errors of several multiples
    most_positive = 64'sd8192 * 63 * 128 * 128;
    most_negative = -64'sd8192 * 63 * 128 * 127;
    add_case(0, 1'b0);
    add_case(63, 1'b0);
    add_case(-63, 1'b0);
    add_case(most_positive, 1'b0);
    add_case(most_negative, 1'b0);
    add_case(-1, 1'b1);
    add_case(1, 1'b1);
    add_case(62, 1'b1);
    add_case(64, 1'b1);
    add_case(-62, 1'b1);
    add_case(-64, 1'b1);
    multiples = '{0, 63, -63, 63 * 12345, -63 * 99991, most_positive, most_negative};
    foreach (multiples[m])
      for (int b = 0; b < 34; b++)
        add_case(multiples[m] ^ (longint'(1) << b), 1'b1);
    while (case_values.size() % UNITS != 0)
      add_case(63 * longint'($urandom_range(100000)), 1'b0);
    for (int first = 0; first < case_values.size(); first += UNITS) begin
      for (int index = 0; index < UNITS; index++) begin
        round_values[index] = case_values[first + index];
        round_flags[index] = case_flags[first + index];
      end
      plan_checker_round(cursor, round_values, round_flags, last);
      cursor = last + 1 + int'($urandom_range(2));
    end

    // Random chunks with bubbles, gapped drains and mixed preloads
    for (int chunk = 0; chunk < 5; chunk++) begin
      plan_chunk(cursor, CHUNK_RANDOM, chunk, chunk == 0 ? 0 : 15, last);
      plan_drain(last + 2 + int'($urandom_range(4)), chunk == 4 ? PRELOAD_ZERO : PRELOAD_MIXED, 20, last);
      cursor = last + int'($urandom_range(3));
    end
    cursor = last + 1;

    // Extreme operands, 32 chunks back to back at the block-chunk period
    for (int chunk = 0; chunk < 32; chunk++) begin
      plan_chunk(cursor + PERIOD * chunk, CHUNK_EXTREME, chunk, 0, last);
      plan_drain(last + 2, chunk == 31 ? PRELOAD_ZERO : PRELOAD_RECIRCULATE, 0, last);
    end
    for (int index = 0; index < UNITS; index++) begin
      stated_value[drain_cycles[index] + 4] = longint'(8192 * 63) * extreme_act[unit_row(index)]
                                              * extreme_weight[unit_col(index)];
      stated_flag[drain_cycles[index] + 4] = 1'b0;
    end
    cursor = last + 1;

    // Fault on every product bit of every unit, 21 chunks back to back
    for (int chunk = 0; chunk < 21; chunk++) begin
      plan_chunk(cursor + PERIOD * chunk, CHUNK_FAULT, chunk, 0, last);
      plan_drain(last + 2, PRELOAD_ZERO, 0, last);
      for (int index = 0; index < UNITS; index++)
        stated_flag[drain_cycles[index] + 4] = 1'b1;
    end
    cursor = last + 4;

    // Abandoned chunk, then a rerun's preload in the next cycle
    // Steps without step_last leave D alone, so the discarded drain must return the abandoned chunk's preload.
    foreach (preload_values[index])
      preload_values[index] = random_multiple();
    held_values = preload_values;
    plan_drain(cursor, PRELOAD_VALUES, 0, last);
    plan_chunk(last, CHUNK_FAULT, 5, 0, last);
    cursor = drain_cycles[UNITS-1] + 120;
    for (int t = cursor; t <= last; t++)
      plan[t].step_valid = 1'b0;
    foreach (preload_values[index])
      preload_values[index] = random_multiple();
    plan_drain(cursor, PRELOAD_VALUES, 0, last);
    for (int index = 0; index < UNITS; index++)
      stated_value[drain_cycles[index] + 4] = held_values[index];
    plan_chunk(last, CHUNK_RANDOM, 4, 0, last);
    plan_drain(last + 2, PRELOAD_ZERO, 0, last);
    cursor = last + 4;

    // Mid-chunk reset drops a final step and a drain offered with rst
    plan_chunk(cursor, CHUNK_RANDOM, 0, 0, last);
    cursor += 100;
    for (int t = cursor; t <= last; t++)
      plan[t].step_valid = 1'b0;
    plan[cursor].rst = 1'b1;
    plan[cursor].step_valid = 1'b1;
    plan[cursor].step_last = 1'b1;
    plan[cursor].drain_valid = 1'b1;
    foreach (preload_values[index])
      preload_values[index] = random_psum();
    plan_drain(cursor + 1, PRELOAD_VALUES, 0, last);
    plan_chunk(last, CHUNK_RANDOM, 1, 0, last);
    plan_drain(last + 2, PRELOAD_VALUES, 0, last);
    cursor = last + 3;

    // Reset in mid-drain with flagged psums in flight
    plan_drain(cursor, PRELOAD_ZERO, 0, last);
    for (int t = drain_cycles[6]; t <= last; t++)
      plan[t].drain_valid = 1'b0;
    plan[drain_cycles[6]].rst = 1'b1;
    plan[drain_cycles[6]].drain_valid = 1'b1;
    foreach (preload_values[index])
      preload_values[index] = random_multiple();
    plan_drain(drain_cycles[6] + 1, PRELOAD_VALUES, 0, last);
    plan_drain(last + 1, PRELOAD_ZERO, 0, last);
    cursor = last + 3;

    // Long reset, then a step in the first cycle after it
    for (int t = cursor; t < cursor + 4; t++)
      plan[t].rst = 1'b1;
    plan_chunk(cursor + 4, CHUNK_RANDOM, 2, 10, last);
    plan_drain(last + 2, PRELOAD_ZERO, 10, last);
    plan_end = last + 10;
    if (plan_end >= MAX_CYCLES) begin
      $display("BENCH FAIL plan of %0d cycles exceeds %0d", plan_end, MAX_CYCLES);
      $finish;
    end

    // RUN
    scan_en = 1'b0;
    scan_in = 2'b00;
    model_count = 0;
    last_psum_out = '0;
    for (int t = 0; t < plan_end; t++) begin
      cycle_now = t;
      rst = plan[t].rst;
      step_valid = plan[t].step_valid;
      step_first = plan[t].step_first;
      step_last = plan[t].step_last;
      act_in = plan[t].act;
      weight_in = plan[t].weight;
      fault_en = plan[t].fault_en;
      fault_row = plan[t].fault_row;
      fault_col = plan[t].fault_col;
      fault_bit = plan[t].fault_bit;
      drain_valid = plan[t].drain_valid;
      preload_sel = plan[t].preload_sel;
      preload_in = plan[t].preload_in;
      @(posedge clk);
      model_edge(t);
      @(negedge clk);
      cycle_now = t + 1;
      if (t + 1 >= CHECK_FROM)
        check_outputs(t + 1);
      else
        last_psum_out = psum_out;
    end

    $display("cycles %0d, psums %0d, flagged %0d, stated checks %0d of %0d, errors %0d", plan_end,
             psum_count, flag_count, stated_count, stated_value.size() + stated_flag.size(), error_count);
    if (stated_count != stated_value.size() + stated_flag.size())
      report_error("some stated cases were never reached");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
