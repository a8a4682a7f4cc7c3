const
  JOBS: 2;
  MIN_B: 1;
  MAX_B: 2;
  MAX_C: 2;
  MIN_LIMIT: 0;
  MAX_LIMIT: 1;
  COMPUTE: 3;               -- stands for the 256 steps of a chunk
  DRAIN: 2;                 -- stands for the 16 drain and preload cycles
  FLAG_DELAY: 2;            -- stands for the 6 cycles from last psum to decision
  BEATS: 2;
  OUT_DEPTH: 2;
  SLOTS: 4;                 -- psum slot pool
  CHECK_LIVENESS: true;
  CHECK_LEAK: true;         -- every slot free at the end of the stream
  MUTANT: 0;

type
  job_t: 0..JOBS-1;
  job_n: 0..JOBS;
  block_t: 0..MAX_B-1;
  blocks_t: 1..MAX_B;
  chunk_t: 0..MAX_C-1;
  chunks_t: 1..MAX_C;
  limit_t: 0..MAX_LIMIT;
  bank_t: 0..1;
  slot_t: 0..SLOTS-1;
  slot_n: 0..SLOTS;
  beat_t: 0..BEATS-1;
  beat_n: 0..BEATS;
  pass_n: 0..JOBS*MAX_C;
  act_n: 0..JOBS*MAX_C*MAX_B;
  cycle_t: 0..COMPUTE;

  shape_t: record
    blocks: blocks_t;
    chunks: chunks_t;
    limit: limit_t;
  end;

  bank_state_t: enum { B_EMPTY, B_FILLING, B_READY };

  bank_rec_t: record
    st: bank_state_t;
    chunk: act_n;           -- global chunk number written into the bank
    closed: 0..MAX_B;       -- weight banks: block-chunks of the pass closed
  end;

  slot_state_t: enum { S_FREE, S_OWNED, S_FINAL };

  slot_rec_t: record
    st: slot_state_t;
    written: boolean;
    job: job_t;             -- block-chunk whose psums it holds, set when taken
    b: block_t;
    k: chunk_t;
    bad: boolean;
    err: boolean;
  end;

  bc_t: record
    job: job_t;
    k: chunk_t;
    b: block_t;
    shape: shape_t;
    wbank: bank_t;
    abank: bank_t;
    wchunk: pass_n;
    achunk: act_n;
    old_slot: slot_t;
    new_slot: slot_t;
    started: boolean;       -- has computed, so it holds its banks
    replays: limit_t;
    pre_bad: boolean;       -- preload carried a fault
  end;

  run_phase_t: enum { R_WAIT, R_PRELOAD, R_HELD, R_COMPUTE };
  win_phase_t: enum { W_DRAIN, W_HOLD };
  preload_src_t: enum { P_ZERO, P_SLOT, P_BYPASS };

var
  -- JOB STREAM AND FILL
  shape: array [job_t] of shape_t;
  fill_w_chunks: pass_n;    -- weight chunks written so far
  fill_a_chunks: act_n;
  fill_wbank: bank_t;
  fill_abank: bank_t;
  wbank: array [bank_t] of bank_rec_t;
  abank: array [bank_t] of bank_rec_t;

  -- SCHEDULE
  sched_valid: boolean;
  sched_job: job_t;
  sched_k: chunk_t;
  sched_b: block_t;
  sched_wchunk: pass_n;
  sched_achunk: act_n;
  use_wbank: bank_t;
  use_abank: bank_t;
  cur_slot: array [block_t] of slot_t;

  -- ARRAY: block-chunk being preloaded, held for its banks or computed
  run_valid: boolean;
  run: bc_t;
  run_phase: run_phase_t;
  run_count: cycle_t;
  run_src: preload_src_t;

  -- WINDOW: block-chunk draining or waiting for its decision
  win_valid: boolean;
  win: bc_t;
  win_phase: win_phase_t;
  win_count: cycle_t;
  win_fault: boolean;       -- the drained psums carry a fault
  win_flag: boolean;        -- a flag has reached the sequencer

  -- ABANDONED block-chunk, restarted after the rerun drains
  wait_valid: boolean;
  wait: bc_t;

  slot: array [slot_t] of slot_rec_t;
  err_flag: boolean;
  done_pulse: boolean;      -- the last result beat of the stream was taken

  -- RESULT UNIT
  resq_count: slot_n;
  resq: array [0..SLOTS-1] of slot_t;
  rd_beat: beat_n;
  rd_pos: slot_n;
  out_count: 0..OUT_DEPTH;
  out: array [0..OUT_DEPTH-1] of record slot: slot_t; beat: beat_t; end;
  rx_job: job_n;
  rx_b: block_t;
  rx_beat: beat_t;

-- HELPERS

function total_passes(): pass_n;
var n: pass_n;
begin
  n := 0;
  for j: job_t do n := n + shape[j].chunks; end;
  return n;
end;

function total_acts(): act_n;
var n: act_n;
begin
  n := 0;
  for j: job_t do n := n + shape[j].chunks * shape[j].blocks; end;
  return n;
end;

-- Lowest free slot, as the priority encoder picks it. SLOTS when none is free.
function lowest_free(): slot_n;
var n: slot_n;
begin
  n := SLOTS;
  for s: slot_t do
    if n = SLOTS & slot[s].st = S_FREE then n := s; end;
  end;
  return n;
end;

-- A new block-chunk needs its job and a free slot, not its data.
function may_start_new(): boolean;
begin
  return sched_valid & (lowest_free() < SLOTS | MUTANT = 5);
end;

function banks_ready(r: bc_t): boolean;
begin
  return wbank[r.wbank].st = B_READY & abank[r.abank].st = B_READY;
end;

procedure check_banks(r: bc_t);
begin
  assert wbank[r.wbank].st = B_READY & wbank[r.wbank].chunk = r.wchunk "weight bank holds another chunk";
  assert abank[r.abank].st = B_READY & abank[r.abank].chunk = r.achunk "act bank holds another chunk";
end;

procedure release_banks(r: bc_t);
begin
  abank[r.abank].st := B_EMPTY;
  undefine abank[r.abank].chunk;
  wbank[r.wbank].closed := wbank[r.wbank].closed + 1;
  if wbank[r.wbank].closed = r.shape.blocks then
    wbank[r.wbank].st := B_EMPTY;
    undefine wbank[r.wbank].chunk;
    wbank[r.wbank].closed := 0;
  end;
end;

procedure push_result(s: slot_t);
begin
  slot[s].st := S_FINAL;
  resq[resq_count] := s;
  resq_count := resq_count + 1;
end;

-- Take the next block-chunk of the schedule with the lowest free slot as its
-- new slot. With no slot free the encoder gives slot 0.
procedure take_new(var r: bc_t);
var s: slot_t;
begin
  s := (lowest_free() < SLOTS ? lowest_free() : 0);
  undefine r;
  r.job := sched_job;
  r.k := sched_k;
  r.b := sched_b;
  r.shape := shape[sched_job];
  r.wbank := use_wbank;
  r.abank := use_abank;
  r.wchunk := sched_wchunk;
  r.achunk := sched_achunk;
  r.new_slot := s;
  r.started := false;
  r.replays := 0;
  if sched_k > 0 then
    r.old_slot := cur_slot[sched_b];
  end;
  cur_slot[sched_b] := s;
  undefine slot[s];
  slot[s].st := S_OWNED;
  slot[s].written := false;
  slot[s].job := r.job;
  slot[s].b := r.b;
  slot[s].k := r.k;

  use_abank := 1 - use_abank;
  sched_achunk := sched_achunk + 1;
  if sched_b = r.shape.blocks - 1 then
    use_wbank := 1 - use_wbank;
    sched_wchunk := sched_wchunk + 1;
    if sched_k = r.shape.chunks - 1 then
      if sched_job = JOBS - 1 then
        sched_valid := false;
        undefine sched_job;
        undefine sched_k;
        undefine sched_b;
      else
        sched_job := sched_job + 1;
        sched_k := 0;
        sched_b := 0;
      end;
    else
      sched_k := sched_k + 1;
      sched_b := 0;
    end;
  else
    sched_b := sched_b + 1;
  end;
end;

-- Preload source of r. The one-block recirculation takes the psums that
-- leave the array, so it needs the block-chunk ahead of it in the window.
function preload_source(r: bc_t; ahead_valid: boolean; ahead: bc_t): preload_src_t;
begin
  if r.k = 0 then return P_ZERO; end;
  if ahead_valid then
    if ahead.job = r.job & ahead.b = r.b & ahead.k + 1 = r.k then
      return P_BYPASS;
    end;
  end;
  return P_SLOT;
end;

procedure begin_preload(r: bc_t; src: preload_src_t);
begin
  run := r;
  run_valid := true;
  run_phase := R_PRELOAD;
  run_count := DRAIN;
  run_src := src;
  if src = P_ZERO then
    run.pre_bad := false;
  elsif src = P_SLOT then
    alias o: slot[r.old_slot] do
      assert o.st = S_OWNED & o.written "preload from a released slot";
      assert o.job = r.job & o.b = r.b & o.k + 1 = r.k "preload slot holds another chunk";
      run.pre_bad := o.bad;
    end;
  else
    -- Bypass value is the drain of the window, taken again on each cycle.
    if MUTANT != 2 | isundefined(run.pre_bad) then
      run.pre_bad := win.pre_bad | win_fault;
    end;
  end;
end;

procedure close_window();
begin
  if win.k > 0 then
    slot[win.new_slot].err := slot[win.new_slot].err | slot[win.old_slot].err;
    if !(MUTANT = 4 & win_flag) then
      assert slot[win.old_slot].st = S_OWNED "old slot released twice";
      slot[win.old_slot].st := S_FREE;
      undefine slot[win.old_slot].written;
      undefine slot[win.old_slot].job;
      undefine slot[win.old_slot].b;
      undefine slot[win.old_slot].k;
      undefine slot[win.old_slot].bad;
      undefine slot[win.old_slot].err;
    end;
  end;
  release_banks(win);
  if win.k = win.shape.chunks - 1 then
    push_result(win.new_slot);
    -- The block's entry is dead until its next job takes a slot for it.
    if cur_slot[win.b] = win.new_slot then
      undefine cur_slot[win.b];
    end;
  end;
  win_valid := false;
  undefine win;
  undefine win_phase;
  undefine win_count;
  undefine win_fault;
  undefine win_flag;
end;

-- THE CLOCK

-- Inputs of one cycle: fill progress for each buffer, a fault in the psums
-- that start to drain, the flag of a faulty window, and res_ready.
ruleset fill_w: boolean; fill_a: boolean; fault: boolean; flag_now: boolean; res_ready: boolean do
rule "clock"
  true
==>
var next_valid: boolean;
var next: bc_t;
var src: preload_src_t;
var read_busy: boolean;
var draining: boolean;
var s: slot_t;
var count: cycle_t;
begin
  read_busy := false;
  draining := win_valid & win_phase = W_DRAIN;
  done_pulse := false;

  -- WINDOW
  if win_valid then
    if win_fault & flag_now then win_flag := true; end;
    if win_phase = W_DRAIN then
      assert slot[win.new_slot].st = S_OWNED "drain into a slot that is not owned";
      slot[win.new_slot].written := true;
      slot[win.new_slot].job := win.job;
      slot[win.new_slot].b := win.b;
      slot[win.new_slot].k := win.k;
      slot[win.new_slot].bad := win.pre_bad | win_fault;
      slot[win.new_slot].err := false;
      if win_count = 1 then
        win_phase := W_HOLD;
        win_count := (MUTANT = 3 ? 1 : FLAG_DELAY);
      else
        win_count := win_count - 1;
      end;
    end;

    if win_phase = W_HOLD then
      if win_count = 0 then
        -- A flag comes at the latest with the decision.
        if win_fault & MUTANT != 3 then win_flag := true; end;
        if !win_flag then
          close_window();
        elsif win.replays = win.shape.limit then
          slot[win.new_slot].err := true;
          err_flag := true;
          close_window();
        else
          win.replays := win.replays + 1;
          if MUTANT = 1 then release_banks(win); end;
          if run_valid then
            assert run_phase != R_PRELOAD | run_src != P_BYPASS "decision during a bypass preload";
            wait := run;
            wait_valid := true;
          end;
          if run_valid & run_phase = R_PRELOAD then
            -- The abandoned block-chunk's own preload keeps the shift chain
            -- to its end, and the rerun waits for it.
            count := run_count;
            src := run_src;
            run := win;
            run_phase := R_WAIT;
            run_count := count;
            run_src := src;
          else
            src := (win.k = 0 ? P_ZERO : P_SLOT);
            begin_preload(win, src);
          end;
          if MUTANT = 6 & win.k > 0 then
            slot[win.old_slot].st := S_FREE;
          end;
          win_valid := false;
          undefine win;
          undefine win_phase;
          undefine win_count;
          undefine win_fault;
          undefine win_flag;
        end;
      else
        win_count := win_count - 1;
      end;
    end;
  end;

  -- ARRAY
  if run_valid then
    if run_phase = R_WAIT then
      if run_src = P_SLOT then read_busy := true; end;
      if run_count = 1 then
        begin_preload(run, (run.k = 0 ? P_ZERO : P_SLOT));
      else
        run_count := run_count - 1;
      end;
    elsif run_phase = R_PRELOAD then
      if run_src = P_SLOT then read_busy := true; end;
      if run_src = P_BYPASS then
        assert draining "bypass without a drain";
        if MUTANT != 2 then run.pre_bad := win.pre_bad | win_fault; end;
      end;
      if run_count = 1 then
        run_phase := R_HELD;
      else
        run_count := run_count - 1;
      end;
    elsif run_phase = R_COMPUTE then
      check_banks(run);
      if run_count = 1 then
        -- Last step: drain this block-chunk and preload the next one.
        assert !win_valid "window still open at the next drain";
        win := run;
        win_valid := true;
        win_phase := W_DRAIN;
        win_count := DRAIN;
        win_fault := fault;
        win_flag := false;
        next_valid := false;
        if wait_valid then
          next := wait;
          next_valid := true;
          wait_valid := false;
          undefine wait;
        elsif may_start_new() then
          take_new(next);
          next_valid := true;
        end;
        if next_valid then
          src := preload_source(next, true, win);
          undefine run;
          begin_preload(next, src);
        else
          run_valid := false;
          undefine run;
          undefine run_phase;
          undefine run_count;
          undefine run_src;
        end;
      else
        run_count := run_count - 1;
      end;
    end;

    -- A preloaded block-chunk computes from the cycle in which its banks are complete.
    if run_valid & run_phase = R_HELD & banks_ready(run) then
      check_banks(run);
      run.started := true;
      run_phase := R_COMPUTE;
      run_count := COMPUTE;
    end;
  elsif !wait_valid & !(win_valid & win_phase = W_DRAIN) & may_start_new() then
    -- No job or no free slot at the last step. The late block-chunk preloads
    -- through the shift chain, so it follows the drain.
    take_new(next);
    src := preload_source(next, false, next);
    begin_preload(next, src);
    if src = P_SLOT then read_busy := true; end;
  end;

  -- RESULT UNIT
  if !read_busy & rd_pos < resq_count & out_count < OUT_DEPTH then
    assert slot[resq[rd_pos]].st = S_FINAL "result read from a slot that is not final";
    out[out_count].slot := resq[rd_pos];
    out[out_count].beat := rd_beat;
    out_count := out_count + 1;
    if rd_beat = BEATS - 1 then
      rd_beat := 0;
      rd_pos := rd_pos + 1;
    else
      rd_beat := rd_beat + 1;
    end;
  end;

  -- RECEIVER
  if res_ready & out_count > 0 then
    s := out[0].slot;
    assert slot[s].st = S_FINAL & slot[s].written "result from a released slot";
    assert slot[s].job = rx_job & slot[s].b = rx_b & out[0].beat = rx_beat "results out of order";
    assert slot[s].k = shape[rx_job].chunks - 1 "result before its last chunk";
    assert slot[s].bad = slot[s].err "wrong result with clean status";
    for i: 0..OUT_DEPTH-1 do
      if i + 1 < out_count then out[i] := out[i + 1]; else undefine out[i]; end;
    end;
    out_count := out_count - 1;
    if rx_beat = BEATS - 1 then
      rx_beat := 0;
      if rx_b = shape[rx_job].blocks - 1 then
        rx_b := 0;
        rx_job := rx_job + 1;
      else
        rx_b := rx_b + 1;
      end;
      assert resq[0] = s "result queue head differs";
      undefine slot[s];
      slot[s].st := S_FREE;
      for i: 0..SLOTS-1 do
        if i + 1 < resq_count then resq[i] := resq[i + 1]; else undefine resq[i]; end;
      end;
      resq_count := resq_count - 1;
      rd_pos := rd_pos - 1;
    else
      rx_beat := rx_beat + 1;
    end;
  end;

  -- FILL
  if fill_w & fill_w_chunks < total_passes() then
    alias w: wbank[fill_wbank] do
      if w.st = B_EMPTY then
        w.st := B_FILLING;
        w.chunk := fill_w_chunks;
        w.closed := 0;
      elsif w.st = B_FILLING then
        w.st := B_READY;
        fill_w_chunks := fill_w_chunks + 1;
        fill_wbank := 1 - fill_wbank;
      end;
    end;
  end;
  if fill_a & fill_a_chunks < total_acts() then
    alias a: abank[fill_abank] do
      if a.st = B_EMPTY then
        a.st := B_FILLING;
        a.chunk := fill_a_chunks;
      elsif a.st = B_FILLING then
        a.st := B_READY;
        fill_a_chunks := fill_a_chunks + 1;
        fill_abank := 1 - fill_abank;
      end;
    end;
  end;

  -- JOB STREAM RESTART
  if rx_job = JOBS then
    done_pulse := true;
    err_flag := false;
    rx_job := 0;
    fill_w_chunks := 0;
    fill_a_chunks := 0;
    sched_valid := true;
    sched_job := 0;
    sched_k := 0;
    sched_b := 0;
    sched_wchunk := 0;
    sched_achunk := 0;
  end;
end;
end;

-- INITIAL STATE

ruleset b0: MIN_B..MAX_B; c0: chunks_t; l0: MIN_LIMIT..MAX_LIMIT; b1: MIN_B..MAX_B; c1: chunks_t; l1: MIN_LIMIT..MAX_LIMIT do
startstate "reset"
begin
  assert JOBS = 2 "the start state gives two job shapes";
  undefine shape;
  shape[0].blocks := b0;
  shape[0].chunks := c0;
  shape[0].limit := l0;
  shape[JOBS - 1].blocks := b1;
  shape[JOBS - 1].chunks := c1;
  shape[JOBS - 1].limit := l1;

  fill_w_chunks := 0;
  fill_a_chunks := 0;
  fill_wbank := 0;
  fill_abank := 0;
  for i: bank_t do
    undefine wbank[i];
    wbank[i].st := B_EMPTY;
    undefine abank[i];
    abank[i].st := B_EMPTY;
  end;

  sched_valid := true;
  sched_job := 0;
  sched_k := 0;
  sched_b := 0;
  sched_wchunk := 0;
  sched_achunk := 0;
  use_wbank := 0;
  use_abank := 0;
  undefine cur_slot;

  run_valid := false;
  undefine run;
  undefine run_phase;
  undefine run_count;
  undefine run_src;
  win_valid := false;
  undefine win;
  undefine win_phase;
  undefine win_count;
  undefine win_fault;
  undefine win_flag;
  wait_valid := false;
  undefine wait;

  for s: slot_t do
    undefine slot[s];
    slot[s].st := S_FREE;
  end;
  err_flag := false;
  done_pulse := false;

  resq_count := 0;
  undefine resq;
  rd_beat := 0;
  rd_pos := 0;
  out_count := 0;
  undefine out;
  rx_job := 0;
  rx_b := 0;
  rx_beat := 0;
end;
end;

-- PROPERTIES

invariant "banks of the array and the window hold their own chunks"
  (!run_valid | !run.started
     | (wbank[run.wbank].st = B_READY & wbank[run.wbank].chunk = run.wchunk
        & abank[run.abank].st = B_READY & abank[run.abank].chunk = run.achunk))
  & (!win_valid
     | (wbank[win.wbank].st = B_READY & wbank[win.wbank].chunk = win.wchunk
        & abank[win.abank].st = B_READY & abank[win.abank].chunk = win.achunk))
  & (!wait_valid | !wait.started
     | (wbank[wait.wbank].st = B_READY & wbank[wait.wbank].chunk = wait.wchunk
        & abank[wait.abank].st = B_READY & abank[wait.abank].chunk = wait.achunk));

invariant "slots of open block-chunks are owned"
  (!run_valid | (slot[run.new_slot].st = S_OWNED & (run.k = 0 | slot[run.old_slot].st = S_OWNED)))
  & (!win_valid | (slot[win.new_slot].st = S_OWNED & (win.k = 0 | slot[win.old_slot].st = S_OWNED)))
  & (!wait_valid | (slot[wait.new_slot].st = S_OWNED & (wait.k = 0 | slot[wait.old_slot].st = S_OWNED)));

-- New slot tagged with its block-chunk, old slot with the chunk before, and
-- written unless that chunk is draining into it.
function holds_own(r: bc_t): boolean;
begin
  return slot[r.new_slot].job = r.job & slot[r.new_slot].b = r.b & slot[r.new_slot].k = r.k
    & (r.k = 0
       | (slot[r.old_slot].job = r.job & slot[r.old_slot].b = r.b & slot[r.old_slot].k + 1 = r.k
          & (slot[r.old_slot].written | (win_valid & win.new_slot = r.old_slot))));
end;

invariant "every slot in use holds its own block-chunk"
  (!run_valid | holds_own(run))
  & (!win_valid | holds_own(win))
  & (!wait_valid | holds_own(wait))
  & (forall i: 0..SLOTS-1 do i >= resq_count | slot[resq[i]].st = S_FINAL end);

invariant "every slot is free once the last result has left"
  !CHECK_LEAK | !done_pulse | forall s: slot_t do slot[s].st = S_FREE end;

invariant "an abandoned block-chunk waits only behind a rerun"
  !wait_valid | (run_valid & run.replays > 0 & !win_valid);

liveness "every job completes" !CHECK_LIVENESS | done_pulse;

-- REACHED SCENARIOS

cover "rerun preload while the result unit has a slot to read"
  run_valid & run_phase = R_PRELOAD & run.replays > 0 & rd_pos < resq_count;

cover "rerun with its banks while a fill is pending"
  run_valid & run.replays > 0 & wait_valid
  & (wbank[fill_wbank].st = B_FILLING | abank[fill_abank].st = B_FILLING);

cover "last chunk flagged while results wait"
  run_valid & run.replays > 0 & run.k = run.shape.chunks - 1 & out_count > 0;

cover "rerun of a one-block chunk with the next chunk of its block abandoned"
  wait_valid & wait.b = run.b & wait.job = run.job & wait.k = run.k + 1;

cover "limit 0 flag"
  win_valid & win_flag & win.shape.limit = 0;

cover "array idle for want of a free slot while a final slot waits to be sent"
  !run_valid & sched_valid & lowest_free() = SLOTS & resq_count > 0;

cover "block-chunk preloaded before its data"
  run_valid & run_phase = R_HELD & !banks_ready(run);

cover "abandoned block-chunk that had not started"
  wait_valid & !wait.started;

cover "rerun waits for a late preload"
  run_valid & run_phase = R_WAIT;
