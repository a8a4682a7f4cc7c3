`timescale 1ns/1ps

module neva_mac_tb;
  import neva_mac_tb_pkg::*;

  // result port receiver
  localparam int RES_HIGH = 0;
  localparam int RES_RANDOM = 1;
  localparam int RES_BURSTY = 2;
  localparam int RES_LOW = 3;

  // A preload holds the psum read port for 16 cycles. The 4 more cover the read
  // and the output register, which the specification leaves open.
  localparam int RESULT_GAP_MAX = 20;

  // Resets swept back from the first result beat of a job. The 32 edges cover
  // the 16 drain cycles, the check window of at most 6 and the result read.
  localparam int DRAIN_SWEEP = 32;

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
    $display("longest wait for the next beat of a block: %0d cycles", gap_max);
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

  int offered_index;                  // stream position of the beat on the fill port, -1 for none
  int hold_index;
  int hold_until;

  always @(negedge clk)
    if (running)
      drive_inputs();

  task automatic drive_inputs();
    if (fill_taken && stream.beats.size() > 0)
      stream.take();
    fill_taken = 0;
    if (flush_fill) begin
      stream.flush();
      flush_fill = 0;
    end

    // fill port
    if (junk_inputs) begin
      fill_valid = cycle_random.below(2) == 1;
      fill_data = cycle_random.beat();
    end else if (stream.beats.size() == 0 || stream.consumed == hold_index && cycle < hold_until) begin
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

    offered_index = fill_valid && !junk_inputs ? stream.consumed : -1;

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
  bit gap_open;
  int result_gap;
  int gap_max;

  // protocol case observations
  bit record_moves;
  int moved_cycle[int];
  bit [279:0] recorded[$];
  bit result_offered;
  int offer_cycle;
  int rise_cycle;
  int rise_offered;
  bit rise_fill_held;
  bit rise_res_ready;
  bit rise_res_valid;
  bit hang_watch;
  int hang_first;
  int hang_last;
  int hang_held;
  bit hang_passed;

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

      // next beat of a block within the read wait of a preload
      if (gap_open) begin
        if (in_reset) begin
          gap_open = 0;
        end else if (res_valid === 1'b1) begin
          gap_open = 0;
          if (result_gap > gap_max)
            gap_max = result_gap;
        end else if (++result_gap > RESULT_GAP_MAX) begin
          fail($sformatf("next result beat of the block not offered %0d cycles after the last one moved",
                         result_gap));
          gap_open = 0;
        end
      end

      if (res_valid === 1'b1 && !result_offered) begin
        result_offered = 1;
        offer_cycle = cycle;
      end

      if (hang_watch) begin
        if (fill_move && offered_index >= hang_last)
          hang_passed = 1;
        if (fill_valid && fill_ready === 1'b0 && offered_index >= hang_first && offered_index <= hang_last)
          hang_held++;
        else
          hang_held = 0;
      end

      if (fill_move && record_moves && offered_index >= 0)
        moved_cycle[offered_index] = cycle;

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
        recorded.push_back(res_data);
        gap_open = model.expect_index[0] % BLOCK_BEATS != BLOCK_BEATS - 1;
        result_gap = 0;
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
      if (!errors_off && !settling && int'(err_replay_count) > count_last && cycle > clear_count_cycle + 1) begin
        rise_cycle = cycle;
        rise_offered = offered_index;
        rise_fill_held = fill_valid && fill_ready === 1'b0;
        rise_res_ready = res_ready;
        rise_res_valid = res_valid === 1'b1;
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
      gap_open = 0;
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
    if (stream.rules.broken_rule != 0)
      fail($sformatf("stream breaks source rule %0d: %s", stream.rules.broken_rule, stream.rules.broken_note));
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
    int sweep_start;
    int result_lead;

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

    // time from sending a job to its first result beat
    traffic(100, 0, RES_HIGH, 100, 60);
    apply_reset(4);
    stream.add_job(1, 1, DATA_RANDOM);
    send(0, 0, 0, 0, ORDER_ALTERNATE, 1);
    sweep_start = cycle;
    result_offered = 0;
    while (!result_offered && !finished)
      tick();
    result_lead = offer_cycle - sweep_start;
    wait_idle();
    apply_reset(4);

    // reset at each edge of the drain and check window of a job's last chunk
    for (int lead = DRAIN_SWEEP; lead >= 1; lead--) begin
      stream.add_job(1, 1, DATA_RANDOM);
      send(0, 0, 0, 0, ORDER_ALTERNATE, 1);
      sweep_start = cycle;
      while (cycle < sweep_start + result_lead - lead && !finished)
        tick();
      apply_reset(4);
    end
    stream.add_job(1, 2, DATA_RANDOM);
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
        stream.put(case_beats[i]);
      if (stream.rules.broken_rule != 0)
        fail($sformatf("case %s breaks source rule %0d: %s", names[c], stream.rules.broken_rule,
                       stream.rules.broken_note));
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

  // PROTOCOL CASES
  string case_name;

  task automatic begin_case(string name);
    case_name = name;
    recorded.delete();
    result_offered = 0;
    rise_cycle = 0;
    $display("case %s: starts at cycle %0d", name, cycle);
  endtask

  task automatic case_fail(string message);
    fail($sformatf("case %s: %s", case_name, message));
  endtask

  task automatic wait_cycles_until_moved(int index, int limit);
    int deadline;
    deadline = cycle + limit;
    while (!moved_cycle.exists(index) && cycle < deadline && !finished)
      tick();
  endtask

  task automatic expect_source(int rule);
    if (stream.rules.broken_rule != rule)
      case_fail($sformatf("stream breaks source rule %0d (%s), the case needs %0d", stream.rules.broken_rule,
                          stream.rules.broken_note, rule));
    else if (rule != 0)
      $display("case %s: source rule %0d broken as intended, %s", case_name, rule, stream.rules.broken_note);
  endtask

  task automatic expect_outputs(bit flag, int count);
    if (err_flag !== flag || int'(err_replay_count) != count)
      case_fail($sformatf("err_flag %b err_replay_count %0d, expected %b and %0d", err_flag, err_replay_count,
                          flag, count));
  endtask

  task automatic check_block(int first, bit [7:0] status, int fault_tile, int fault_beat, bit fault_shows);
    bit [279:0] beats[BLOCK_BEATS];
    string problem;
    if (recorded.size() < first + BLOCK_BEATS) begin
      case_fail($sformatf("%0d result beats, at least %0d expected", recorded.size(), first + BLOCK_BEATS));
      return;
    end
    for (int i = 0; i < BLOCK_BEATS; i++)
      beats[i] = recorded[first + i];
    problem = block_problem(beats, status, fault_tile, fault_beat, fault_shows);
    if (problem != "")
      case_fail($sformatf("block at result beat %0d: %s", first, problem));
  endtask

  task automatic expect_blocks(int blocks);
    if (recorded.size() != blocks * BLOCK_BEATS)
      case_fail($sformatf("%0d result beats, expected %0d", recorded.size(), blocks * BLOCK_BEATS));
  endtask

  // Result beat that carries unit (row, column) of every tile.
  function automatic int beat_of(int row, int column);
    return 4 * column + 3 - row;
  endfunction

  // Where the port got to after a hang that did not happen.
  task automatic show_progress(string packet, int first, int cycles);
    int deadline;
    int furthest;
    deadline = cycle + cycles;
    while (cycle < deadline && stream.beats.size() > 0 && !finished)
      tick();
    furthest = first;
    foreach (moved_cycle[i])
      if (i > furthest)
        furthest = i;
    $display("case %s: by cycle %0d the port took %0d beats from the first beat of %s, last at cycle %0d, %0d left",
             case_name, cycle, furthest - first + 1, packet, moved_cycle[furthest], stream.beats.size());
    $display("case %s: result beat offered %b, %0d taken", case_name, result_offered, recorded.size());
  endtask

  // A documented hang: fill_ready must stay low at a beat of the packet, or at
  // the beat right after it, with no result unless allowed. The beat after is
  // part of the window because the header register and the staging registers
  // take beats even while their bank is not free.
  task automatic expect_hang(string packet, int first, int last, int cycles, bit results_allowed);
    int deadline;
    hang_first = first;
    hang_last = last + 1;
    hang_held = 0;
    hang_passed = 0;
    hang_watch = 1;
    deadline = cycle + cycles + 4000;
    while (hang_held < cycles && !hang_passed && cycle < deadline && !finished)
      tick();
    hang_watch = 0;
    if (hang_held >= cycles && offered_index > last)
      $display("case %s: fill_ready low for %0d cycles at cycle %0d with the beat after %s offered", case_name,
               hang_held, cycle, packet);
    else if (hang_held >= cycles)
      $display("case %s: fill_ready low for %0d cycles at cycle %0d with beat %0d of %s offered", case_name,
               hang_held, cycle, offered_index - first, packet);
    else if (hang_passed) begin
      case_fail($sformatf("%s and the beat after it passed the port at cycle %0d, the documented hang did not happen",
                          packet, cycle));
      show_progress(packet, first, cycles);
    end
    else
      case_fail($sformatf("%s was not held for %0d cycles", packet, cycles));
    if (hang_held >= cycles && result_offered && !results_allowed)
      case_fail("a result beat was offered");
  endtask

  // Reset at the minimum length, then one beat in the first cycle the port can take it.
  task automatic recover();
    hold_index = -1;
    apply_reset(4);
    stream.put_config(1, 0, 0);
    while (stream.beats.size() > 0 && !finished)
      tick();
    tick();
    check_first_access();
  endtask

  task automatic case_kept_status();
    begin_case("status of a kept flag in a one-block job");
    stream.put_config(0, 1, 1);
    stream.put_fault(fault_at(1, 5, 2, 1, 11, 40, 1, 0));
    stream.put_job(1, 3);
    for (int k = 0; k < 3; k++)
      stream.put_pass(k);
    expect_source(0);
    wait_idle();
    expect_blocks(1);
    check_block(0, 8'b0010_0000, 5, beat_of(2, 1), 1);
    expect_outputs(1, 0);
  endtask

  task automatic case_rule5_kept();
    begin_case("JOB headers within rule 5");
    stream.put_job(1, 1);
    stream.put_job(1, 1);
    stream.put_pass(0);
    stream.put_job(1, 1);
    stream.put_pass(0);
    stream.put_pass(0);
    expect_source(0);
    wait_idle();
    expect_blocks(3);
    for (int b = 0; b < 3; b++)
      check_block(BLOCK_BEATS * b, 0, -1, -1, 0);
    expect_outputs(1, 0);
  endtask

  task automatic case_rule5_broken();
    int fourth;
    begin_case("JOB headers against rule 5");
    for (int j = 0; j < 3; j++)
      stream.put_job(1, 1);
    fourth = stream.position();
    stream.put_job(1, 1);
    for (int j = 0; j < 4; j++)
      stream.put_pass(0);
    expect_source(5);
    expect_hang("JOB 3", fourth, fourth, 2000, 0);
    recover();
  endtask

  task automatic case_rule3_weight_kept();
    begin_case("weight chunk k+2 within rule 3");
    stream.put_config(1, 1, 1);
    stream.put_fault(fault_at(1, 2, 0, 3, 5, 100, 0, 1));
    stream.put_job(2, 3);
    stream.put_weights(0);
    stream.put_weights(1);
    stream.put_acts(0);
    stream.put_acts(0);
    stream.put_weights(2);
    for (int k = 1; k < 3; k++)
      for (int b = 0; b < 2; b++)
        stream.put_acts(k);
    expect_source(0);
    wait_idle();
    expect_blocks(2);
    for (int b = 0; b < 2; b++)
      check_block(BLOCK_BEATS * b, 0, -1, -1, 0);
    expect_outputs(0, 1);
  endtask

  // The fault sits on block 0, so that its run shows at the ports as one replay.
  task automatic case_rule3_weight_broken();
    int third;
    begin_case("weight chunk k+2 against rule 3");
    stream.put_config(1, 1, 1);
    stream.put_fault(fault_at(1, 2, 0, 3, 5, 100, 0, 0));
    stream.put_job(2, 3);
    stream.put_weights(0);
    stream.put_weights(1);
    stream.put_acts(0);
    third = stream.position();
    stream.put_weights(2);
    stream.put_acts(0);
    for (int k = 1; k < 3; k++)
      for (int b = 0; b < 2; b++)
        stream.put_acts(k);
    expect_source(3);
    expect_hang("weight chunk 2", third, third + 16 * 9 - 1, 2000, 0);
    if (err_replay_count !== 16'd1)
      case_fail($sformatf("err_replay_count %0d, block 0 should have run and replayed once", err_replay_count));
    recover();
  endtask

  task automatic case_rule3_act_broken();
    int third;
    begin_case("activation chunk i+2 against rule 3");
    stream.put_job(1, 3);
    stream.put_acts(0);
    stream.put_acts(1);
    third = stream.position();
    stream.put_acts(2);
    for (int k = 0; k < 3; k++)
      stream.put_weights(k);
    expect_source(3);
    expect_hang("activation chunk 2", third, third + 16 * 2 - 1, 2000, 0);
    recover();
  endtask

  // One run of the late-activation job. A(0, 1) is completed by its last beat,
  // which is held until the given number of cycles after block 0's banks are
  // complete, or until the replay shows when the delay is negative.
  task automatic late_run(int delay, output int complete, output int replay, output int late);
    int pass_end;
    int late_beat;
    begin_case($sformatf("late activations and a flag, delay %0d", delay));
    stream.put_config(1, 1, 1);
    stream.put_fault(fault_at(1, 6, 1, 2, 17, 200, 0, 0));
    stream.put_job(2, 2);
    stream.put_pass(0);
    pass_end = stream.position() - 1;
    stream.put_acts(0);
    late_beat = stream.position() - 1;
    stream.put_weights(1);
    stream.put_acts(1);
    stream.put_acts(1);
    expect_source(0);
    hold_index = late_beat;
    hold_until = 32'h7fffffff;

    wait_cycles_until_moved(pass_end, 2000);
    complete = moved_cycle.exists(pass_end) ? moved_cycle[pass_end] : cycle;
    if (delay >= 0) begin
      hold_until = complete + delay;
    end else begin
      while (rise_cycle == 0 && cycle < complete + 2000 && !finished)
        tick();
      hold_until = cycle;
    end
    wait_idle();
    hold_index = -1;

    replay = rise_cycle;
    late = moved_cycle.exists(late_beat) ? moved_cycle[late_beat] : 0;
    if (replay == 0)
      case_fail("no replay seen");
    expect_blocks(2);
    for (int b = 0; b < 2; b++)
      check_block(BLOCK_BEATS * b, 0, -1, -1, 0);
    expect_outputs(0, 1);
  endtask

  // The first run holds A(0, 1) past the replay and gives the time from complete
  // banks to the replay. Block 0's last step is taken as 22 cycles before the
  // replay (16 drain cycles and the 6-cycle window), and the later runs complete
  // A(0, 1) around it.
  task automatic case_late_acts();
    int complete;
    int replay;
    int late;
    int span;
    int offsets[5] = '{-2, 1, 4, 8, 12};
    late_run(-1, complete, replay, late);
    span = replay - complete;
    $display("case %s: replay %0d cycles after block 0's banks were complete", case_name, span);
    foreach (offsets[n]) begin
      late_run(span - 22 + offsets[n], complete, replay, late);
      $display("case %s: A(0, 1) complete %0d cycles after the estimated last step, replay %0d cycles after it",
               case_name, late - (complete + span - 22), replay - late);
    end
  endtask

  // Activation chunk 5 goes to the bank of the flagged block-chunk 3, so it
  // cannot be complete before the 256 steps of the rerun.
  task automatic case_rerun_fill_waits();
    int pass_first;
    int pass_last;
    int chunk5_last;
    begin_case("rerun while the decoder waits");
    stream.put_config(1, 1, 1);
    stream.put_fault(fault_at(1, 1, 3, 0, 2, 15, 0, 3));
    stream.put_job(4, 2);
    stream.put_pass(0);
    for (int b = 1; b < 4; b++)
      stream.put_acts(0);
    stream.put_weights(1);
    pass_first = stream.position();
    stream.put_acts(1);
    stream.put_acts(1);
    chunk5_last = stream.position() - 1;
    stream.put_acts(1);
    stream.put_acts(1);
    pass_last = stream.position() - 1;
    expect_source(0);
    wait_idle();

    if (rise_cycle == 0) begin
      case_fail("no replay seen");
    end else begin
      if (!(rise_offered >= pass_first && rise_offered <= pass_last))
        case_fail($sformatf("at the replay the port offered beat %0d, no ACT packet of pass 1", rise_offered));
      if (moved_cycle[chunk5_last] - rise_cycle < 256)
        case_fail($sformatf("activation chunk 5 complete %0d cycles after the replay, before the rerun could close",
                            moved_cycle[chunk5_last] - rise_cycle));
      $display("case %s: beat %0d of pass 1's ACT packets offered at the replay", case_name,
               rise_offered - pass_first);
      $display("case %s: activation chunk 5 complete %0d cycles after the replay", case_name,
               moved_cycle[chunk5_last] - rise_cycle);
    end
    expect_blocks(4);
    for (int b = 0; b < 4; b++)
      check_block(BLOCK_BEATS * b, 0, -1, -1, 0);
    expect_outputs(0, 1);
  endtask

  task automatic case_last_chunk_flag();
    int second;
    int first_offer;
    begin_case("flag on a last chunk");
    stream.put_config(1, 1, 1);
    stream.put_fault(fault_at(1, 4, 2, 2, 8, 77, 1, 1));
    for (int j = 0; j < 2; j++) begin
      if (j == 1)
        second = stream.position();
      stream.put_job(2, 2);
      stream.put_pass(0);
      stream.put_acts(0);
      stream.put_pass(1);
      stream.put_acts(1);
    end
    expect_source(0);
    res_mode = RES_LOW;
    while (res_valid !== 1'b1 && !finished)
      tick();
    first_offer = cycle;
    repeat (600) tick();
    res_mode = RES_HIGH;
    wait_idle();

    if (rise_cycle == 0) begin
      case_fail("no replay seen");
    end else begin
      if (!(rise_res_valid && !rise_res_ready))
        case_fail($sformatf("at the replay the result port was not held (res_valid %b res_ready %b)",
                            rise_res_valid, rise_res_ready));
      if (rise_offered <= second)
        case_fail($sformatf("at the replay the port offered beat %0d, not a packet of the second job",
                            rise_offered));
      $display("case %s: replay %0d cycles after the first result beat was offered", case_name,
               rise_cycle - first_offer);
    end
    expect_blocks(4);
    for (int b = 0; b < 4; b++)
      check_block(BLOCK_BEATS * b, 0, -1, -1, 0);
    expect_outputs(0, 1);
  endtask

  // The faulted step gets zero activations. Its product is then 0 in every
  // chunk and the stuck error always +2^14, so the errors never cancel to a
  // multiple of 63 and every chunk flags. With random products they can.
  task automatic case_stuck(bit [1:0] limit, bit clear_flag, int replays);
    begin_case($sformatf("stuck fault at limit %0d", limit));
    stream.put_config(limit, clear_flag, 1);
    stream.put_fault(fault_at(3, 3, 0, 1, 14, 222, 0, 0));
    stream.put_job(1, 32);
    stream.quiet_step = 222;
    for (int k = 0; k < 32; k++)
      stream.put_pass(k);
    stream.quiet_step = -1;
    stream.put_job(1, 1);
    stream.put_pass(0);
    expect_source(0);
    wait_idle();
    expect_blocks(2);
    check_block(0, 8'b0000_1000, 3, beat_of(0, 1), 1);
    check_block(BLOCK_BEATS, 0, -1, -1, 0);
    expect_outputs(1, replays);
  endtask

  // One unsent result and a one-block job use at most four of the eight slots,
  // so the whole second job must pass the port with res_ready low. With the
  // fault, chunk 1 reruns from the psums of chunk 0 while the result waits.
  task automatic case_slots_free(bit with_fault);
    int chunk_end[6];
    int reached;
    begin_case(with_fault ? "result slots held by the receiver, one-block job, flag on chunk 1" :
               "result slots held by the receiver, one-block job");
    res_mode = RES_LOW;
    stream.put_config(1, 1, 1);
    stream.put_job(1, 1);
    stream.put_pass(0);
    if (with_fault)
      stream.put_fault(fault_at(1, 0, 1, 2, 9, 33, 1, 0));
    stream.put_job(1, 6);
    for (int k = 0; k < 6; k++) begin
      stream.put_pass(k);
      chunk_end[k] = stream.position() - 1;
    end
    expect_source(0);

    wait_cycles_until_moved(chunk_end[5], 6000);
    reached = 6;
    for (int k = 5; k >= 0; k--)
      if (!moved_cycle.exists(chunk_end[k]))
        reached = k;
    if (reached < 6)
      case_fail($sformatf("the fill port stopped in chunk %0d of the second job with res_ready low", reached));
    else
      $display("case %s: second job's data taken by cycle %0d with res_ready low", case_name,
               moved_cycle[chunk_end[5]]);
    if (!result_offered)
      case_fail("no result beat offered");
    else if (offer_cycle >= moved_cycle[chunk_end[5]])
      case_fail("the first job's result was not offered while the second job ran");

    res_mode = RES_HIGH;
    wait_idle();
    expect_blocks(2);
    for (int b = 0; b < 2; b++)
      check_block(BLOCK_BEATS * b, 0, -1, -1, 0);
    expect_outputs(0, with_fault ? 1 : 0);
  endtask

  // The four unsent results of the first job and the four new slots of the
  // second job's pass 0 take the whole pool, so block-chunk (1, 0) cannot start.
  // Activation chunk (1, 2) needs the bank of (1, 0), and the port must stop in
  // it. With the fault, block 3 of pass 0 reruns while every slot is taken.
  task automatic case_slots_full(bit with_fault);
    int held_first;
    int held_last;
    int before_last;
    begin_case(with_fault ? "result slots held by the receiver, four-block jobs, flag on block 3" :
               "result slots held by the receiver, four-block jobs");
    res_mode = RES_LOW;
    stream.put_config(1, 1, 1);
    stream.put_job(4, 1);
    stream.put_pass(0);
    for (int b = 1; b < 4; b++)
      stream.put_acts(0);
    if (with_fault)
      stream.put_fault(fault_at(1, 6, 2, 1, 12, 140, 0, 3));
    stream.put_job(4, 3);
    stream.put_pass(0);
    for (int b = 1; b < 4; b++)
      stream.put_acts(0);
    stream.put_pass(1);
    stream.put_acts(1);
    before_last = stream.position() - 1;
    held_first = stream.position();
    stream.put_acts(1);
    held_last = stream.position() - 1;
    stream.put_acts(1);
    stream.put_pass(2);
    for (int b = 1; b < 4; b++)
      stream.put_acts(2);
    expect_source(0);

    wait_cycles_until_moved(before_last, 8000);
    if (!moved_cycle.exists(before_last)) begin
      case_fail("the fill port stopped before activation chunk (1, 1) of the second job was complete");
    end else begin
      expect_hang("activation chunk (1, 2) of the second job", held_first, held_last, 2000, 1);
      if (recorded.size() != 0)
        case_fail($sformatf("%0d result beats taken with res_ready low", recorded.size()));
      expect_outputs(0, with_fault ? 1 : 0);
    end

    res_mode = RES_HIGH;
    wait_idle();
    expect_blocks(8);
    for (int b = 0; b < 8; b++)
      check_block(BLOCK_BEATS * b, 0, -1, -1, 0);
    expect_outputs(0, with_fault ? 1 : 0);
  endtask

  task automatic test_protocol();
    traffic(100, 0, RES_HIGH, 100, 50);
    record_moves = 1;
    start_reset();
    case_kept_status();
    case_rule5_kept();
    case_rule5_broken();
    case_rule3_weight_kept();
    case_rule3_weight_broken();
    case_rule3_act_broken();
    case_late_acts();
    case_rerun_fill_waits();
    case_last_chunk_flag();
    case_stuck(0, 1, 0);
    case_stuck(3, 0, 96);
    case_slots_free(0);
    case_slots_free(1);
    case_slots_full(0);
    case_slots_full(1);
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
    gap_open = 0;
    result_gap = 0;
    gap_max = 0;
    record_moves = 0;
    result_offered = 0;
    offer_cycle = 0;
    rise_cycle = 0;
    rise_offered = -1;
    rise_fill_held = 0;
    rise_res_ready = 0;
    rise_res_valid = 0;
    hang_watch = 0;
    hang_first = 0;
    hang_last = 0;
    hang_held = 0;
    hang_passed = 0;
    offered_index = -1;
    hold_index = -1;
    hold_until = 0;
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
        max_cycles = 40000;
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
      "protocol": begin
        max_cycles = 120000;
        test_protocol();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
