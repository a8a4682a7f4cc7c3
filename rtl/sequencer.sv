// Block-chunk sequencer: schedule, bank and slot ownership, check windows and replays.
module sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_status,

  // JOB QUEUE HEAD
  input  logic        job_valid,
  input  logic [1:0]  job_blocks,         // B - 1
  input  logic [4:0]  job_chunks,         // C - 1
  input  logic [1:0]  job_fault_mode,
  input  logic [2:0]  job_fault_tile,
  input  logic [1:0]  job_fault_row,
  input  logic [1:0]  job_fault_col,
  input  logic [4:0]  job_fault_bit,
  input  logic [7:0]  job_fault_step,
  input  logic [4:0]  job_fault_chunk,
  input  logic [1:0]  job_fault_block,
  output logic        job_pop,

  // CONFIGURATION
  input  logic [1:0]  replay_limit,
  input  logic        clear_flag,
  input  logic        clear_count,

  // BANKS
  input  logic [1:0]  act_full,
  output logic [1:0]  act_release,
  input  logic [1:0]  weight_full,
  output logic [1:0]  weight_release,

  // STEP COMMANDS
  output logic        step_valid,
  output logic        step_first,
  output logic        step_last,
  output logic [7:0]  step_addr,
  output logic        step_act_bank,
  output logic        step_weight_bank,
  output logic [7:0]  fault_en,
  output logic [1:0]  fault_row,
  output logic [1:0]  fault_col,
  output logic [4:0]  fault_bit,

  // SHIFT COMMANDS
  output logic        drain_valid,
  output logic [1:0]  preload_sel,
  output logic        preload_read,
  output logic [6:0]  preload_addr,

  // DRAINED PSUMS, EIGHT AND NINE CYCLES AFTER THEIR SHIFT COMMAND
  output logic        psum_write_en,
  output logic [6:0]  psum_write_addr,
  input  logic [7:0]  psum_valid,
  input  logic [7:0]  psum_flag,

  // RESULTS
  output logic        final_valid,
  output logic [2:0]  final_slot,
  output logic [7:0]  final_status,
  input  logic        release_valid,
  input  logic [2:0]  release_slot,

  // ERROR OUTPUTS
  output logic        err_flag,
  output logic [15:0] err_replay_count
);

  typedef struct packed {
    logic [1:0] blocks;                  // B - 1 of its job
    logic [4:0] chunk;
    logic [1:0] block;
    logic       last_chunk;
    logic [1:0] limit;
    logic [1:0] replays;
    logic       weight_bank;
    logic       act_bank;
    logic [2:0] old_slot;
    logic [2:0] new_slot;
    logic       fault_target;
    logic       fault_once;
    logic [2:0] fault_tile;
    logic [1:0] fault_row;
    logic [1:0] fault_col;
    logic [4:0] fault_bit;
    logic [7:0] fault_step;
  } chunk_t;

  localparam logic [1:0] SOURCE_ZERO   = 2'd0;
  localparam logic [1:0] SOURCE_SLOT   = 2'd1;
  localparam logic [1:0] SOURCE_BYPASS = 2'd2;

  localparam logic [2:0] ARRAY_IDLE    = 3'd0;
  localparam logic [2:0] ARRAY_PRELOAD = 3'd1;    // in its shift group
  localparam logic [2:0] ARRAY_HELD    = 3'd2;    // preloaded, banks not yet complete
  localparam logic [2:0] ARRAY_COMPUTE = 3'd3;
  localparam logic [2:0] ARRAY_WAIT    = 3'd4;    // rerun waiting for the shift chain

  localparam logic [1:0] GROUP_IDLE = 2'd0;
  localparam logic [1:0] GROUP_GAP  = 2'd1;
  localparam logic [1:0] GROUP_RUN  = 2'd2;

  localparam int PIPE_DEPTH = 10;

  // STATE
  logic [2:0]  array_phase;
  chunk_t      array;
  logic [7:0]  step_index;
  logic        window_valid;
  chunk_t      window;
  logic [7:0]  window_flags;
  logic        abandon_valid;
  chunk_t      abandon;
  logic [1:0]  group_state;
  logic [3:0]  group_index;
  logic        group_window;            // the psums shifted out are the window's drain
  logic [2:0]  group_write_slot;
  logic [1:0]  group_source;
  logic [2:0]  group_read_slot;
  logic [4:0]  sched_chunk;
  logic [1:0]  sched_block;
  logic [1:0]  sched_limit;
  logic        use_weight_bank;
  logic        use_act_bank;
  logic [1:0]  weight_closed [2];
  logic [7:0]  slot_free;
  logic [7:0]  slot_final;
  logic [7:0]  slot_status [8];
  logic [2:0]  cur_slot [4];

  // FREE SLOT
  logic       slot_available;
  logic [2:0] free_slot;

  always_comb begin
    slot_available = |slot_free;
    free_slot = '0;
    for (int slot = 7; slot >= 0; slot--)
      if (slot_free[slot])
        free_slot = 3'(slot);
  end

  // NEXT NEW BLOCK-CHUNK
  logic   fresh_ready;
  logic   fresh_first;
  chunk_t fresh;

  assign fresh_ready = job_valid & slot_available;
  assign fresh_first = sched_chunk == 5'd0 && sched_block == 2'd0;

  always_comb begin
    fresh.blocks = job_blocks;
    fresh.chunk = sched_chunk;
    fresh.block = sched_block;
    fresh.last_chunk = sched_chunk == job_chunks;
    fresh.limit = fresh_first ? replay_limit : sched_limit;
    fresh.replays = 2'd0;
    fresh.weight_bank = use_weight_bank;
    fresh.act_bank = use_act_bank;
    fresh.old_slot = cur_slot[sched_block];
    fresh.new_slot = free_slot;
    fresh.fault_once = job_fault_mode == 2'd1;
    fresh.fault_target = sched_block == job_fault_block
                      && ((job_fault_mode == 2'd3 && sched_chunk >= job_fault_chunk)
                       || (job_fault_mode != 2'd0 && job_fault_mode != 2'd3 && sched_chunk == job_fault_chunk));
    fresh.fault_tile = job_fault_tile;
    fresh.fault_row = job_fault_row;
    fresh.fault_col = job_fault_col;
    fresh.fault_bit = job_fault_bit;
    fresh.fault_step = job_fault_step;
  end

  // DRAIN PIPELINE
  // One entry for every shift command, aligned with the psums as they come back from the tiles.
  logic       pipe_any [1:PIPE_DEPTH];
  logic       pipe_window [1:PIPE_DEPTH];
  logic       pipe_last [1:PIPE_DEPTH];
  logic [6:0] pipe_addr [1:PIPE_DEPTH];

  always_ff @(posedge clk)
    if (rst)
      for (int stage = 1; stage <= PIPE_DEPTH; stage++) begin
        pipe_any[stage] <= 1'b0;
        pipe_window[stage] <= 1'b0;
      end
    else begin
      pipe_any[1] <= group_state == GROUP_RUN;
      pipe_window[1] <= group_state == GROUP_RUN && group_window;
      for (int stage = 2; stage <= PIPE_DEPTH; stage++) begin
        pipe_any[stage] <= pipe_any[stage-1];
        pipe_window[stage] <= pipe_window[stage-1];
      end
    end

  always_ff @(posedge clk) begin
    pipe_last[1] <= group_index == 4'd15;
    pipe_addr[1] <= {group_write_slot, group_index};
    for (int stage = 2; stage <= PIPE_DEPTH; stage++) begin
      pipe_last[stage] <= pipe_last[stage-1];
      pipe_addr[stage] <= pipe_addr[stage-1];
    end
  end

  // Stage 9 drives the psum buffer write while the psum sits in the tile output register. Stage 10 is level with its flag.
  assign psum_write_en = pipe_window[PIPE_DEPTH-1];
  assign psum_write_addr = pipe_addr[PIPE_DEPTH-1];

  // DECISION
  // The decision falls in the cycle in which the flag of the window's last psum arrives, which is a fixed
  // time after the drain. An earlier flag does not move it.
  logic [7:0] flags_now;
  logic [7:0] window_tiles;
  logic       decide_now;
  logic       flagged;
  logic       replay_now;
  logic       keep_now;
  logic       close_now;
  logic [7:0] merged_status;

  assign flags_now = pipe_window[PIPE_DEPTH] ? psum_flag & psum_valid : 8'h00;
  assign window_tiles = window_flags | flags_now;
  assign decide_now = pipe_window[PIPE_DEPTH] & pipe_last[PIPE_DEPTH];
  assign flagged = |window_tiles;
  assign replay_now = decide_now && flagged && window.replays < window.limit;
  assign keep_now = decide_now && flagged && !(window.replays < window.limit);
  assign close_now = decide_now && !replay_now;
  assign merged_status = (window.chunk != 5'd0 ? slot_status[window.old_slot] : 8'h00) | (keep_now ? window_tiles : 8'h00);

  // ARRAY EVENTS
  logic   banks_ready;
  logic   group_end;
  logic   start_compute;
  logic   step_now;
  logic   last_step;
  logic   pick_ok;
  chunk_t pick;
  logic   late_start;
  logic   wait_start;
  logic   take_fresh;

  assign banks_ready = weight_full[array.weight_bank] & act_full[array.act_bank];
  assign group_end = group_state == GROUP_RUN && group_index == 4'd15;
  assign start_compute = !replay_now && banks_ready
                      && ((array_phase == ARRAY_PRELOAD && group_end) || array_phase == ARRAY_HELD);
  assign step_now = array_phase == ARRAY_COMPUTE || start_compute;
  assign last_step = array_phase == ARRAY_COMPUTE && step_index == 8'd255;

  // At the last step the abandoned block-chunk goes first, then a new one if its job and a slot are there.
  // Its banks are checked only when it starts to compute, after the preload.
  assign pick_ok = abandon_valid | fresh_ready;
  assign pick = abandon_valid ? abandon : fresh;
  assign late_start = array_phase == ARRAY_IDLE && group_state == GROUP_IDLE && fresh_ready && !replay_now;
  assign wait_start = array_phase == ARRAY_WAIT && group_state == GROUP_IDLE;
  assign take_fresh = (last_step && !abandon_valid && fresh_ready) || late_start;

  // ARRAY
  always_ff @(posedge clk)
    if (rst) begin
      array_phase <= ARRAY_IDLE;
      step_index <= '0;
    end else begin
      if (replay_now)
        array_phase <= ARRAY_WAIT;
      else if (last_step)
        array_phase <= pick_ok ? ARRAY_PRELOAD : ARRAY_IDLE;
      else if (late_start || wait_start)
        array_phase <= ARRAY_PRELOAD;
      else if (start_compute)
        array_phase <= ARRAY_COMPUTE;
      else if (array_phase == ARRAY_PRELOAD && group_end)
        array_phase <= ARRAY_HELD;

      if (start_compute)
        step_index <= 8'd1;
      else if (array_phase == ARRAY_COMPUTE)
        step_index <= step_index + 8'd1;
    end

  always_ff @(posedge clk)
    if (replay_now) begin
      array <= window;
      array.replays <= window.replays + 2'd1;
    end else if (last_step) begin
      array <= pick;
    end else if (late_start) begin
      array <= fresh;
    end

  // SHIFT GROUPS
  // A group is 16 shifts. The one after a last step starts two cycles later and carries the window's drain.
  // Other groups shift out stale psums, which are neither written nor checked.
  logic [1:0] pick_source;
  logic [1:0] own_source;
  logic [2:0] own_read_slot;

  assign pick_source = !pick_ok ? SOURCE_ZERO
                     : pick.chunk == 5'd0 ? SOURCE_ZERO
                     : pick.blocks == 2'd0 ? SOURCE_BYPASS
                     : SOURCE_SLOT;
  assign own_source = (late_start ? fresh.chunk : array.chunk) == 5'd0 ? SOURCE_ZERO : SOURCE_SLOT;
  assign own_read_slot = late_start ? fresh.old_slot : array.old_slot;

  always_ff @(posedge clk)
    if (rst) begin
      group_state <= GROUP_IDLE;
      group_index <= '0;
    end else begin
      if (last_step)
        group_state <= GROUP_GAP;
      else if (late_start || wait_start || group_state == GROUP_GAP)
        group_state <= GROUP_RUN;
      else if (group_end)
        group_state <= GROUP_IDLE;

      if (group_state == GROUP_RUN)
        group_index <= group_index + 4'd1;
    end

  always_ff @(posedge clk)
    if (last_step) begin
      group_window <= 1'b1;
      group_write_slot <= array.new_slot;
      group_source <= pick_source;
      group_read_slot <= pick.old_slot;
    end else if (late_start || wait_start) begin
      group_window <= 1'b0;
      group_source <= own_source;
      group_read_slot <= own_read_slot;
    end

  // WINDOW
  always_ff @(posedge clk)
    if (rst)
      window_valid <= 1'b0;
    else if (last_step)
      window_valid <= 1'b1;
    else if (decide_now)
      window_valid <= 1'b0;

  always_ff @(posedge clk)
    if (last_step)
      window <= array;

  always_ff @(posedge clk)
    if (last_step)
      window_flags <= '0;
    else
      window_flags <= window_tiles;

  // ABANDON REGISTER
  always_ff @(posedge clk)
    if (rst)
      abandon_valid <= 1'b0;
    else if (replay_now && array_phase != ARRAY_IDLE)
      abandon_valid <= 1'b1;
    else if (last_step)
      abandon_valid <= 1'b0;

  always_ff @(posedge clk)
    if (replay_now)
      abandon <= array;

  // SCHEDULE
  assign job_pop = take_fresh && fresh.last_chunk && sched_block == job_blocks;

  always_ff @(posedge clk)
    if (rst) begin
      sched_chunk <= '0;
      sched_block <= '0;
      sched_limit <= 2'd1;
      use_weight_bank <= 1'b0;
      use_act_bank <= 1'b0;
    end else if (take_fresh) begin
      if (fresh_first)
        sched_limit <= replay_limit;
      use_act_bank <= !use_act_bank;
      if (sched_block == job_blocks) begin
        use_weight_bank <= !use_weight_bank;
        sched_block <= '0;
        sched_chunk <= fresh.last_chunk ? 5'd0 : sched_chunk + 5'd1;
      end else begin
        sched_block <= sched_block + 2'd1;
      end
    end

  // BANK RELEASE
  logic weight_done;

  assign weight_done = weight_closed[window.weight_bank] == window.blocks;
  assign act_release = close_now ? 2'b01 << window.act_bank : 2'b00;
  assign weight_release = (close_now && weight_done) ? 2'b01 << window.weight_bank : 2'b00;

  always_ff @(posedge clk)
    if (rst) begin
      weight_closed[0] <= '0;
      weight_closed[1] <= '0;
    end else if (close_now) begin
      weight_closed[window.weight_bank] <= weight_done ? 2'd0 : weight_closed[window.weight_bank] + 2'd1;
    end

  // SLOT TABLE
  always_ff @(posedge clk)
    if (rst) begin
      slot_free <= '1;
      slot_final <= '0;
    end else begin
      if (take_fresh)
        slot_free[free_slot] <= 1'b0;
      if (close_now && window.chunk != 5'd0)
        slot_free[window.old_slot] <= 1'b1;
      if (close_now && window.last_chunk)
        slot_final[window.new_slot] <= 1'b1;
      if (release_valid) begin
        slot_final[release_slot] <= 1'b0;
        slot_free[release_slot] <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (take_fresh)
      slot_status[free_slot] <= '0;
    if (close_now)
      slot_status[window.new_slot] <= merged_status;
  end

  always_ff @(posedge clk)
    if (take_fresh)
      cur_slot[sched_block] <= free_slot;

  // RESULT HAND-OVER
  assign final_valid = close_now & window.last_chunk;
  assign final_slot = window.new_slot;
  assign final_status = merged_status;

  // COMMAND REGISTERS
  logic [7:0] step_next;
  logic       fault_now;

  assign step_next = start_compute ? 8'd0 : step_index;
  assign fault_now = step_now && array.fault_target && !(array.fault_once && array.replays != 2'd0)
                  && step_next == array.fault_step;

  always_ff @(posedge clk)
    if (rst) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      fault_en <= '0;
      drain_valid <= 1'b0;
      preload_read <= 1'b0;
    end else begin
      step_valid <= step_now;
      step_first <= step_now && step_next == 8'd0;
      step_last <= step_now && step_next == 8'd255;
      fault_en <= fault_now ? 8'b1 << array.fault_tile : 8'h00;
      drain_valid <= group_state == GROUP_RUN;
      preload_read <= group_state == GROUP_RUN && group_source == SOURCE_SLOT;
    end

  always_ff @(posedge clk) begin
    step_addr <= step_next;
    step_act_bank <= array.act_bank;
    step_weight_bank <= array.weight_bank;
    fault_row <= array.fault_row;
    fault_col <= array.fault_col;
    fault_bit <= array.fault_bit;
    preload_sel <= group_source;
    preload_addr <= {group_read_slot, group_index};
  end

  // ERROR OUTPUTS
  // A clear and a new event in the same cycle leave the new event.
  always_ff @(posedge clk)
    if (rst_status) begin
      err_flag <= 1'b0;
      err_replay_count <= '0;
    end else begin
      if (keep_now)
        err_flag <= 1'b1;
      else if (clear_flag)
        err_flag <= 1'b0;

      if (clear_count)
        err_replay_count <= replay_now ? 16'd1 : 16'd0;
      else if (replay_now && err_replay_count != 16'hffff)
        err_replay_count <= err_replay_count + 16'd1;
    end

  // CHECKS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(decide_now && !window_valid));
      assert (!(last_step && window_valid));
      assert (!(replay_now && abandon_valid));
      assert (!(take_fresh && !slot_free[free_slot]));
      assert (!(release_valid && !slot_final[release_slot]));
      assert (!(close_now && window.chunk != 5'd0 && slot_free[window.old_slot]));
      assert (!(step_now && !banks_ready && !replay_now));
    end

endmodule
