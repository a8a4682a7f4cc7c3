`timescale 1ns/1ps

module neva_mac_tb;
  import neva_mac_tb_pkg::*;

  // result port receiver
  localparam int RES_HIGH = 0;
  localparam int RES_RANDOM = 1;
  localparam int RES_BURSTY = 2;
  localparam int RES_LOW = 3;

  // DUT
  logic clk = 1'b0;
  logic rst_n;
  logic fill_valid;
  logic [511:0] fill_data;
  logic fill_ready;
  logic res_valid;
  logic [279:0] res_data;
  logic res_ready;
  logic err_flag;
  logic [15:0] err_replay_count;
  logic pt_in_valid;
  logic [511:0] pt_in_data;
  logic pt_out_valid;
  logic [511:0] pt_out_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  neva_mac dut (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .err_flag(err_flag),
    .err_replay_count(err_replay_count),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name;
  int seed;
  real period_ns;
  int cycle;
  int max_cycles;
  int error_count;
  bit finished;
  bit running = 1'b0;

  reference_model model;
  stream_builder stream;
  random_source cycle_random;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("%0d fill beats and %0d result beats checked, %0d replays and %0d kept flags expected",
             fill_beats, result_beats, model.total_replays, model.kept_flags);
    $display("run %s ended at cycle %0d with %0d errors", test_name, cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= 20)
      finish_run();
  endtask

  // CLOCK
  real high_ns;
  real low_ns;

  task automatic run_clock();
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  endtask

  // STIMULUS
  bit fill_taken;
  bit flush_fill;
  bit junk_inputs;
  bit fill_junk;
  int fill_rate;
  int fill_drop;
  int res_mode;
  int res_rate;
  int pt_rate;
  int burst_left;
  bit burst_low;

  always @(negedge clk)
    if (running)
      drive_inputs();

  task automatic drive_inputs();
    if (fill_taken && stream.beats.size() > 0)
      void'(stream.beats.pop_front());
    fill_taken = 0;
    if (flush_fill) begin
      stream.beats.delete();
      flush_fill = 0;
    end

    // fill port
    if (junk_inputs) begin
      fill_valid = cycle_random.below(2) == 1;
      fill_data = cycle_random.beat();
    end else if (stream.beats.size() == 0) begin
      fill_valid = 0;
      if (fill_junk)
        fill_data = cycle_random.beat();
    end else if (fill_valid && cycle_random.below(100) >= fill_drop) begin
      fill_data = stream.beats[0];
    end else if (!fill_valid && cycle_random.below(100) < fill_rate) begin
      fill_valid = 1;
      fill_data = stream.beats[0];
    end else begin
      fill_valid = 0;
      if (fill_junk)
        fill_data = cycle_random.beat();
    end

    // result port
    if (junk_inputs) begin
      res_ready = cycle_random.below(2) == 1;
    end else begin
      case (res_mode)
        RES_HIGH: res_ready = 1;
        RES_RANDOM: res_ready = cycle_random.below(100) < res_rate;
        RES_BURSTY: begin
          if (burst_left == 0) begin
            burst_low = !burst_low;
            burst_left = burst_low ? 100 + cycle_random.below(500) : 5 + cycle_random.below(40);
          end
          burst_left--;
          res_ready = !burst_low && cycle_random.below(100) < 80;
        end
        default: res_ready = 0;
      endcase
    end

    // pass-through and scan
    pt_in_valid = cycle_random.below(100) < pt_rate;
    pt_in_data = cycle_random.beat();
    scan_in = 16'(cycle_random.next());
    scan_en = 0;
  endtask

  // MONITOR
  bit episode;
  bit release_seen;
  int edge_low;
  int edge_high;
  bit reset_acted;
  bit pt_armed;
  bit pt_known;
  bit pt_valid_last;
  bit [511:0] pt_data_last;
  bit res_valid_last;
  bit res_ready_last;
  bit [279:0] res_data_last;
  bit judged_last;
  int count_last;
  int clear_flag_cycle;
  int clear_count_cycle;
  int last_activity;
  int first_take_after_release;
  int beats_since_reset;
  int fill_beats;
  int result_beats;
  bit mismatch_shown;
  int job_first_beat[64];
  bit case_active;
  bit [279:0] case_expect[$];

  always @(posedge clk)
    if (running)
      check_edge();

  function automatic bit work_pending();
    return stream.beats.size() > 0 || model.busy();
  endfunction

  task automatic show_mismatch(bit [279:0] got, bit [279:0] want);
    for (int t = 0; t < TILES; t++)
      if (got[34*t +: 34] != want[34*t +: 34])
        $display("  tile %0d psum %0d, expected %0d (difference %0d)", t, signed34(got[34*t +: 34]),
                 signed34(want[34*t +: 34]), signed34(got[34*t +: 34]) - signed34(want[34*t +: 34]));
    if (got[279:272] != want[279:272])
      $display("  status %b, expected %b", got[279:272], want[279:272]);
  endtask

  // Everything here reads the values that the design saw at this edge, because
  // the bench drives its inputs on the falling edge.
  task automatic check_edge();
    bit ports_off;
    bit errors_off;
    bit settling;
    bit in_reset;
    bit fill_move;
    bit res_move;

    cycle++;
    fill_move = fill_valid && fill_ready;
    res_move = res_valid && res_ready;

    // reset edges e0 and e1
    if (!rst_n) begin
      if (!episode || release_seen) begin
        episode = 1;
        release_seen = 0;
        edge_low = cycle;
      end
    end else if (episode && !release_seen) begin
      release_seen = 1;
      edge_high = cycle;
      first_take_after_release = 0;
    end
    ports_off = episode && cycle >= edge_low + 3 && (!release_seen || cycle <= edge_high + 4);
    errors_off = episode && cycle >= edge_low + 4 && (!release_seen || cycle <= edge_high + 4);
    settling = episode && cycle >= edge_low + 1 && cycle <= edge_low + 3;
    in_reset = episode && cycle >= edge_low + 1 && (!release_seen || cycle <= edge_high + 4);

    // pass-through, which has no reset
    if (pt_armed) begin
      if (pt_out_valid !== pt_valid_last)
        fail($sformatf("pt_out_valid %b, pt_in_valid was %b", pt_out_valid, pt_valid_last));
      if (pt_known && pt_out_data !== pt_data_last)
        fail("pt_out_data differs from the last valid pt_in_data");
    end
    pt_armed = 1;
    pt_valid_last = pt_in_valid;
    if (pt_in_valid) begin
      pt_data_last = pt_in_data;
      pt_known = 1;
    end

    if (reset_acted) begin
      // ports closed through reset
      if (ports_off && fill_ready !== 1'b0)
        fail($sformatf("fill_ready is 1 at edge e0+%0d of a reset", cycle - edge_low));
      if (ports_off && res_valid !== 1'b0)
        fail($sformatf("res_valid is 1 at edge e0+%0d of a reset", cycle - edge_low));
      if (errors_off && (err_flag !== 1'b0 || err_replay_count !== 16'd0))
        fail($sformatf("err_flag %b err_replay_count %0d at edge e0+%0d of a reset", err_flag,
                       err_replay_count, cycle - edge_low));

      // a result beat on offer holds until taken
      if (judged_last && res_valid_last && !res_ready_last && !in_reset) begin
        if (res_valid !== 1'b1)
          fail("res_valid dropped before the beat was taken");
        else if (res_data !== res_data_last)
          fail("res_data changed while res_valid was high and res_ready low");
      end

      // result beats in order, in every cycle they are offered
      if (res_valid === 1'b1 && !ports_off) begin
        if (model.expect_beat.size() == 0) begin
          fail("res_valid is high with no result due");
        end else if (res_data !== model.expect_beat[0] && !mismatch_shown) begin
          fail($sformatf("result beat of job %0d block %0d beat %0d differs", model.expect_job[0],
                         model.expect_index[0] / BLOCK_BEATS, model.expect_index[0] % BLOCK_BEATS));
          show_mismatch(res_data, model.expect_beat[0]);
          mismatch_shown = 1;
        end
      end

      if (fill_move) begin
        fill_taken = 1;
        last_activity = cycle;
        beats_since_reset++;
        fill_beats++;
        if (release_seen && first_take_after_release == 0)
          first_take_after_release = cycle;
        model.accept(fill_data);
        if (model.cleared_flag)
          clear_flag_cycle = cycle;
        if (model.cleared_count)
          clear_count_cycle = cycle;
        model.cleared_flag = 0;
        model.cleared_count = 0;
      end

      if (res_move && model.expect_beat.size() > 0) begin
        last_activity = cycle;
        result_beats++;
        mismatch_shown = 0;
        if (case_active) begin
          if (case_expect.size() == 0) begin
            fail("result beat beyond the end of the case file");
          end else begin
            if (res_data !== case_expect[0]) begin
              fail("result beat differs from the case file");
              show_mismatch(res_data, case_expect[0]);
            end
            void'(case_expect.pop_front());
          end
        end
        if (model.expect_index[0] == 0 && model.expect_job[0] < 64)
          job_first_beat[model.expect_job[0]] = cycle;
        model.take_result();
      end

      // error outputs against what the accepted jobs allow
      if (!errors_off && !settling) begin
        if (cycle > clear_count_cycle + 1) begin
          if (int'(err_replay_count) > model.replay_upper)
            fail($sformatf("err_replay_count %0d, at most %0d replays possible", err_replay_count,
                           model.replay_upper));
          if (int'(err_replay_count) < model.replay_lower)
            fail($sformatf("err_replay_count %0d, at least %0d replays done", err_replay_count,
                           model.replay_lower));
          if (int'(err_replay_count) < count_last && cycle > clear_count_cycle + 2)
            fail($sformatf("err_replay_count fell from %0d to %0d", count_last, err_replay_count));
        end
        if (cycle > clear_flag_cycle + 1) begin
          if (err_flag === 1'b1 && !model.flag_upper)
            fail("err_flag is 1 with no kept flag");
          if (err_flag !== 1'b1 && model.flag_lower)
            fail("err_flag is 0 after a block with a kept flag was sent");
        end
      end
      count_last = int'(err_replay_count);
    end

    // reset takes effect
    if (episode && cycle == edge_low + 3) begin
      model.reset();
      reset_acted = 1;
      count_last = 0;
      beats_since_reset = 0;
      mismatch_shown = 0;
      last_activity = cycle;
    end

    res_valid_last = res_valid;
    res_ready_last = res_ready;
    res_data_last = res_data;
    judged_last = reset_acted;

    // watchdogs
    if (reset_acted && !ports_off && work_pending() && cycle - last_activity > 8000) begin
      fail($sformatf("no fill or result beat moved for 8000 cycles, %0d beats to send, %0d results due",
                     stream.beats.size(), model.expect_beat.size()));
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_run();
    end
  endtask

  // TEST STEPS
  task automatic tick();
    @(negedge clk);
  endtask

  task automatic send(bit with_config, bit [1:0] limit, bit clear_flag, bit clear_count, int order,
                      bit full_weight_packets);
    stream.build(with_config, limit, clear_flag, clear_count, order, full_weight_packets);
    if (stream.order_broken)
      fail("stream builder found no packet that keeps the ordering rules");
  endtask

  function automatic bit idle();
    return stream.beats.size() == 0 && !fill_valid && !model.busy();
  endfunction

  task automatic wait_idle();
    while (!idle() && !finished)
      tick();
    repeat (24) tick();
    if (int'(err_replay_count) != model.replay_upper)
      fail($sformatf("err_replay_count %0d when idle, expected %0d", err_replay_count, model.replay_upper));
    if (err_flag !== model.flag_upper)
      fail($sformatf("err_flag %b when idle, expected %b", err_flag, model.flag_upper));
  endtask

  // Guards the intent of a directed step: the model must agree with it.
  task automatic expect_errors(bit flag, int count);
    if (model.flag_upper != flag || model.replay_upper != count)
      fail($sformatf("step expects err_flag %b and %0d replays, the model gives %b and %0d", flag, count,
                     model.flag_upper, model.replay_upper));
  endtask

  task automatic async_delay();
    #(period_ns * (0.05 + 0.35 * real'(cycle_random.below(1000)) / 1000.0));
  endtask

  // Asserts rst_n between two edges, holds it for exactly the given number of
  // rising edges and returns when the fill port may open.
  task automatic apply_reset(int low_edges);
    tick();
    async_delay();
    rst_n = 0;
    $display("reset at cycle %0d: fill_valid %b, %0d payload beats left in the packet, %0d result beats due",
             cycle, fill_valid, model.packet_left, model.expect_beat.size());
    repeat (low_edges) @(posedge clk);
    tick();
    flush_fill = 1;
    async_delay();
    rst_n = 1;
    while (!(release_seen && cycle >= edge_high + 4))
      tick();
  endtask

  task automatic start_reset();
    rst_n = 0;
    repeat (6) @(posedge clk);
    tick();
    async_delay();
    rst_n = 1;
    while (!(release_seen && cycle >= edge_high + 4))
      tick();
  endtask

  task automatic traffic(int fill_percent, int drop_percent, int res, int res_percent, int pt_percent);
    fill_rate = fill_percent;
    fill_drop = drop_percent;
    res_mode = res;
    res_rate = res_percent;
    pt_rate = pt_percent;
  endtask

  // The first beat after a release must not move before edge e1+5. The bench
  // offers a beat from the release on and also expects the port to open within
  // 16 edges, a bound that the specification does not give.
  task automatic check_first_access();
    int offset;
    offset = first_take_after_release - edge_high;
    $display("first fill beat after reset moved at edge e1+%0d", offset);
    if (first_take_after_release == 0 || offset < 5)
      fail($sformatf("first fill beat after reset at edge e1+%0d", offset));
    else if (offset > 16)
      fail($sformatf("fill port opened only at edge e1+%0d", offset));
  endtask

  // TESTS
  task automatic test_smoke();
    start_reset();
    stream.add_job(1, 1, DATA_RANDOM);
    send(0, 0, 0, 0, ORDER_ALTERNATE, 1);
    wait_idle();
    expect_errors(0, 0);
  endtask

  task automatic test_workload();
    int interval;
    traffic(100, 0, RES_HIGH, 100, 50);
    start_reset();
    stream.add_job(1, 32, DATA_RANDOM);
    stream.add_job(1, 32, DATA_RANDOM);
    send(0, 0, 0, 0, ORDER_ALTERNATE, 1);
    wait_idle();
    expect_errors(0, 0);
    interval = job_first_beat[1] - job_first_beat[0];
    if (interval % 32 == 0)
      $display("FIGURE cycles_per_block %0d", interval / 32);
    else
      $display("FIGURE cycles_per_block %0.2f", real'(interval) / 32.0);
  endtask

  task automatic test_multiblock();
    traffic(75, 20, RES_RANDOM, 80, 40);
    fill_junk = 1;
    stream.header_noise = 1;
    start_reset();
    stream.add_job(2, 1, DATA_RANDOM);
    stream.add_job(2, 3, DATA_SPARSE);
    stream.add_job(3, 2, DATA_RANDOM);
    send(0, 0, 0, 0, ORDER_RANDOM, 0);
    stream.add_job(4, 1, DATA_RANDOM);
    stream.add_job(4, 3, DATA_RANDOM);
    send(0, 0, 0, 0, ORDER_WEIGHT_FIRST, 0);
    stream.add_job(3, 3, DATA_SPARSE);
    stream.add_job(2, 2, DATA_RANDOM);
    send(0, 0, 0, 0, ORDER_ALTERNATE, 1);
    wait_idle();
    expect_errors(0, 0);
  endtask

  task automatic test_extremes();
    traffic(100, 0, RES_RANDOM, 70, 30);
    start_reset();
    stream.add_job(1, 32, DATA_EXTREME);
    stream.add_job(1, 1, DATA_CHECKER);
    stream.add_job(3, 2, DATA_CHECKER);
    stream.add_job(2, 1, DATA_EXTREME);
    send(0, 0, 0, 0, ORDER_ALTERNATE, 1);
    wait_idle();
    expect_errors(0, 0);
    if (model.largest_seen != LARGEST_PSUM)
      fail($sformatf("largest psum of the run is %0d, not %0d", model.largest_seen, LARGEST_PSUM));
    if (model.smallest_seen != SMALLEST_PSUM)
      fail($sformatf("smallest psum of the run is %0d, not %0d", model.smallest_seen, SMALLEST_PSUM));
    if (model.minus63_seen == 0 || model.plus63_seen == 0)
      fail("no psum of exactly -63 and +63 was checked");
  endtask

  task automatic test_backpressure();
    traffic(90, 10, RES_BURSTY, 0, 40);
    start_reset();
    stream.add_job(1, 2, DATA_RANDOM);
    stream.add_job(2, 1, DATA_RANDOM);
    stream.add_job(4, 1, DATA_RANDOM);
    stream.add_job(1, 1, DATA_RANDOM);
    stream.add_job(3, 1, DATA_RANDOM);
    stream.add_job(1, 3, DATA_RANDOM);
    stream.add_job(2, 2, DATA_RANDOM);
    send(0, 0, 0, 0, ORDER_RANDOM, 0);
    wait_idle();
    expect_errors(0, 0);

    // slow receiver, so result reads meet the preload reads of later blocks
    traffic(100, 0, RES_RANDOM, 3, 40);
    stream.add_job(4, 2, DATA_RANDOM);
    stream.add_job(3, 1, DATA_RANDOM);
    stream.add_job(4, 1, DATA_RANDOM);
    send(0, 0, 0, 0, ORDER_ALTERNATE, 1);
    wait_idle();
    expect_errors(0, 0);
  endtask

  task automatic test_faults();
    int clear_at;
    int kept_before;
    traffic(90, 5, RES_RANDOM, 90, 40);
    start_reset();

    // mode 1 at limit 1: one replay, clean results
    stream.add_faulty_job(1, 2, DATA_RANDOM, fault_at(1, 2, 1, 3, 7, 17, 1, 0));
    send(1, 1, 0, 0, ORDER_ALTERNATE, 1);
    wait_idle();
    expect_errors(0, 1);

    // mode 1 at limit 0: the sign-bit error is kept
    stream.add_faulty_job(2, 1, DATA_RANDOM, fault_at(1, 6, 3, 0, 20, 255, 0, 1));
    send(1, 0, 0, 0, ORDER_RANDOM, 0);
    wait_idle();
    expect_errors(1, 1);

    // clear both error outputs
    clear_at = cycle;
    send(1, 3, 1, 1, ORDER_ALTERNATE, 1);
    wait_idle();
    if (clear_flag_cycle <= clear_at || clear_count_cycle <= clear_at)
      fail("clearing CONFIG packet was not taken");
    expect_errors(0, 0);

    // mode 2 on bit 0 at limit 3: three replays, then kept
    stream.add_faulty_job(1, 1, DATA_RANDOM, fault_at(2, 0, 0, 0, 0, 0, 0, 0));
    send(0, 0, 0, 0, ORDER_ALTERNATE, 1);
    wait_idle();
    expect_errors(1, 3);

    // stuck bit over 32 chunks at limit 0
    kept_before = model.kept_flags;
    stream.add_faulty_job(1, 32, DATA_RANDOM, fault_at(3, 3, 2, 2, 12, 128, 0, 0));
    send(1, 0, 1, 1, ORDER_ALTERNATE, 1);
    wait_idle();
    if (model.kept_flags - kept_before < 16 || model.replay_upper != 0)
      fail($sformatf("stuck fault at limit 0 kept %0d flags with %0d replays", model.kept_flags - kept_before,
                     model.replay_upper));

    // stuck bit over 32 chunks at limit 3
    stream.add_faulty_job(1, 32, DATA_RANDOM, fault_at(3, 4, 1, 1, 9, 3, 0, 0));
    send(1, 3, 1, 1, ORDER_ALTERNATE, 1);
    wait_idle();
    if (model.replay_upper < 48)
      fail($sformatf("stuck fault at limit 3 gave only %0d replays", model.replay_upper));

    // last block of a bank with fill traffic pending behind it
    stream.add_faulty_job(4, 2, DATA_RANDOM, fault_at(1, 7, 0, 3, 3, 200, 0, 3));
    stream.add_faulty_job(4, 1, DATA_RANDOM, fault_at(0, 0, 0, 0, 0, 0, 0, 0));
    stream.add_faulty_job(4, 2, DATA_RANDOM, fault_at(2, 1, 2, 1, 15, 64, 1, 3));
    send(1, 1, 1, 1, ORDER_RANDOM, 0);
    wait_idle();
    expect_errors(1, 2);

    // last chunk of a job while the result port is stalled
    traffic(90, 5, RES_LOW, 0, 40);
    stream.add_faulty_job(2, 2, DATA_RANDOM, fault_at(1, 5, 3, 2, 19, 250, 1, 1));
    send(1, 1, 1, 1, ORDER_ALTERNATE, 1);
    while (stream.beats.size() > 0 && !finished)
      tick();
    repeat (1500) tick();
    traffic(90, 5, RES_RANDOM, 60, 40);
    wait_idle();
    expect_errors(0, 1);
  endtask

  task automatic test_reset();
    // random start, then a reset of the minimum length
    traffic(100, 0, RES_RANDOM, 70, 60);
    junk_inputs = 1;
    rst_n = 1;
    repeat (24) tick();
    junk_inputs = 0;
    stream.add_job(1, 1, DATA_RANDOM);
    send(0, 0, 0, 0, ORDER_ALTERNATE, 1);
    tick();
    async_delay();
    rst_n = 0;
    repeat (4) @(posedge clk);
    tick();
    async_delay();
    rst_n = 1;
    wait_idle();
    check_first_access();
    expect_errors(0, 0);

    // set err_flag, then a reset alone when idle
    stream.add_faulty_job(1, 1, DATA_RANDOM, fault_at(1, 1, 0, 0, 4, 9, 0, 0));
    send(1, 0, 0, 0, ORDER_ALTERNATE, 1);
    wait_idle();
    expect_errors(1, 0);
    apply_reset(4 + cycle_random.below(3));

    // replay limit back at 1
    stream.add_faulty_job(1, 1, DATA_RANDOM, fault_at(1, 0, 3, 3, 11, 31, 0, 0));
    send(0, 0, 0, 0, ORDER_ALTERNATE, 1);
    wait_idle();
    check_first_access();
    expect_errors(0, 1);

    // reset in the middle of a weight packet
    traffic(70, 10, RES_RANDOM, 70, 60);
    stream.add_job(2, 2, DATA_RANDOM);
    send(0, 0, 0, 0, ORDER_RANDOM, 0);
    while (!(model.packet_kind == TYPE_WEIGHT && model.packet_left >= 2 && beats_since_reset > 150) && !finished)
      tick();
    apply_reset(4);
    stream.add_job(1, 1, DATA_RANDOM);
    send(0, 0, 0, 0, ORDER_ALTERNATE, 1);
    wait_idle();
    check_first_access();

    // reset while a block leaves and the next job is offered
    traffic(100, 0, RES_RANDOM, 60, 60);
    stream.add_job(2, 1, DATA_RANDOM);
    stream.add_job(1, 4, DATA_RANDOM);
    send(0, 0, 0, 0, ORDER_ALTERNATE, 1);
    while (!(model.expect_beat.size() > 0 && model.expect_index[0] % BLOCK_BEATS >= 3 && fill_valid) && !finished)
      tick();
    apply_reset(4);
    stream.add_job(2, 1, DATA_RANDOM);
    send(0, 0, 0, 0, ORDER_ALTERNATE, 1);
    wait_idle();
    check_first_access();
    expect_errors(0, 0);
  endtask

  // Every job gets its own FAULT packet, mode 0 when clean, so no step depends
  // on whether an armed fault outlives the job that took it.
  task automatic test_random();
    int batches;
    traffic(60 + cycle_random.below(41), cycle_random.below(20), RES_RANDOM, 50 + cycle_random.below(51),
            cycle_random.below(100));
    fill_junk = 1;
    stream.header_noise = 1;
    stream.garbage_rate = 3;
    start_reset();
    batches = 3 + stream.random.below(2);
    for (int n = 0; n < batches; n++) begin
      int jobs;
      jobs = 1 + stream.random.below(3);
      for (int j = 0; j < jobs; j++) begin
        int blocks;
        int chunks;
        fault_t fault;
        blocks = 1 + stream.random.below(4);
        chunks = 1 + stream.random.below(stream.random.below(4) == 0 ? 8 : 3);
        fault = '0;
        if (stream.random.below(2) == 1)
          fault = fault_at(1 + stream.random.below(3), stream.random.below(8), stream.random.below(4),
                           stream.random.below(4), stream.random.below(21), stream.random.below(256),
                           stream.random.below(chunks), stream.random.below(blocks));
        stream.add_faulty_job(blocks, chunks, stream.random.below(4), fault);
      end
      res_mode = stream.random.below(3) == 0 ? RES_BURSTY : RES_RANDOM;
      send(1, 2'(stream.random.below(4)), stream.random.below(2) == 1, stream.random.below(2) == 1,
           stream.random.below(3), stream.random.below(2) == 1);
      wait_idle();
    end
  endtask

  bit [511:0] case_beats[4096];
  bit [279:0] case_results[256];
  bit [31:0] case_info[4];

  task automatic test_cases();
    string names[2];
    names[0] = "tests/cases/kept_fault";
    names[1] = "tests/cases/replay_limit";
    traffic(85, 10, RES_RANDOM, 75, 50);
    start_reset();
    foreach (names[c]) begin
      for (int i = 0; i < 4; i++)
        case_info[i] = 0;
      $readmemh({names[c], ".info.hex"}, case_info);
      if (case_info[0] == 0 || case_info[0] > 4096 || case_info[1] == 0 || case_info[1] > 256) begin
        fail($sformatf("case %s: info file missing or out of range", names[c]));
        return;
      end
      $readmemh({names[c], ".fill.hex"}, case_beats, 0, case_info[0] - 1);
      $readmemh({names[c], ".result.hex"}, case_results, 0, case_info[1] - 1);
      for (int i = 0; i < int'(case_info[1]); i++)
        case_expect.push_back(case_results[i]);
      for (int i = 0; i < int'(case_info[0]); i++)
        stream.beats.push_back(case_beats[i]);
      case_active = 1;
      wait_idle();
      case_active = 0;
      if (case_expect.size() != 0)
        fail($sformatf("case %s: %0d result beats missing", names[c], case_expect.size()));
      case_expect.delete();
      if (err_flag !== case_info[2][0] || int'(err_replay_count) != int'(case_info[3]))
        fail($sformatf("case %s: err_flag %b err_replay_count %0d, expected %0d and %0d", names[c], err_flag,
                       err_replay_count, case_info[2], case_info[3]));
    end
  endtask

  // MAIN
  initial begin
    bit [63:0] name_hash;
    bit [63:0] mixed;

    cycle = 0;
    max_cycles = 1000;
    error_count = 0;
    finished = 0;
    episode = 0;
    release_seen = 0;
    edge_low = 0;
    edge_high = 0;
    reset_acted = 0;
    pt_armed = 0;
    pt_known = 0;
    judged_last = 0;
    count_last = 0;
    clear_flag_cycle = 0;
    clear_count_cycle = 0;
    last_activity = 0;
    first_take_after_release = 0;
    beats_since_reset = 0;
    fill_beats = 0;
    result_beats = 0;
    mismatch_shown = 0;
    case_active = 0;
    fill_taken = 0;
    flush_fill = 0;
    junk_inputs = 0;
    fill_junk = 0;
    burst_left = 0;
    burst_low = 0;
    for (int j = 0; j < 64; j++)
      job_first_beat[j] = 0;
    traffic(100, 0, RES_HIGH, 100, 50);

    rst_n = 0;
    fill_valid = 0;
    fill_data = '0;
    res_ready = 0;
    pt_in_valid = 0;
    pt_in_data = '0;
    scan_en = 0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));

    name_hash = 64'hcbf29ce484222325;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = (name_hash ^ 64'(test_name[i])) * 64'h100000001b3;
    mixed = name_hash ^ (64'(seed) * 64'h9e3779b97f4a7c15);
    model = new();
    stream = new(mixed);
    cycle_random = new(~mixed);
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    running = 1;
    fork
      run_clock();
    join_none

    case (test_name)
      "smoke": begin
        max_cycles = 5000;
        test_smoke();
      end
      "workload": begin
        max_cycles = 30000;
        test_workload();
      end
      "multiblock": begin
        max_cycles = 30000;
        test_multiblock();
      end
      "extremes": begin
        max_cycles = 30000;
        test_extremes();
      end
      "backpressure": begin
        max_cycles = 30000;
        test_backpressure();
      end
      "faults": begin
        max_cycles = 90000;
        test_faults();
      end
      "reset": begin
        max_cycles = 20000;
        test_reset();
      end
      "random": begin
        max_cycles = 60000;
        test_random();
      end
      "cases": begin
        max_cycles = 10000;
        test_cases();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
