Neva-MAC interface
==================

Neva-MAC is an AN-coded INT8 multiply-accumulate array. It takes activations,
weights and configuration as packets on the fill port, multiplies coded
activations (63·a) by weights in eight tiles of 4 x 4 units, checks every
partial sum leaving a tile for a residue mod 63, reruns a chunk whose check
failed, and returns coded 34-bit results on the result port. A 513-bit
pass-through register for the vector unit's return bus shares the outline.

This document gives everything that can be seen at the ports. It is written so
that a testbench can be built from it alone. Numbers are given for the planned
size, ``ROWS`` = 4.

Ports
-----

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``clk`` (see Reset)
   * - ``fill_valid``
     - in
     - 1
     - a fill beat is offered
   * - ``fill_data``
     - in
     - 512
     - fill beat (header or payload)
   * - ``fill_ready``
     - out
     - 1
     - the beat is taken at this edge when ``fill_valid`` is also high
   * - ``res_valid``
     - out
     - 1
     - a result beat is offered
   * - ``res_data``
     - out
     - 280
     - result beat
   * - ``res_ready``
     - in
     - 1
     - the receiver takes the beat at this edge when ``res_valid`` is high
   * - ``err_flag``
     - out
     - 1
     - sticky: a block ran out of replays
   * - ``err_replay_count``
     - out
     - 16
     - replays since reset or the last clearing CONFIG packet, saturating
   * - ``pt_in_valid``
     - in
     - 1
     - pass-through valid from the vector unit
   * - ``pt_in_data``
     - in
     - 512
     - pass-through data
   * - ``pt_out_valid``
     - out
     - 1
     - ``pt_in_valid`` one cycle later
   * - ``pt_out_data``
     - out
     - 512
     - ``pt_in_data`` of the last cycle in which ``pt_in_valid`` was high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (0 in the RTL, stitched after placement)

Both handshakes follow the usual valid/ready rule. A beat moves at a rising
edge where valid and ready are both high. Once ``res_valid`` is high,
``res_valid`` and ``res_data`` hold until the beat moves. Neva-MAC accepts a
``fill_valid`` that drops without a transfer, and ``fill_ready`` may drop
without a transfer.

Arithmetic
----------

Activations a and weights w are INT8 two's complement. The coded activation is
A = 63·a, 14 bits signed. A product A·w is 21 bits signed, and a partial sum
(psum) is 34 bits signed. A psum is never saturated. A job of up to 32 chunks of
256 steps adds at most 8,192 products, so it cannot wrap.

A correct psum is a multiple of 63. A tile checks every psum that leaves it by
summing bits 32 to 0 as 6-bit digits with end-around carry and counting bit 33
as 55 (because -2^33 = 55 mod 63). A sum of 0 or 63 means residue zero. Any
other value flags the psum.

Results are returned coded. The receiver divides by 63, or checks the residue
again itself.

Work model
----------

Neva-MAC computes output blocks of 4 rows by 32 columns. Tile t (0 to 7) holds
columns 4t to 4t+3, and unit (r, c) of tile t accumulates output row r and
column 4t+c of the block.

* A **chunk** is 256 steps of the reduction. In each step every row takes
  one activation and every column one weight.
* A **job** has ``B`` blocks (1 to 4) and ``C`` chunks (1 to 32). It runs
  ``C`` passes. Pass k applies weight chunk k to blocks 0 to B-1 in turn, each
  with its own activation chunk (k, b).
* The array computes **block-chunks** in the order (k=0, b=0), (0, 1), ...
  (0, B-1), (1, 0), ... (C-1, B-1). Block b's psums carry from one pass to the
  next, starting at zero in pass 0.
* After pass C-1, block b's result is 16 result beats.

Jobs follow each other without a gap when their data is there.

Fill packets
------------

A packet is a header beat followed by its payload beats. Every fill beat is
512 bits. Header fields sit in the low bits of the header beat, other bits are
ignored.

.. list-table:: Header common fields
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - type: 1 CONFIG, 2 JOB, 3 FAULT, 4 ACT, 5 WEIGHT
   * - 6:4
     - payload beats minus 1 (WEIGHT only, 0 to 7; 0 for every other type)

A header with any other type has no payload and is dropped.

.. list-table:: CONFIG (no payload)
   :header-rows: 1

   * - bits
     - field
   * - 9:8
     - replay limit, 0 to 3 (1 after reset)
   * - 12
     - clear ``err_flag``
   * - 13
     - clear ``err_replay_count``

Every CONFIG packet sets the replay limit, including one sent only to clear.
A job takes the limit when its first block-chunk is taken into the schedule,
so a running job keeps its limit. A clear takes effect at the edge after the
one at which its header is taken. If a new error or replay takes effect at that
same edge, the new event wins. ``err_flag`` then stays 1, and the count
restarts at 1.

.. list-table:: JOB (no payload)
   :header-rows: 1

   * - bits
     - field
   * - 9:8
     - B - 1 (blocks per pass)
   * - 20:16
     - C - 1 (chunks)

The decoder's job queue holds two JOB headers. A job leaves the queue when
the sequencer takes its last block-chunk into its schedule, which can happen
before that block-chunk's data has arrived. A JOB header that finds the queue
full waits in the decoder's header register, and ``fill_ready`` holds off
every beat behind it. So a stream of four JOB headers ahead of the first job's
data hangs the port, and source rule 5 below prevents it.

.. list-table:: FAULT (no payload)
   :header-rows: 1

   * - bits
     - field
   * - 10:8
     - tile t
   * - 13:12
     - unit row r
   * - 15:14
     - unit column c (within the tile)
   * - 20:16
     - product bit, 0 to 20 (20 is the sign bit)
   * - 31:24
     - step s within the chunk, 0 to 255
   * - 36:32
     - chunk k
   * - 41:40
     - block b
   * - 49:48
     - mode: 0 off, 1 once, 2 every run, 3 stuck

A FAULT packet arms fault injection for the next job whose JOB header is taken
after it, and replaces any fault armed before. The fault inverts bit ``bit`` of
the 21-bit product of unit (r, c) in tile t at step s:

* mode 1: on the first run of block-chunk (k, b) only;
* mode 2: on every run of block-chunk (k, b), reruns included;
* mode 3: on every run of every block-chunk (k', b) with k' >= k.

Because the product of one step changes by a power of two, a fault always gives
a psum that is not a multiple of 63, and is always flagged.

.. list-table:: ACT (one payload beat)
   :header-rows: 1

   * - payload bits
     - content
   * - 32j+31 : 32j
     - step 16m+j, for j = 0 to 15, where m counts the ACT beats of the chunk
   * - within a step word, 8r+7 : 8r
     - activation of row r, r = 0 to 3

An activation chunk is 16 ACT packets (256 steps), sent in step order.

.. list-table:: WEIGHT (1 to 8 payload beats)
   :header-rows: 1

   * - payload bits
     - content
   * - 255:0
     - step 2m, where m counts the weight payload beats of the chunk
   * - 511:256
     - step 2m+1
   * - within a step, 8n+7 : 8n
     - weight of column n, n = 0 to 31

A weight chunk is 128 payload beats, in any split into WEIGHT packets of 1 to 8
beats, sent in step order.

Order of fill traffic
---------------------

Neva-MAC keeps two banks of each buffer. Weight chunks fill the weight banks in
turn, and activation chunks the activation banks in turn, in the order in which
the block-chunks use them. Chunks carry no address: the n-th weight chunk sent
is the weight chunk of the n-th pass, over all jobs, and likewise for
activation chunks and block-chunks.

The source must keep these rules. A stream that breaks rule 1, 2, 3 or 5 can
hang the fill port or compute on the wrong data, with clean status. Rule 4 only
sets the rate.

1. A job's JOB header comes before its data.
2. Weight chunks and activation chunks are each sent in the order of use.
3. No packet of weight chunk j+2 is sent before the last ACT packet of every
   block-chunk of pass j, and no ACT packet of activation chunk i+2 is sent
   before the last WEIGHT packet of the pass that block-chunk i belongs to.
4. To keep one block-chunk every 272 cycles, weight chunk k is sent
   interleaved with activation chunk (k, 0). Each ACT packet is followed by
   the next 8 weight payload beats, in WEIGHT packets of 2 to 8 beats. The
   other activation chunks of pass k follow.
5. The JOB header of job n+2 is sent only after the last ACT and WEIGHT
   packet of job n.

Neva-MAC takes a beat whenever it has room for it: a header beat goes to the
header register, an ACT payload beat to the one activation staging register
and a WEIGHT payload beat to one of the two weight staging registers, even
while their target bank is not free. ``fill_ready`` is low at the first beat
that has no room. Neva-MAC never drops or reorders an accepted beat.

A weight bank is free again once every block-chunk of its pass has closed its
check window clean or used up its replays. An activation bank is free once its
block-chunk has done so. A flagged block-chunk keeps its banks through its
rerun.

Checks and replays
------------------

A block-chunk's check window opens when its first psum leaves a tile, and
closes at most 6 cycles after its last psum leaves. If any psum of the window
was flagged and the block-chunk has been rerun fewer times than the job's
replay limit, Neva-MAC:

* abandons the block-chunk that follows it, if that one has started;
* reruns the flagged block-chunk from the psums it started from, with the same
  banks, and counts one replay in ``err_replay_count``;
* then continues with the abandoned block-chunk.

If the limit is used up, the block-chunk's psums are kept as they are, the
status bit of each tile that flagged is set for that block's results (sticky
for the rest of the job), and ``err_flag`` is set. The job then goes on.

A kept flag stays in the block's psums, which are then no multiple of 63.
Every later chunk of that block flags again and is rerun up to the limit, so
``err_replay_count`` rises by the limit for each of them. Two faults in one
unit can also cancel, and a chunk whose errors sum to a multiple of 63 is not
flagged.

A flag abandons the following block-chunk whether it is still taking its
preload or already computing. A block's status bits are merged when one of its
windows closes, so a flag that was replayed never sets them.

Replays change no result value, only time. In a job with a fault of mode 1 and
a limit of at least 1, the results are those of the fault-free job, with clean
status, and ``err_replay_count`` rises by 1.

Results
-------

When a block's last block-chunk has closed its window, its 16 result beats are
sent in order i = 0 to 15. Blocks are sent in the order in which their last
chunks close, which is block order within a job and job order across jobs.

.. list-table:: Result beat
   :header-rows: 1

   * - bits
     - content
   * - 34t+33 : 34t
     - psum of tile t, t = 0 to 7
   * - 272+t
     - status of tile t: a flag of this tile was kept in some chunk of this
       block (replays used up)

Beat i carries, in every tile, the unit of column c = i / 4 (integer division)
and row r = 3 - (i mod 4). So tile t's field of beat i is the psum of output
row r and column 4t + i/4.

A result slot is held until its 16 beats have been taken. When the receiver
holds ``res_ready`` low, the array goes on until it needs the slot of a block
that has not been sent, and then waits. Nothing is dropped. The eight psum
slots are a pool shared by all blocks: a block-chunk takes a free slot for its
new psums when it starts, gives its old slot back when its window closes, and
a final slot is given back when its last beat has been taken. The array waits
only when no slot is free. The preload has priority on the psum buffers' read
port, so a result beat can wait up to 16 cycles for its read. Two beats of a
block can therefore move up to 20 cycles apart while ``res_ready`` is high.

Throughput
----------

When the fill stream keeps rule 4 and ``res_ready`` is high, every
block-chunk takes 272 cycles (256 steps, then 16 cycles of drain and preload),
in jobs of any B. The testbench measures it as the interval between the first
result beats of two identical one-block jobs of 32 chunks sent back to back,
divided by 32.

A WEIGHT packet whose bank is still held stops the port, and every ACT packet
behind it, until that bank is free.

Reset
-----

``rst_n`` is asynchronous and both of its edges are synchronized inside
Neva-MAC, so every output changes only after a rising edge of ``clk``. The clock
must run during reset and may stop at any other time.

Let edge e0 be the first rising edge at which ``rst_n`` is seen low.

* After edge e0+2, ``fill_ready`` and ``res_valid`` are 0, so a beat can still
  move at edges e0+1 and e0+2 and at no later edge during reset.
* After edge e0+3 the logic is in reset. Every buffered beat, packet, job,
  fault, result and replay is lost. ``err_flag`` is 0 and
  ``err_replay_count`` is 0. The replay limit returns to 1. Memory contents are
  not cleared but every bank is empty.
* The pass-through register has no reset. ``pt_out_valid`` and
  ``pt_out_data`` keep following ``pt_in_valid`` and ``pt_in_data`` through a
  reset of Neva-MAC, beat for beat.

Let edge e1 be the first rising edge at which ``rst_n`` is seen high again. The
logic leaves reset after edge e1+3, and ``fill_ready`` can be 1 from edge e1+4
on. The first beat can therefore move at edge e1+5.

``rst_n`` must be held low for at least 4 rising edges of ``clk``. That covers
the two synchronizer stages, the cycle in which the ports are turned off, and
one cycle of reset for the tiles, whose reset input is registered.

Scan
----

``scan_en`` = 1 shifts every chain one bit a cycle from ``scan_in[i]`` to
``scan_out[i]``. The shift clock is 200 MHz (5.0 ns). Chains are formed after
placement. Functional behaviour assumes ``scan_en`` = 0.

After a shift the state is undefined until a reset, and ``pt_out_data`` until
the next beat with ``pt_in_valid`` high.
