const
  JOBS: 2;                  -- jobs sent by the source before it restarts
  MIN_B: 1;                 -- blocks per pass
  MAX_B: 2;
  MAX_C: 3;                 -- chunks per job
  MIN_LIMIT: 0;
  MAX_LIMIT: 1;
  PACKETS: 2;               -- packets per chunk, each type
  BEATS: 2;                 -- result beats per block
  OUT_DEPTH: 2;             -- result output buffer
  SLOTS: 4;                 -- psum slot pool
  KEEP_RULE3_WEIGHT: true;   -- source rule 3, weight half
  KEEP_RULE3_ACT: true;      -- source rule 3, activation half
  KEEP_RULE5: true;          -- JOB header of job n+2 after the data of job n
  CHECK_LIVENESS: true;
  CHECK_LEAK: true;          -- every slot free at the end of the stream
  MUTANT: 0;

type
  job_t: 0..JOBS-1;
  job_n: 0..JOBS;
  block_t: 0..MAX_B-1;
  blocks_t: 1..MAX_B;
  chunk_t: 0..MAX_C-1;
  chunks_t: 1..MAX_C;
  limit_t: 0..MAX_LIMIT;
  pkt_t: 0..PACKETS-1;
  bank_t: 0..1;
  slot_t: scalarset(SLOTS); -- any free slot may be taken, so slots are symmetric
  slot_n: 0..SLOTS;
  beat_t: 0..BEATS-1;
  beat_n: 0..BEATS;
  pass_n: 0..JOBS*MAX_C;
  act_n: 0..JOBS*MAX_C*MAX_B;

  shape_t: record
    blocks: blocks_t;
    chunks: chunks_t;
    limit: limit_t;
  end;

  kind_t: enum { PK_JOB, PK_WGT, PK_ACT };

  packet_t: record
    kind: kind_t;
    job: job_t;
    k: chunk_t;
    b: block_t;
    pkt: pkt_t;
    shape: shape_t;
  end;

  bank_state_t: enum { B_EMPTY, B_FILLING, B_READY };

  wbank_t: record
    st: bank_state_t;
    job: job_t;
    k: chunk_t;
    pkts: pkt_t;            -- packets written while filling
    closed: 0..MAX_B;       -- block-chunks of the pass that have closed
  end;

  abank_t: record
    st: bank_state_t;
    job: job_t;
    k: chunk_t;
    b: block_t;
    pkts: pkt_t;
  end;

  slot_state_t: enum { S_FREE, S_OWNED, S_FINAL };

  slot_rec_t: record
    st: slot_state_t;
    written: boolean;
    job: job_t;             -- block-chunk whose psums it holds, set when taken
    b: block_t;
    k: chunk_t;
    bad: boolean;           -- psums carry a fault
    err: boolean;           -- sticky status of the block
  end;

  bc_state_t: enum { BC_HELD, BC_COMPUTE, BC_WINDOW, BC_WAIT };

  bc_t: record
    st: bc_state_t;
    job: job_t;
    k: chunk_t;
    b: block_t;
    shape: shape_t;
    wbank: bank_t;
    abank: bank_t;
    old_slot: slot_t;       -- undefined on chunk 0
    new_slot: slot_t;
    started: boolean;       -- has computed, so it holds its banks
    replays: limit_t;
    pre_bad: boolean;
    faulty: boolean;
  end;

  beat_rec_t: record
    slot: slot_t;
    beat: beat_t;
  end;

var
  -- SOURCE
  src_jobs: job_n;
  src_shape: array [job_t] of shape_t;
  src_w_job: job_n;
  src_w_k: chunk_t;
  src_w_pkt: pkt_t;
  src_a_job: job_n;
  src_a_k: chunk_t;
  src_a_b: block_t;
  src_a_pkt: pkt_t;
  src_w_chunks: pass_n;
  src_a_chunks: act_n;

  port_valid: boolean;
  port: packet_t;

  -- FILL DECODER
  jobq_count: 0..2;
  jobq: array [0..1] of record job: job_t; shape: shape_t; end;
  next_job: job_n;
  stage_w_full: boolean;
  stage_w: packet_t;
  stage_a_full: boolean;
  stage_a: packet_t;
  wbank: array [bank_t] of wbank_t;
  abank: array [bank_t] of abank_t;
  fill_wbank: bank_t;
  fill_abank: bank_t;

  -- SEQUENCER
  sched_k: chunk_t;         -- next block-chunk of the job at the queue head
  sched_b: block_t;
  use_wbank: bank_t;
  use_abank: bank_t;
  cur_slot: array [block_t] of slot_t;
  bc_count: 0..2;
  bc: array [0..1] of bc_t;
  err_flag: boolean;
  slot: array [slot_t] of slot_rec_t;

  -- RESULT UNIT
  resq_count: slot_n;
  resq: array [0..SLOTS-1] of slot_t;
  rd_beat: beat_n;          -- beats of the head slot read into the buffer
  rd_pos: slot_n;           -- queue entry being read
  out_count: 0..OUT_DEPTH;
  out: array [0..OUT_DEPTH-1] of beat_rec_t;
  rx_job: job_n;
  rx_b: block_t;
  rx_beat: beat_t;

-- SOURCE RULES

-- Act chunks that end with global pass p. Only jobs with a header are counted.
function acts_through_pass(p: pass_n): act_n;
var n: act_n;
var q: pass_n;
begin
  n := 0;
  q := 0;
  for i: job_t do
    if i < src_jobs then
      for k: chunk_t do
        if k < src_shape[i].chunks then
          if q <= p then n := n + src_shape[i].blocks; end;
          q := q + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function pass_of_act(a: act_n): pass_n;
var n: act_n;
var q: pass_n;
var found: pass_n;
begin
  n := 0;
  q := 0;
  found := 0;
  for i: job_t do
    if i < src_jobs then
      for k: chunk_t do
        if k < src_shape[i].chunks then
          if a >= n & a < n + src_shape[i].blocks then found := q; end;
          n := n + src_shape[i].blocks;
          q := q + 1;
        end;
      end;
    end;
  end;
  return found;
end;

function may_send_weight(): boolean;
begin
  if src_w_job >= src_jobs then return false; end;
  if KEEP_RULE3_WEIGHT & src_w_chunks >= 2 then
    if src_a_chunks < acts_through_pass(src_w_chunks - 2) then return false; end;
  end;
  return true;
end;

function may_send_act(): boolean;
begin
  if src_a_job >= src_jobs then return false; end;
  if KEEP_RULE3_ACT & src_a_chunks >= 2 then
    if src_w_chunks <= pass_of_act(src_a_chunks - 2) then return false; end;
  end;
  return true;
end;

function may_send_job(): boolean;
begin
  if src_jobs >= JOBS then return false; end;
  if KEEP_RULE5 & src_jobs >= 2 then
    if src_w_job <= src_jobs - 2 | src_a_job <= src_jobs - 2 then return false; end;
  end;
  return true;
end;

ruleset bl: blocks_t; ch: chunks_t; lim: limit_t do
  rule "source sends JOB"
    !port_valid & may_send_job() & lim >= MIN_LIMIT & bl >= MIN_B
  ==>
  begin
    src_shape[src_jobs].blocks := bl;
    src_shape[src_jobs].chunks := ch;
    src_shape[src_jobs].limit := lim;
    undefine port;
    port.kind := PK_JOB;
    port.job := src_jobs;
    port.shape := src_shape[src_jobs];
    port_valid := true;
    src_jobs := src_jobs + 1;
  end;
end;

rule "source sends WEIGHT"
  !port_valid & may_send_weight()
==>
begin
  undefine port;
  port.kind := PK_WGT;
  port.job := src_w_job;
  port.k := src_w_k;
  port.pkt := src_w_pkt;
  port_valid := true;

  if src_w_pkt < PACKETS - 1 then
    src_w_pkt := src_w_pkt + 1;
  else
    src_w_pkt := 0;
    src_w_chunks := src_w_chunks + 1;
    if src_w_k < src_shape[src_w_job].chunks - 1 then
      src_w_k := src_w_k + 1;
    else
      src_w_k := 0;
      src_w_job := src_w_job + 1;
    end;
  end;
end;

rule "source sends ACT"
  !port_valid & may_send_act()
==>
begin
  undefine port;
  port.kind := PK_ACT;
  port.job := src_a_job;
  port.k := src_a_k;
  port.b := src_a_b;
  port.pkt := src_a_pkt;
  port_valid := true;

  if src_a_pkt < PACKETS - 1 then
    src_a_pkt := src_a_pkt + 1;
  else
    src_a_pkt := 0;
    src_a_chunks := src_a_chunks + 1;
    if src_a_b < src_shape[src_a_job].blocks - 1 then
      src_a_b := src_a_b + 1;
    elsif src_a_k < src_shape[src_a_job].chunks - 1 then
      src_a_b := 0;
      src_a_k := src_a_k + 1;
    else
      src_a_b := 0;
      src_a_k := 0;
      src_a_job := src_a_job + 1;
    end;
  end;
end;

-- FILL DECODER RULES

rule "decoder takes JOB"
  port_valid & port.kind = PK_JOB & jobq_count < 2
==>
begin
  assert port.job = next_job "JOB headers out of order";
  jobq[jobq_count].job := port.job;
  jobq[jobq_count].shape := port.shape;
  jobq_count := jobq_count + 1;
  next_job := next_job + 1;
  port_valid := false;
  undefine port;
end;

rule "decoder takes WEIGHT"
  port_valid & port.kind = PK_WGT & !stage_w_full
  & (port.pkt = 0 ? wbank[fill_wbank].st = B_EMPTY : wbank[fill_wbank].st = B_FILLING)
==>
begin
  stage_w := port;
  stage_w_full := true;
  port_valid := false;
  undefine port;
  if stage_w.pkt = 0 then
    wbank[fill_wbank].st := B_FILLING;
    wbank[fill_wbank].job := stage_w.job;
    wbank[fill_wbank].k := stage_w.k;
    wbank[fill_wbank].pkts := 0;
  end;
end;

rule "decoder takes ACT"
  port_valid & port.kind = PK_ACT & !stage_a_full
  & (port.pkt = 0 ? abank[fill_abank].st = B_EMPTY : abank[fill_abank].st = B_FILLING)
==>
begin
  stage_a := port;
  stage_a_full := true;
  port_valid := false;
  undefine port;
  if stage_a.pkt = 0 then
    abank[fill_abank].st := B_FILLING;
    abank[fill_abank].job := stage_a.job;
    abank[fill_abank].k := stage_a.k;
    abank[fill_abank].b := stage_a.b;
    abank[fill_abank].pkts := 0;
  end;
end;

-- A taken block-chunk computes as soon as both of its banks are complete.
procedure start_ready();
begin
  for i: 0..1 do
    if i < bc_count then
      if bc[i].st = BC_HELD & wbank[bc[i].wbank].st = B_READY & abank[bc[i].abank].st = B_READY then
        assert wbank[bc[i].wbank].job = bc[i].job & wbank[bc[i].wbank].k = bc[i].k "weight bank holds another chunk";
        assert abank[bc[i].abank].job = bc[i].job & abank[bc[i].abank].k = bc[i].k & abank[bc[i].abank].b = bc[i].b "act bank holds another chunk";
        bc[i].st := BC_COMPUTE;
        bc[i].started := true;
      end;
    end;
  end;
end;

rule "weight staging beat written"
  stage_w_full
==>
begin
  alias w: wbank[fill_wbank] do
    assert w.st = B_FILLING "weight bank written while not filling";
    assert w.job = stage_w.job & w.k = stage_w.k & w.pkts = stage_w.pkt "weight beats reordered";
    if stage_w.pkt = PACKETS - 1 then
      w.st := B_READY;
      undefine w.pkts;
      w.closed := 0;
      fill_wbank := 1 - fill_wbank;
    else
      w.pkts := w.pkts + 1;
    end;
  end;
  stage_w_full := false;
  undefine stage_w;
  start_ready();
end;

rule "act staging beat written"
  stage_a_full
==>
begin
  alias a: abank[fill_abank] do
    assert a.st = B_FILLING "act bank written while not filling";
    assert a.job = stage_a.job & a.k = stage_a.k & a.b = stage_a.b & a.pkts = stage_a.pkt "act beats reordered";
    if stage_a.pkt = PACKETS - 1 then
      a.st := B_READY;
      undefine a.pkts;
      fill_abank := 1 - fill_abank;
    else
      a.pkts := a.pkts + 1;
    end;
  end;
  stage_a_full := false;
  undefine stage_a;
  start_ready();
end;

-- SEQUENCER RULES

procedure release_slot(s: slot_t);
begin
  assert slot[s].st = S_OWNED "release of a slot that is not owned";
  undefine slot[s];
  slot[s].st := S_FREE;
end;

procedure release_banks(r: bc_t);
begin
  undefine abank[r.abank];
  abank[r.abank].st := B_EMPTY;
  wbank[r.wbank].closed := wbank[r.wbank].closed + 1;
  if wbank[r.wbank].closed = r.shape.blocks | MUTANT = 5 then
    undefine wbank[r.wbank];
    wbank[r.wbank].st := B_EMPTY;
  end;
end;

procedure drop_oldest();
begin
  if bc_count = 2 then
    bc[0] := bc[1];
  end;
  undefine bc[bc_count - 1];
  bc_count := bc_count - 1;
end;

function slot_free(): boolean;
begin
  return exists s: slot_t do slot[s].st = S_FREE end;
end;

function may_take(): boolean;
begin
  return jobq_count > 0 & (slot_free() | MUTANT = 7);
end;

-- Free slots have no contents and are interchangeable, so the first one found
-- stands for any of them. With no slot free the first slot is taken.
function pick_slot(): slot_t;
var n: slot_t;
var found: boolean;
begin
  found := false;
  for t: slot_t do
    if !found & slot[t].st = S_FREE then
      n := t;
      found := true;
    end;
  end;
  for t: slot_t do
    if !found then
      n := t;
      found := true;
    end;
  end;
  return n;
end;

-- Preload of r from its old slot.
procedure preload(var r: bc_t);
begin
  if r.k = 0 then
    r.pre_bad := false;
  else
    alias o: slot[r.old_slot] do
      assert o.st = S_OWNED & o.written "preload from a released slot";
      assert o.job = r.job & o.b = r.b & o.k = r.k - 1 "preload holds another chunk";
      r.pre_bad := o.bad;
    end;
  end;
end;

-- Take the next block-chunk of the queue head into the schedule with slot s
-- as its new slot. It preloads at once and waits for its banks. Its job
-- leaves the queue when its last block-chunk is taken.
procedure take(s: slot_t);
begin
  alias r: bc[bc_count] do
    r.st := BC_HELD;
    r.job := jobq[0].job;
    r.k := sched_k;
    r.b := sched_b;
    r.shape := jobq[0].shape;
    r.wbank := use_wbank;
    r.abank := use_abank;
    r.new_slot := s;
    r.started := false;
    r.replays := 0;
    if sched_k = 0 then
      undefine r.old_slot;
    else
      r.old_slot := cur_slot[sched_b];
    end;
    preload(r);
    undefine r.faulty;

    undefine slot[s];
    slot[s].st := S_OWNED;
    slot[s].written := false;
    slot[s].job := r.job;
    slot[s].b := r.b;
    slot[s].k := r.k;
  end;
  bc_count := bc_count + 1;
  cur_slot[sched_b] := s;

  use_abank := 1 - use_abank;
  if sched_b = jobq[0].shape.blocks - 1 then
    use_wbank := 1 - use_wbank;
    sched_b := 0;
    if sched_k = jobq[0].shape.chunks - 1 then
      sched_k := 0;
      if jobq_count = 2 then
        jobq[0] := jobq[1];
      end;
      undefine jobq[jobq_count - 1];
      jobq_count := jobq_count - 1;
    else
      sched_k := sched_k + 1;
    end;
  else
    sched_b := sched_b + 1;
  end;
end;

-- Not taken at the last step of the one before, for want of a job or a free
-- slot, so taken once the array is free and both are there.
rule "sequencer takes block-chunk late"
  (bc_count = 0 | (bc_count = 1 & bc[0].st = BC_WINDOW))
  & may_take()
==>
begin
  take(pick_slot());
  start_ready();
end;

-- Only the oldest block-chunk drains. Its predecessor was decided within 6
-- cycles of its last psum, long before this drain. At its last step the
-- sequencer picks the abandoned block-chunk, or else takes a new one if the
-- job and a free slot are there.
ruleset fault: boolean do
  rule "block-chunk drains"
    bc_count > 0 & bc[0].st = BC_COMPUTE
  ==>
  begin
    alias r: bc[0] do
      alias n: slot[r.new_slot] do
        assert n.st = S_OWNED "drain into a slot that is not owned";
        n.written := true;
        n.job := r.job;
        n.b := r.b;
        n.k := r.k;
        n.bad := r.pre_bad | fault;
        n.err := false;
      end;
      r.faulty := fault;
      r.st := BC_WINDOW;
    end;

    if bc_count = 2 then
      assert bc[1].st = BC_WAIT "second block-chunk computes during a drain";
      if MUTANT != 4 then
        preload(bc[1]);
      end;
      bc[1].st := BC_HELD;
    elsif may_take() then
      take(pick_slot());
    end;
    start_ready();
  end;
end;

procedure close_window();
begin
  alias r: bc[0] do
    if r.k > 0 then
      slot[r.new_slot].err := slot[r.new_slot].err | slot[r.old_slot].err;
      if !(MUTANT = 3 & r.faulty) then
        release_slot(r.old_slot);
      end;
    end;
    release_banks(r);
    if r.k = r.shape.chunks - 1 then
      if !(MUTANT = 2 & r.replays > 0) then
        slot[r.new_slot].st := S_FINAL;
        resq[resq_count] := r.new_slot;
        resq_count := resq_count + 1;
      end;
      -- The block's entry is dead until its next job takes a slot for it.
      if cur_slot[r.b] = r.new_slot then
        undefine cur_slot[r.b];
      end;
    end;
  end;
  drop_oldest();
end;

rule "window closes clean"
  bc_count > 0 & bc[0].st = BC_WINDOW & !bc[0].faulty
==>
begin
  close_window();
end;

rule "window closes flagged, replay"
  bc_count > 0 & bc[0].st = BC_WINDOW & bc[0].faulty
  & bc[0].replays < bc[0].shape.limit
==>
begin
  alias r: bc[0] do
    r.replays := r.replays + 1;
    undefine r.faulty;
    if MUTANT = 2 & r.k = r.shape.chunks - 1 then
      slot[r.new_slot].st := S_FINAL;
      resq[resq_count] := r.new_slot;
      resq_count := resq_count + 1;
    end;

    -- The rerun preloads from its old slot and computes with its held banks.
    -- Nothing else can change these meanwhile, so it starts with the decision.
    assert wbank[r.wbank].st = B_READY & wbank[r.wbank].job = r.job & wbank[r.wbank].k = r.k "rerun on a rewritten weight bank";
    assert abank[r.abank].st = B_READY & abank[r.abank].job = r.job & abank[r.abank].k = r.k & abank[r.abank].b = r.b "rerun on a rewritten act bank";
    if r.k > 0 then
      alias o: slot[r.old_slot] do
        assert o.st = S_OWNED & o.written "rerun preload from a released slot";
        assert o.job = r.job & o.b = r.b & o.k = r.k - 1 "rerun preload holds another chunk";
        r.pre_bad := o.bad;
      end;
    end;
    r.st := BC_COMPUTE;

    if MUTANT = 1 then
      release_banks(r);
    end;
    if MUTANT = 6 & r.k > 0 then
      release_slot(r.old_slot);
    end;
  end;
  if bc_count = 2 then
    bc[1].st := BC_WAIT;
  end;
end;

rule "window closes flagged, limit used"
  bc_count > 0 & bc[0].st = BC_WINDOW & bc[0].faulty
  & bc[0].replays = bc[0].shape.limit
==>
begin
  slot[bc[0].new_slot].err := true;
  err_flag := true;
  close_window();
end;

-- RESULT UNIT RULES

rule "result unit reads a beat"
  rd_pos < resq_count & out_count < OUT_DEPTH
==>
begin
  alias s: slot[resq[rd_pos]] do
    assert s.st = S_FINAL "result read from a slot that is not final";
  end;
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

rule "receiver takes a beat"
  out_count > 0
==>
var s: slot_t;
begin
  s := out[0].slot;
  alias f: slot[s] do
    assert f.st = S_FINAL & f.written "result from a released slot";
    assert f.job = rx_job & f.b = rx_b & out[0].beat = rx_beat "results out of order";
    assert f.k = src_shape[f.job].chunks - 1 "result before its last chunk";
    assert f.bad = f.err "wrong result with clean status";
  end;

  for i: 0..OUT_DEPTH-1 do
    if i + 1 < out_count then
      out[i] := out[i + 1];
    else
      undefine out[i];
    end;
  end;
  out_count := out_count - 1;

  if rx_beat = BEATS - 1 then
    rx_beat := 0;
    if rx_b = src_shape[rx_job].blocks - 1 then
      rx_b := 0;
      rx_job := rx_job + 1;
    else
      rx_b := rx_b + 1;
    end;

    assert resq[0] = s "result queue head differs";
    undefine slot[s];
    slot[s].st := S_FREE;
    for i: 0..SLOTS-1 do
      if i + 1 < resq_count then
        resq[i] := resq[i + 1];
      else
        undefine resq[i];
      end;
    end;
    resq_count := resq_count - 1;
    rd_pos := rd_pos - 1;
  else
    rx_beat := rx_beat + 1;
  end;
end;

-- INITIAL STATE AND RESTART

procedure init();
begin
  undefine src_shape;
  src_jobs := 0;
  src_w_job := 0;
  src_w_k := 0;
  src_w_pkt := 0;
  src_a_job := 0;
  src_a_k := 0;
  src_a_b := 0;
  src_a_pkt := 0;
  src_w_chunks := 0;
  src_a_chunks := 0;
  port_valid := false;
  undefine port;

  jobq_count := 0;
  undefine jobq;
  next_job := 0;
  stage_w_full := false;
  undefine stage_w;
  stage_a_full := false;
  undefine stage_a;
  for i: bank_t do
    undefine wbank[i];
    wbank[i].st := B_EMPTY;
    undefine abank[i];
    abank[i].st := B_EMPTY;
  end;
  fill_wbank := 0;
  fill_abank := 0;

  sched_k := 0;
  sched_b := 0;
  use_wbank := 0;
  use_abank := 0;
  undefine cur_slot;
  bc_count := 0;
  undefine bc;
  err_flag := false;
  for s: slot_t do
    undefine slot[s];
    slot[s].st := S_FREE;
  end;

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

function all_done(): boolean;
begin
  return src_jobs = JOBS & rx_job = JOBS;
end;

startstate "reset"
begin
  init();
end;

rule "restart after the last result"
  all_done()
==>
begin
  init();
end;

-- PROPERTIES

invariant "every bank in use holds its own chunk"
  forall i: 0..1 do
    i >= bc_count | !bc[i].started |
    (wbank[bc[i].wbank].st = B_READY & wbank[bc[i].wbank].job = bc[i].job & wbank[bc[i].wbank].k = bc[i].k
     & abank[bc[i].abank].st = B_READY & abank[bc[i].abank].job = bc[i].job & abank[bc[i].abank].k = bc[i].k
     & abank[bc[i].abank].b = bc[i].b)
  end;

invariant "slots of open block-chunks are owned"
  forall i: 0..1 do
    i >= bc_count |
    (slot[bc[i].new_slot].st = S_OWNED & (bc[i].k = 0 | slot[bc[i].old_slot].st = S_OWNED))
  end;

invariant "every slot in use holds its own block-chunk"
  (forall i: 0..1 do
     i >= bc_count |
     (slot[bc[i].new_slot].job = bc[i].job & slot[bc[i].new_slot].b = bc[i].b & slot[bc[i].new_slot].k = bc[i].k
      & (bc[i].k = 0
         | (slot[bc[i].old_slot].written & slot[bc[i].old_slot].job = bc[i].job
            & slot[bc[i].old_slot].b = bc[i].b & slot[bc[i].old_slot].k + 1 = bc[i].k)))
   end)
  & (forall i: 0..SLOTS-1 do i >= resq_count | slot[resq[i]].st = S_FINAL end);

invariant "final slots wait in the result queue"
  forall s: slot_t do
    slot[s].st != S_FINAL | exists i: 0..SLOTS-1 do i < resq_count & resq[i] = s end
  end;

invariant "every slot is free once the last result has left"
  !CHECK_LEAK | !all_done() | forall s: slot_t do slot[s].st = S_FREE end;

liveness "the source's jobs all complete" !CHECK_LIVENESS | all_done();

-- REACHED SCENARIOS

function port_holds_next_job_data(j: job_t): boolean;
begin
  return port_valid & port.kind != PK_JOB & port.job > j;
end;

cover "two-block pass half closed, next weight chunk for its bank at the port"
  exists i: bank_t do
    wbank[i].st = B_READY & wbank[i].closed > 0
    & port_valid & port.kind = PK_WGT & fill_wbank = i & port.pkt = 0
  end;

cover "rerun pending while an ACT packet waits"
  bc_count > 0 & bc[0].st = BC_COMPUTE & bc[0].replays > 0 & port_valid & port.kind = PK_ACT;

cover "last chunk flagged, result unit busy, next job's data at the port"
  bc_count > 0 & bc[0].st = BC_COMPUTE & bc[0].replays > 0 & bc[0].k = bc[0].shape.chunks - 1
  & out_count > 0 & port_holds_next_job_data(bc[0].job);

cover "abandoned block-chunk of the next job"
  bc_count = 2 & bc[1].st = BC_WAIT & bc[1].job != bc[0].job;

cover "limit 0 window flagged"
  bc_count > 0 & bc[0].st = BC_WINDOW & bc[0].faulty & bc[0].shape.limit = 0;

cover "block-chunk waits for a free slot while a final slot waits to be sent"
  jobq_count > 0 & (bc_count = 0 | (bc_count = 1 & bc[0].st = BC_WINDOW))
  & !slot_free() & resq_count > 0;

cover "block-chunk taken before its data"
  exists i: 0..1 do
    i < bc_count & bc[i].st = BC_HELD & abank[bc[i].abank].st != B_READY
  end;

cover "abandoned block-chunk that had not started"
  bc_count = 2 & bc[1].st = BC_WAIT & !bc[1].started;

cover "JOB header of job n+2 taken while the last block-chunk of job n waits for data"
  exists i: 0..1 do
    i < bc_count & bc[i].st = BC_HELD & abank[bc[i].abank].st != B_READY
    & bc[i].k = bc[i].shape.chunks - 1 & bc[i].b = bc[i].shape.blocks - 1
    & exists q: 0..1 do q < jobq_count & jobq[q].job > bc[i].job + 1 end
  end;
