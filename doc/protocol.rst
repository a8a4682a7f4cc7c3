Fill, replay and result protocol
================================

The fill decoder, the sequencer and the result unit share four resources: the
two weight banks, the two activation banks, the eight psum slots and the read
port of the psum buffers. Who may use which resource, and when it is handed
back, decides whether a replay computes on the right data and whether the fill
port can hang. We checked these rules in two Murphi models before the sequencer
RTL was written.

* ``model/murphi/protocol.m`` is a message-level model. The source, the
  decoder, the sequencer, the psum slots, the result unit and the receiver each
  move on their own, one message at a time, in any order.
* ``model/murphi/pipeline.m`` is a cycle-level model of the sequencer. One rule
  is one clock. It holds the bank, slot, window and replay tables and takes the
  fill progress, faults, flags and ``res_ready`` as free inputs in every cycle.

``make model`` runs both at several sizes, and also runs versions of them with
one rule broken, to show that each check can fail. It is not part of CI.

Message-level model
-------------------

The source sends JOB, WEIGHT and ACT packets through a one-entry port. It
commits to each packet that it offers, so a held packet blocks everything
behind it, as on the real port. It keeps the source rules of the
specification (Neva-MAC interface, Order of fill traffic) and rule 5 below,
and each rule can be switched off. The source picks the blocks, chunks and
replay limit of each job when it sends the JOB header.

The decoder has the two-entry job queue, one staging beat for each buffer, and
the four banks. A packet is taken only when its staging beat is free and its
target bank is free or already filling with the same chunk. The sequencer runs
block-chunks in order. At most two are in flight: one with its window open and
the next one computing. On a flag it abandons the younger one and reruns the
flagged one, up to the job's limit. Each block has two psum slots, used in turn
chunk by chunk and across jobs. The result unit reads final slots in close
order into a two-entry output buffer, and the receiver takes beats whenever it
likes.

Every bank carries a tag of the chunk written into it (job, chunk, block), and
every slot carries the block and chunk of the psums in it, a fault bit and the
block's status bit. A fault may be put into the psums of any drain. The model
checks:

* Ownership. A block-chunk that computes, has its window open, waits for its
  rerun or has been abandoned finds both of its banks complete and holding its
  own chunk. Its old slot, and its new slot once taken, are owned. A drain or
  a rerun never writes a free or final slot. A final slot is released only by
  the receiver taking its last beat.
* Data. Every (re)start checks the tags of its banks and of the slot it
  preloads from. Every result beat checks that its block, chunk and beat are
  the next ones expected, and that its psums carry a fault exactly when its
  status bit is set.
* Order. Decoder writes must follow the packet order. Results must leave in
  block order within a job and in job order.
* Deadlock. A state with no enabled rule is an error, and from every state the
  end of the source's job list must still be reachable (rumur ``liveness``).
  After the last result the model starts again from reset, so that no correct
  run ends in a dead state.

Cycle-level model
-----------------

The pipeline model steps once per clock. In each cycle it evaluates, in this
order, the window, the array, the result unit, the receiver and the fill. The
chunk is shortened to 3 compute cycles, the 16 drain and preload cycles to 2,
and the 6 cycles from the last psum to the decision to 2. The decision still
comes before the next block-chunk finishes computing, as it does at full size.

The model has every table that the sequencer keeps (listed in the last section)
and only the stalls and bypasses of the plan:

* A block-chunk whose banks are complete is chosen at the last step of the one
  before it. Its preload runs during that drain.
* A one-block job takes its preload from the psums that leave the array
  (bypass) and still writes them to the new slot.
* A block-chunk that was not ready at that last step starts later with a
  preload of its own, after the drain.
* On a flag the sequencer abandons the next block-chunk, whatever its phase,
  preloads the flagged one again from its old slot, reruns it, and restarts the
  abandoned one in the rerun's drain.
* The preload has the psum buffer's read port. The result unit reads in the
  other cycles.
* The array stalls at the last step of a block-chunk while its new slot still
  holds a final result that has not been sent.

A flag arrives at any cycle of the drain or the 2 cycles that follow, and at
the latest with the decision. The fill writes each bank in two steps (first
beat, last beat) whenever the bank is free. The same ownership, data and order
checks apply. The clock rule is always enabled, so a hang shows as a state
whose every input leads back to itself (rumur's stuttering deadlock check), and
the liveness property is checked as well.

Sizes and results
-----------------

``make model`` runs ``model/murphi/check.sh`` once for each configuration. It
sets the model's constants, builds the verifier with
``rumur --threads 4 --deadlock-detection stuck`` (``stuttering`` for the
pipeline) and ``gcc -O2 -mcx16``, runs it with a limit of 300 s, and writes one
line to ``build/model/summary.txt``. A run passes when the verdict is the
expected one: no error, or a counterexample with the expected message. A run
that is cut off by the limit, or whose log has no verdict, fails. Covers (rumur
``cover``) show that the cases of the design review are reached. A cover that a
run does not reach fails it, except those named for that run, which its size
cannot reach. The whole target takes about 8 minutes.

.. list-table:: Runs that must pass
   :header-rows: 1

   * - run
     - size
     - states
     - time
   * - ``protocol``
     - 2 jobs of 1 or 2 blocks and 1 to 3 chunks, limit 0 or 1, 2 packets a
       chunk, 2 slots a block, 2 result beats, 2-entry output buffer
     - 7,628,991
     - 186 s
   * - ``protocol_limit2``
     - 1 job of up to 2 blocks and 3 chunks, limit 0 to 2
     - 50,391
     - 1 s
   * - ``protocol_stuck``
     - 2 one-block jobs of up to 4 chunks, limit 0
     - 217,997
     - 1 s
   * - ``protocol_three_jobs``
     - 3 one-block jobs of one chunk
     - 160,417
     - 1 s
   * - ``pipeline``
     - 2 jobs of 1 or 2 blocks and 1 or 2 chunks, limit 0 or 1, 2 slots a
       block, 2 result beats, 2-entry output buffer
     - 822,328
     - 179 s
   * - ``pipeline_stuck``
     - 2 one-block jobs of up to 4 chunks, limit 0
     - 62,604
     - 1 s

Most of the time of ``protocol`` and ``pipeline`` goes into the liveness check
after the search. Both use about 60% of the limit, so a heavily loaded machine
can cut them off, and the target then fails. The pipeline model with 3 chunks
per job was not run, because 2 chunks already take 60% of the limit.

.. list-table:: Runs that must find a counterexample
   :header-rows: 1

   * - run
     - what is broken
     - verdict
   * - ``protocol_no_rule3_weight``
     - source rule 3, weight side
     - deadlock
   * - ``protocol_no_rule3_act``
     - source rule 3, activation side
     - deadlock
   * - ``protocol_no_rule5``
     - source rule 5
     - deadlock
   * - ``protocol_mutant_rerun_banks``
     - banks released at a REPLAY decision
     - bank check fails
   * - ``protocol_mutant_final_early``
     - final slot queued before the rerun
     - slot check fails
   * - ``protocol_mutant_keep_old``
     - old slot kept at a KEEP decision
     - deadlock
   * - ``protocol_mutant_stale_preload``
     - abandoned block-chunk restarted without a new preload
     - wrong result with clean status
   * - ``protocol_mutant_weight_early``
     - weight bank released at the first close of its pass
     - bank check fails
   * - ``pipeline_mutant_rerun_banks``
     - banks released at a REPLAY decision
     - bank check fails
   * - ``pipeline_mutant_stale_bypass``
     - restarted one-block chunk keeps its first bypass value
     - wrong result with clean status
   * - ``pipeline_mutant_early_decision``
     - decision one cycle after the last psum, so a later flag is lost
     - wrong result with clean status
   * - ``pipeline_mutant_keep_old``
     - old slot kept at a KEEP decision
     - deadlock

Findings
--------

The rules of the plan hold at these sizes once the decisions below are taken.
Each finding was a counterexample trace first.

#. **Status taken at the preload.** In a one-block job the next chunk preloads
   the psums of the chunk in the window, 6 cycles before that window is
   decided. When the status bit of the block travelled with the preload, a
   chunk that used up its replays set the bit only in its own slot, and the
   next chunk had already copied the clean bit. The job ended with wrong psums
   and clean status. We decided that the status is merged when a window closes,
   from the old slot and the closing chunk, and never copied at the preload.
#. **Third JOB header ahead of the data.** With three one-block jobs, the
   source sent JOB 0, JOB 1 and JOB 2 and then the data. The decoder held JOB 2
   until job 0 started its last block-chunk, and job 0's data waited behind
   JOB 2, so the port hung although the source kept rules 1 to 4. We added
   source rule 5 below, and the decoder keeps its two-entry job queue.
#. **Weight chunk of pass k+2 too early (design review case a).** With rule 3
   broken on the weight side, a two-block job of 3 chunks sent W0, W1,
   A(0, 0) and then W2. Block 0 closed clean, but weight bank 0 stays held
   until block 1 of pass 0 closes, and A(0, 1) waited behind W2 at the port.
   The port hung. With rule 3 kept, the model reaches the state where block 0
   has closed and W2 is at the port, and goes on. The weight bank must stay
   held until every block of its pass has closed. A version that releases it at
   the first close computes block 1 on an overwritten bank.
#. **Activation chunk i+2 too early.** With rule 3 broken on the activation
   side, a one-block job sent A0, A1 and A2 before W0. A2 waited for bank 0,
   which block-chunk 0 holds until it has its weights. The port hung.
#. **Decision during a late preload.** In the pipeline model a block-chunk whose
   activations arrived a few cycles after the last step of the one before it
   started after that drain, with its own preload, and the flag decision of the
   one before it fell inside that preload. We decided that the sequencer
   abandons the next block-chunk in either phase, and that a late block-chunk
   waits for the end of the drain, because the preload moves through the same
   shift chain.

Two further traces were faults of the model (a bypass checked after the window
had left its drain in the same cycle, and copies of unset array entries) and
were fixed there.

One decision came from the slot plan rather than from a trace. We first
modelled the slots as a pool taken when a block-chunk starts. With two slots a
block, the new slot of the next chunk of a one-block job is the old slot of the
chunk in the window, which stays owned until that window closes and is needed
if it reruns. The new slot is therefore taken at the first drain, about 250
cycles after the start. Taking it at the start would stall every one-block job
until the window closes and lose the overlap.

The design review cases came out as follows.

* R3. Reruns during a fill and on a last chunk are reached (covers ``rerun
  pending while an ACT packet waits``, ``rerun with its banks while a fill is
  pending``, ``last chunk flagged ...``). Banks and final slots stay held. A
  version that releases the banks at a flagged decision fails the bank check,
  and one that queues the final slot before the rerun fails the slot check.
* R4. With limit 0 and a fault in every chunk, 4-chunk one-block jobs run to the
  end with the status set, and the array is seen waiting for a final slot to be
  sent. A version that keeps the old slot of a flagged chunk hangs in both
  models at the next drain of that block.
* Case (a) is finding 3. Case (b) is R4 above. Case (c), a flag on the last
  chunk of a job while the result unit is busy and the next job's data waits at
  the port, is reached (cover ``last chunk flagged, result unit busy ...``) with
  no error. The abandoned block-chunk then belongs to the next job.

Rules for the specification
---------------------------

Rule 5 belongs in the Neva-MAC interface, section Order of fill traffic, and
the other rules in its sections Checks and replays and Results. The sequencer
follows the last section of this note.

* Source rule 5. The JOB header of job n+2 is sent only after the last ACT and
  WEIGHT packet of job n. A stream that breaks it can hang the fill port,
  because the decoder holds a third JOB header until the running job has
  started its last block-chunk.
* A block's status bit for tile t is set when a window of that block closes
  with a kept flag of tile t, and it is carried from slot to slot at each
  window close. A replayed flag never sets it.
* The sequencer decides on a block-chunk at a fixed cycle after its last psum
  leaves the column, no earlier than the flag of that psum can arrive (at most
  6 cycles), from the flags collected until then. A flag that arrives earlier
  does not shorten the window.
* A flag abandons the next block-chunk whether it is preloading or computing.
* The read port of the psum buffers serves the preload first. The result unit
  may therefore wait up to 16 cycles for a read, and no beat is dropped.
* A block-chunk takes its new slot at its first drain. While that slot still
  holds a result that has not been sent, the array stalls at the last step. So
  with ``res_ready`` low, a block can compute its next job's first chunk, and
  waits before draining its second.

Directed testbench cases
------------------------

Each counterexample and each mutant trace becomes a case of the top-level
testbench. Job sizes are those of the real design.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected at the ports
   * - status of a kept flag in a one-block job
     - CONFIG limit 0, FAULT mode 1 at block 0 chunk 1, one-block job of 3
       chunks, fill kept to the rules, ``res_ready`` high
     - ``err_flag`` rises, the 16 result beats carry the psums with the fault,
       and the status bit of the faulted tile is set in every beat
   * - JOB headers within rule 5
     - three one-block jobs of one chunk, stream JOB 0, JOB 1, data of job 0,
       JOB 2, data of jobs 1 and 2
     - three results in job order, clean status
   * - JOB headers against rule 5
     - the same three jobs, stream JOB 0, JOB 1, JOB 2, then the data
     - ``fill_ready`` stays low with JOB 2 offered, no result beat within
       2,000 cycles (a documented hang)
   * - weight chunk k+2 within rule 3 (case a)
     - two-block job of 3 chunks, stream W0, W1, A(0, 0), A(0, 1), W2, then the
       rest, FAULT mode 1 on block 1 chunk 0, limit 1
     - the fault-free results, clean status, ``err_replay_count`` 1
   * - weight chunk k+2 against rule 3
     - the same job, stream W0, W1, A(0, 0), W2
     - block 0 runs, then ``fill_ready`` stays low with W2 offered and no
       result appears (a documented hang)
   * - activation chunk i+2 against rule 3
     - one-block job of 3 chunks, stream A0, A1, A2 before W0
     - ``fill_ready`` stays low with A2 offered (a documented hang)
   * - late activations and a flag
     - two-block job of 2 chunks, FAULT mode 1 on block 0 chunk 0, limit 1,
       A(0, 1) sent so that it completes a few cycles after block 0's last step
     - the fault-free results, clean status, ``err_replay_count`` 1
   * - rerun while the decoder waits (R3)
     - four-block job, FAULT mode 1 on the last block of a pass, limit 1, the
       next pass's ACT packets offered during the rerun
     - the fault-free results, clean status, ``err_replay_count`` 1
   * - flag on a last chunk (R3, case c)
     - two two-block jobs of 2 chunks back to back, limit 1, FAULT mode 1 on
       the last chunk of block 1 of the first job, ``res_ready`` low for 600
       cycles from the first result beat, the second job's packets offered
       throughout
     - both jobs' results in order and fault-free, clean status,
       ``err_replay_count`` 1
   * - stuck fault at limit 0 (R4, case b)
     - CONFIG limit 0, FAULT mode 3 from chunk 0, one-block job of 32 chunks,
       then a fault-free job
     - the first job returns 16 beats with the status bit of the faulted tile
       set and ``err_flag`` 1, without a hang, and the second job returns
       correct results with clean status
   * - stuck fault at limit 3
     - as above with limit 3, after a CONFIG packet that clears
       ``err_replay_count``
     - as above, and ``err_replay_count`` is 96

What the models leave out
-------------------------

* Values. A psum is a tag and a fault bit, and every fault is flagged. The
  checker and the mod-63 arithmetic have their own tests.
* Tiles. The eight tiles act as one, so the status is one bit, not eight.
* Size. Jobs have at most 2 blocks (4 in the design) and 2 to 4 chunks (32).
  A chunk is 2 packets of each type (16 ACT packets and 128 weight beats), and a
  block result is 2 beats (16). Each block has its two slots, as in the design.
  Larger sizes ran past the time limit.
* Packets. CONFIG and FAULT packets are not sent. The limit comes with the
  JOB header, and a fault may appear in any drain. ``err_replay_count`` and the
  clears of ``err_flag`` are not modelled.
* Timing. Rule 4 of the source and the throughput are not modelled. The
  message model assumes that a flag is decided before the next block-chunk
  drains, which the pipeline model checks with shortened counts.
* The port. The source never withdraws an offered packet, and reset is not
  modelled.

Sequencer tables as checked
---------------------------

The sequencer RTL follows these tables. Names in parentheses are the model's.

.. list-table:: Bank table, two weight and two activation banks
   :header-rows: 1

   * - state
     - entered when
     - left when
   * - EMPTY (``B_EMPTY``)
     - reset, or released
     - the first beat of the next chunk in fill order is written
   * - FILLING (``B_FILLING``)
     - first beat written
     - the last beat of the chunk is written
   * - READY (``B_READY``)
     - last beat written
     - released: an activation bank when its block-chunk closes, a weight bank
       when its close count reaches B

The fill side writes banks in turn (``fill_wbank``, ``fill_abank``), and the
sequencer reads them in turn (``use_wbank``, ``use_abank``). A block-chunk
starts only when both of its banks are READY. A weight bank's close count is
cleared when the bank becomes READY.

.. list-table:: Slot table, eight entries
   :header-rows: 1

   * - state
     - entered when
     - left when
   * - FREE (``S_FREE``)
     - reset, old slot released at a close, or last result beat taken
     - taken as the new slot of a block-chunk at its first drain
   * - OWNED (``S_OWNED``)
     - first drain of the block-chunk whose new slot it is
     - as the old slot: its successor closes. As a final slot: becomes FINAL
   * - FINAL (``S_FINAL``)
     - the last chunk of a block closes
     - the receiver takes the block's last beat

Slots 2b and 2b+1 belong to block b. Each slot also holds the block's status
bits. The block table (``cur_slot``) gives each block's latest slot. A
block-chunk that starts takes it as its old slot and the other slot of the
block as its new slot, and the table then points to the new slot. The first
chunk of a job has no old slot but still alternates. A rerun and a restart
keep the slots they had. The new slot is taken at the first drain (``claimed``
in the models).

.. list-table:: Window
   :header-rows: 1

   * - phase
     - length
     - action
   * - DRAIN (``W_DRAIN``)
     - 16 cycles
     - psums leave to the new slot, flags are collected
   * - HOLD (``W_HOLD``)
     - 6 cycles after the last psum
     - flags are collected
   * - decision
     - last HOLD cycle
     - CLEAN, KEEP or REPLAY (below)

.. list-table:: Array
   :header-rows: 1

   * - phase
     - length
     - action
   * - IDLE
     - until a block-chunk can start
     - nothing
   * - PRELOAD (``R_PRELOAD``)
     - 16 cycles
     - preload from zero (chunk 0), from the old slot, or from the psums that
       leave the array (one-block bypass)
   * - COMPUTE (``R_COMPUTE``)
     - 256 cycles, and held at the last step while the new slot is FINAL
     - at the last step the block-chunk takes its new slot and enters DRAIN,
       and the next one is chosen and enters PRELOAD

.. list-table:: Decision at the end of a window
   :header-rows: 1

   * - decision
     - condition
     - releases and moves
   * - CLEAN
     - no flag
     - old slot to FREE, activation bank to EMPTY, weight close count +1 (bank
       to EMPTY at B), new slot to FINAL and into the result queue if the chunk
       is the block's last, status merged from the old slot
   * - KEEP
     - flag and replays equal the job's limit
     - as CLEAN, and the status bits of the flagged tiles and ``err_flag`` are
       set
   * - REPLAY
     - flag and replays below the limit
     - nothing is released. Replays +1, ``err_replay_count`` +1. The next
       block-chunk, if any, is moved to the abandon register. The flagged one
       enters PRELOAD from its old slot (zero for chunk 0)

The abandoned block-chunk is restarted at the last step of the rerun, ahead of
any new one, and preloads as if it were new (bypass for a one-block job). A
third block-chunk is never in flight. The next new block-chunk is chosen at the
last step of the one before it, when both of its banks are READY. Otherwise it
starts after the drain ends, through its own PRELOAD.

The read port of the psum buffers belongs to a PRELOAD from a slot in every
cycle of it. The result unit reads a beat in any other cycle when its output
buffer has room. A one-block bypass and a preload from zero leave the port to
the result unit.

Where the RTL differs from the models
-------------------------------------

Two choices of the sequencer RTL differ from the tables above. Both are in the
interface document and are covered by the testbench's ``protocol`` run, but
neither has been model-checked yet, so the models must be brought up to them.

* The eight psum slots are one pool. A block-chunk takes a free slot when it
  starts, not at its first drain, and any block can take any slot. The array
  waits only when no slot is free.
* A job leaves the decoder's queue when the sequencer takes its last
  block-chunk into its schedule, which can be before that block-chunk's data
  has arrived. Three JOB headers ahead of the data are therefore taken, and
  the fourth holds the port. Source rule 5 still prevents the hang.
