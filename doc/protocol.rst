Fill, replay and result protocol
================================

The fill decoder, the sequencer and the result unit share four resources: the
two weight banks, the two activation banks, the eight psum slots and the read
port of the psum buffers. Who may use which resource, and when it is handed
back, decides whether a replay computes on the right data and whether the fill
port can hang. We checked these rules in two Murphi models before the sequencer
RTL was written, and later brought both models up to the RTL's slot pool and
job queue.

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
target bank is free or already filling with the same chunk. A job leaves the
queue when the sequencer takes its last block-chunk into the schedule.

The sequencer takes block-chunks in order, each one as soon as the array is
free, a job is at the head of the queue and a psum slot is free. It does not
wait for the data. A taken block-chunk preloads at once, gets a free slot as its
new slot, and computes once both of its banks are complete. At most two
block-chunks are in flight: one with its window open and the next one taken or
computing. On a flag the sequencer abandons the younger one and reruns the
flagged one, up to the job's limit. The abandoned one preloads again at the
rerun's drain and then waits for its banks like a new one.

The psum slots are one pool of ``SLOTS`` entries, 4 at the main size, which is
two per block as in the design. A block-chunk gives its old slot back when its
window closes, and a final slot comes back when the receiver takes its last
beat. The result unit reads final slots in close order into a two-entry output
buffer, and the receiver takes beats whenever it likes.

Three steps that the RTL takes in a fixed cycle are part of another step in
the model. A block-chunk is taken with the drain of the one before it when its
job and a slot are there (the RTL picks it at that last step), it starts with
the bank write that completes its banks, and a rerun starts with its REPLAY
decision. Free slots hold nothing, so the model takes the first free slot it
finds, and the slot type is a scalarset that rumur's symmetry reduction folds.
That choice therefore stands for any free slot, the RTL's lowest-index encoder
included.

Every bank carries a tag of the chunk written into it (job, chunk, block), and
every slot carries the block and chunk of the psums in it (set when the slot is
taken), a fault bit and the block's status bit. A fault may be put into the
psums of any drain. The model checks:

* Ownership. A block-chunk that computes, has its window open or is rerun, and
  an abandoned one that had started, finds both of its banks complete and
  holding its own chunk. A taken block-chunk may find its banks still filling,
  and when they complete they must hold its own chunk. Its old and new slots
  are owned and tagged with its block and chunk, and every slot in the result
  queue is final. A drain or a rerun never writes a free or final slot. A final
  slot is released only by the receiver taking its last beat. Once the last
  result of the stream has left, every slot is free, so no slot leaks.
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
and only the stalls and bypasses of the RTL:

* At the last step of a block-chunk the sequencer picks the abandoned one, if
  there is one. Otherwise it takes the next new one when its job is there and
  a slot is free, whether or not its banks are complete. The new one gets the
  lowest free slot, as in the RTL. It preloads during that drain and then waits
  (``R_HELD``) until both of its banks are complete.
* A one-block job takes its preload from the psums that leave the array
  (bypass) and still writes them to the new slot.
* A block-chunk that could not be taken at that last step, for want of a free
  slot, is taken after the drain with a preload of its own.
* On a flag the sequencer abandons the next block-chunk, whatever its phase,
  preloads the flagged one again from its old slot, reruns it, and restarts the
  abandoned one in the rerun's drain. If the abandoned block-chunk was still in
  its own preload, the rerun waits for that preload to end (``R_WAIT``),
  because both move through the shift chain.
* The preload has the psum buffer's read port. The result unit reads in the
  other cycles.
* The array never stalls at the last step. It goes idle when no slot is free,
  and the sequencer takes the next block-chunk once a sent result gives its
  slot back.

A flag arrives at any cycle of the drain or the 2 cycles that follow, and at
the latest with the decision. The fill writes each bank in two steps (first
beat, last beat) whenever the bank is free. JOB headers are all present from
reset, since the message model covers their arrival and the queue. The same
ownership, data and order checks apply. The clock rule is always enabled, so a
hang shows as a state whose every input leads back to itself (rumur's
stuttering deadlock check), and the liveness property is checked as well.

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
run does not reach fails it. The covers that a size cannot reach are named for
that run and removed from its copy of the model, because rumur does not try the
liveness property once a cover has failed. The whole target takes about 9
minutes.

The main sizes have 4 slots for 2 blocks, as the design has 8 for 4. The
one-block runs have 3 slots (2 for one-chunk jobs), so that the pool fills with
two or three jobs, as it does in the design when the receiver holds back
several results.

.. list-table:: Runs that must pass
   :header-rows: 1

   * - run
     - size
     - states
     - time
   * - ``protocol``
     - 2 jobs of 1 or 2 blocks and 1 to 3 chunks, limit 0 or 1, 2 packets a
       chunk, 4 slots, 2 result beats, 2-entry output buffer, no liveness
     - 7,312,471
     - 48 s
   * - ``protocol_live``
     - as ``protocol`` with 1 or 2 chunks, with liveness
     - 1,815,648
     - 76 s
   * - ``protocol_limit2``
     - 1 job of up to 2 blocks and 3 chunks, limit 0 to 2
     - 38,092
     - 1 s
   * - ``protocol_stuck``
     - 2 one-block jobs of up to 4 chunks, limit 0, 3 slots
     - 275,201
     - 8 s
   * - ``protocol_three_jobs``
     - 3 one-block jobs of 1 or 2 chunks, 3 slots
     - 2,546,768
     - 80 s
   * - ``protocol_no_rule5_three``
     - 3 one-block jobs of one chunk, 2 slots, source rule 5 off
     - 111,234
     - 2 s
   * - ``pipeline``
     - 2 jobs of 1 or 2 blocks and 1 or 2 chunks, limit 0 or 1, 4 slots, 2
       result beats, 2-entry output buffer, no liveness
     - 1,051,366
     - 32 s
   * - ``pipeline_live``
     - as ``pipeline`` with limit 1, with liveness
     - 346,641
     - 74 s
   * - ``pipeline_live_limit0``
     - as ``pipeline`` with limit 0, with liveness
     - 179,042
     - 33 s
   * - ``pipeline_stuck``
     - 2 one-block jobs of up to 4 chunks, limit 0, 3 slots
     - 99,326
     - 17 s

Every run without "no liveness" proves the liveness property. rumur proves it
on one thread after the search, and it takes most of the time. With the slot
pool and the take before the data, ``protocol`` at 3 chunks took 242 s with
liveness on a lightly loaded machine and ran past the 300 s limit on a loaded
one, and ``pipeline`` took 218 s and 245 s. We therefore cut both down:

* ``protocol`` is checked at 3 chunks for safety and deadlock only. Liveness
  is proven at 2 chunks (``protocol_live``), and at 3 and 4 chunks with one job
  or one-block jobs (``protocol_limit2``, ``protocol_stuck``).
* ``pipeline`` is checked for safety and stuttering deadlock only. Liveness is
  proven for each limit apart (``pipeline_live``, ``pipeline_live_limit0``), so
  a stream that mixes a limit-0 job with a limit-1 job is not under the
  liveness proof of the pipeline model.

The pipeline model with 3 chunks per job was not run.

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
     - source rule 5, four JOB headers of one-chunk jobs ahead of the data
     - deadlock
   * - ``protocol_no_rule5_two_chunks``
     - source rule 5, as ``protocol_three_jobs`` with rule 5 off
     - deadlock
   * - ``protocol_mutant_rerun_banks``
     - banks released at a REPLAY decision
     - bank check fails
   * - ``protocol_mutant_final_early``
     - final slot queued before the rerun
     - slot check fails
   * - ``protocol_mutant_keep_old``
     - old slot kept at a KEEP decision (one job of one block)
     - slot leak
   * - ``protocol_mutant_keep_old_hang``
     - as above at the main size, leak check off
     - deadlock
   * - ``protocol_mutant_stale_preload``
     - abandoned block-chunk restarted without a new preload
     - wrong result with clean status
   * - ``protocol_mutant_weight_early``
     - weight bank released at the first close of its pass
     - bank check fails
   * - ``protocol_mutant_slot_early``
     - old slot released at a REPLAY decision
     - slot check fails
   * - ``protocol_mutant_no_free_slot``
     - block-chunk taken with no free slot (first slot reused)
     - slot tag check fails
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
     - slot leak
   * - ``pipeline_mutant_keep_old_hang``
     - as above, leak check off
     - deadlock
   * - ``pipeline_mutant_no_free_slot``
     - block-chunk taken with no free slot (slot 0, as the encoder gives)
     - slot tag check fails
   * - ``pipeline_mutant_slot_early``
     - old slot released at a REPLAY decision
     - slot check fails

Findings
--------

The rules of the plan hold at these sizes once the decisions below are taken,
and the RTL's slot pool and job queue keep them. Each finding was a
counterexample trace first, except where said.

#. **Status taken at the preload.** In a one-block job the next chunk preloads
   the psums of the chunk in the window, 6 cycles before that window is
   decided. When the status bit of the block travelled with the preload, a
   chunk that used up its replays set the bit only in its own slot, and the
   next chunk had already copied the clean bit. The job ended with wrong psums
   and clean status. We decided that the status is merged when a window closes,
   from the old slot and the closing chunk, and never copied at the preload.
#. **JOB headers ahead of the data.** With three one-block jobs, the source
   sent JOB 0, JOB 1 and JOB 2 and then the data. In the first models a job
   left the queue when its last block-chunk started, which needs its data, so
   the decoder held JOB 2 and job 0's data waited behind it. The port hung
   although the source kept rules 1 to 4. We added source rule 5 below. In the
   RTL a job leaves the queue when its last block-chunk is taken into the
   schedule, before its data. Three one-chunk jobs then pass
   (``protocol_no_rule5_three``), but a fourth header still hangs the port
   (``protocol_no_rule5``), and so does the third one when the first job has
   two chunks (``protocol_no_rule5_two_chunks``). Rule 5 stays.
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
#. **Decision during a late preload.** In the pipeline model a block-chunk that
   started after the drain of the one before it, with its own preload, could
   be abandoned by the flag decision of the one before it in the middle of that
   preload. We decided that the sequencer abandons the next block-chunk in any
   phase, and that a late block-chunk waits for the end of the drain, because
   the preload moves through the same shift chain. The RTL also lets the
   abandoned preload finish before the rerun's preload starts, and the model
   now does the same (``R_WAIT``).
#. **Abandoned before its data.** Because a block-chunk is taken before its
   data, the one that a flag abandons may never have computed, and its banks
   may still be filling. The bank check therefore holds for an abandoned
   block-chunk only once it has started. The RTL restarts it through the same
   preload and bank wait as a new one, and the tag check at its start holds.
   This one came from reading the RTL rather than from a trace.
#. **Kept old slot leaks.** With two fixed slots per block, a version that
   keeps the old slot of a flagged chunk hung at the next drain of that block.
   With the pool it only loses the slot, and the array hangs once such losses
   use up the pool, which in the design takes several blocks. We added the
   check that every slot is free after the last result, which finds the loss
   at the end of the first stream. This one came from the broken version, which
   no longer hung where it used to.

The RTL starts a taken block-chunk as soon as both of its banks are full, and
does not know which chunk they hold. The models check the tags at that moment
and they always match, because a block-chunk is taken only after the one that
last used its banks has closed, and banks refill in order.

Four traces were faults of the model and were fixed there: a bypass checked
after the window had left its drain in the same cycle, copies of unset array
entries, a rerun's window that closed before the abandoned block-chunk
restarted (the RTL restarts it at the rerun's last step), and a slot tag check
that did not allow a bypass preload whose old slot is still being drained.

Until this update, the runs that named covers their size cannot reach
(``protocol_limit2``, ``protocol_stuck``, ``protocol_three_jobs`` and
``pipeline_stuck``) ended on those cover errors, and rumur skipped their
liveness proof. They now remove those covers and prove liveness.

One decision came from the slot plan rather than from a trace. The plan gave
each block two fixed slots, used in turn. With two slots a block, the new slot
of the next chunk of a one-block job is the old slot of the chunk in the
window, which stays owned until that window closes and is needed if it reruns,
so the first models took the new slot at the first drain. The RTL pools the
eight slots instead and takes a free one when the block-chunk is taken. A
one-block job then holds at most three slots (the old and new slot of the
block-chunk computing and the new slot of the one taken at its last step), so
it keeps the overlap, and the array waits only when unsent results hold the
rest of the pool.

The design review cases came out as follows.

* R3. Reruns during a fill and on a last chunk are reached (covers ``rerun
  pending while an ACT packet waits``, ``rerun with its banks while a fill is
  pending``, ``last chunk flagged ...``). Banks and final slots stay held. A
  version that releases the banks at a flagged decision fails the bank check,
  one that queues the final slot before the rerun fails the slot check, and
  one that releases the old slot at a flagged decision fails the slot check.
* R4. With limit 0 and a fault in every chunk, 4-chunk one-block jobs run to the
  end with the status set, and the sequencer is seen waiting for a free slot
  while a final slot waits to be sent. A version that keeps the old slot of a
  flagged chunk leaks it, which the leak check finds in both models, and with
  that check off both models hang once the pool is used up. A version that
  takes a block-chunk with no free slot fails the slot tag check.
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
  because the decoder holds a third JOB header until the running job's last
  block-chunk is taken into the schedule, and for a job of more than one
  block-chunk that needs some of its data.
* A block's status bit for tile t is set when a window of that block closes
  with a kept flag of tile t, and it is carried from slot to slot at each
  window close. A replayed flag never sets it.
* The sequencer decides on a block-chunk at a fixed cycle after its last psum
  leaves the column, no earlier than the flag of that psum can arrive (at most
  6 cycles), from the flags collected until then. A flag that arrives earlier
  does not shorten the window.
* A flag abandons the following block-chunk whether it is preloading, waiting
  for its banks or already computing.
* The read port of the psum buffers serves the preload first. The result unit
  may therefore wait up to 16 cycles for a read, and no beat is dropped.
* A block-chunk is taken into the schedule at the last step of the one before
  it, or later once the array is idle, when its job is at the head of the queue
  and a slot is free. It gets a free slot as its new slot, preloads, and
  computes once both of its banks are complete. Its job leaves the queue when
  its last block-chunk is taken.
* The array waits only when no slot is free. So with ``res_ready`` low the
  array goes on until unsent results and the slots in use fill the pool.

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
     - four one-block jobs of one chunk, stream JOB 0 to JOB 3, then the data
     - JOB 3 is taken, and ``fill_ready`` stays low with job 0's first data
       beat offered, no result beat within 2,000 cycles (a documented hang)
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
   * - result slots held by the receiver, one-block job
     - ``res_ready`` low, a one-block job of one chunk, then a one-block job of
       6 chunks, once with FAULT mode 1 on chunk 1 of the second job
     - the whole second job passes the fill port while the first result is
       offered and not taken, then both results are correct with clean status
       (``err_replay_count`` 1 with the fault)
   * - result slots held by the receiver, four-block jobs
     - ``res_ready`` low, a four-block job of one chunk, then a four-block job
       of 3 chunks, once with FAULT mode 1 on block 3 of pass 0
     - the four unsent results and the second job's pass 0 fill the pool, so
       ``fill_ready`` stays low in activation chunk (1, 2) and no beat is taken.
       With ``res_ready`` high again all 8 results are correct with clean
       status (``err_replay_count`` 1 with the fault)

What the models leave out
-------------------------

* Values. A psum is a tag and a fault bit, and every fault is flagged. The
  checker and the mod-63 arithmetic have their own tests.
* Tiles. The eight tiles act as one, so the status is one bit, not eight.
* Size. Jobs have at most 2 blocks (4 in the design) and 2 to 4 chunks (32).
  A chunk is 2 packets of each type (16 ACT packets and 128 weight beats), and a
  block result is 2 beats (16). The slot pool has 4 entries for 2 blocks (8 for
  4 in the design), and 2 or 3 in the one-block runs. Larger sizes ran past the
  time limit, and the liveness proof is cut down as described above.
* Packets. CONFIG and FAULT packets are not sent. The limit comes with the
  JOB header, and a fault may appear in any drain. ``err_replay_count`` and the
  clears of ``err_flag`` are not modelled.
* Timing. Rule 4 of the source and the throughput are not modelled. The
  message model assumes that a flag is decided before the next block-chunk
  drains, which the pipeline model checks with shortened counts. The pipeline
  model leaves out the 10-stage drain pipeline and the psum buffer's read and
  write latency, so the order of a late preload's reads and the drain's writes
  to the same slot is not checked there.
* The decoder. The RTL's staging registers take a payload beat while its bank
  is still held, and there are two weight staging beats, so the RTL's port
  stops a beat or two later than the model's. The pipeline model has no decoder, and its JOB
  headers are present from reset.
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
sequencer reads them in turn (``use_wbank``, ``use_abank``). A taken
block-chunk computes only when both of its banks are READY. A weight bank's
close count is zero whenever the bank becomes READY.

.. list-table:: Slot table, eight entries in one pool
   :header-rows: 1

   * - state
     - entered when
     - left when
   * - FREE (``S_FREE``)
     - reset, old slot released at a close, or last result beat taken
     - taken as the new slot of a block-chunk when the block-chunk is taken
       into the schedule
   * - OWNED (``S_OWNED``)
     - taken by a block-chunk
     - as the old slot: its successor closes. As a final slot: becomes FINAL
   * - FINAL (``S_FINAL``)
     - the last chunk of a block closes
     - the receiver takes the block's last beat

Any block can take any free slot, and the RTL takes the lowest one. The block
table (``cur_slot``) gives each block's latest slot. A block-chunk that is
taken gets it as its old slot, unused for the first chunk of a job, and the
table then points to the new slot. A slot's status bits are cleared when it is
taken. A rerun and a restart keep the slots they had.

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
     - until a job and a free slot are there and the drain has ended
     - nothing
   * - PRELOAD (``R_PRELOAD``)
     - 16 cycles
     - preload from zero (chunk 0), from the old slot, or from the psums that
       leave the array (one-block bypass)
   * - HELD (``R_HELD``)
     - until both banks are READY, possibly 0 cycles
     - nothing
   * - COMPUTE (``R_COMPUTE``)
     - 256 cycles
     - at the last step the block-chunk enters DRAIN, and the abandoned one or
       the next new one is taken and enters PRELOAD
   * - WAIT (``R_WAIT``)
     - a rerun while the abandoned block-chunk's own preload ends, at most 16
       cycles
     - nothing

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
       block-chunk, if any, is moved to the abandon register in any phase. The
       flagged one enters PRELOAD from its old slot (zero for chunk 0), after
       WAIT if the abandoned one's own preload is still running

The abandoned block-chunk is restarted at the last step of the rerun, ahead of
any new one, preloads as if it were new (bypass for a one-block job), and waits
for its banks like a new one. A third block-chunk is never in flight. The next
new block-chunk is taken at the last step of the one before it when its job is
at the head of the queue and a slot is free, whether or not its banks are
READY. Otherwise it is taken once the drain has ended and both are there, and
preloads on its own.

The read port of the psum buffers belongs to a PRELOAD from a slot in every
cycle of it, and to the abandoned preload during WAIT. The result unit reads a
beat in any other cycle when its output buffer has room. A one-block bypass and
a preload from zero leave the port to the result unit.

Models and RTL
--------------

The models follow the sequencer and fill decoder RTL in the slot pool and in
the job queue's timing. The table gives the RTL's terms for what they model.

.. list-table::
   :header-rows: 1

   * - RTL
     - message model
     - pipeline model
   * - ``slot_free``, ``free_slot`` (lowest free slot)
     - ``slot``, first free slot found (stands for any)
     - ``slot``, ``lowest_free``
   * - ``take_fresh`` at ``last_step`` or ``late_start``
     - take in ``block-chunk drains``, or ``sequencer takes block-chunk late``
     - ``take_new`` at the last step, or from IDLE after the drain
   * - ``job_pop`` when the last block-chunk is taken
     - ``jobq`` shifts in ``take``
     - not modelled (JOB headers present from reset)
   * - ``ARRAY_HELD``, ``start_compute`` on ``banks_ready``
     - ``BC_HELD``, ``start_ready``
     - ``R_HELD``
   * - ``ARRAY_WAIT``, ``wait_start`` when the shift group is idle
     - rerun starts with the decision
     - ``R_WAIT``
   * - ``abandon`` register
     - ``bc[1]`` in ``BC_WAIT``
     - ``wait``
   * - ``release_valid`` from the result unit
     - ``receiver takes a beat``, last beat
     - receiver, last beat

The RTL clears a weight bank's close count when the bank is released, and the
models clear it when the bank becomes READY, which comes to the same. The
remaining abstractions are listed under What the models leave out.
