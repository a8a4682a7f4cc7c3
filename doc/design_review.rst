Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. A second reading of the plan added cases
S1 to S4. Each case that held is listed with its fix and the test or run that
covers it. Bench runs are named by their ``+test`` plusarg in
``tb/neva_mac_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The checker sign-extended psums to 36 bits. A psum of -63 then gives
       residue 1, so every correct negative psum flags, and -1 passes.
     - serious
     - Bits 32 to 0 are summed as 6-bit digits with end-around carry and bit
       33 counts as 55. Sums of 0 and 63 are zero.
     - ``tb/mac_tile_tb.sv`` checker cases (+63, -63, most negative sum, -1,
       +1, single-bit errors); bench ``extremes`` and ``faults``
   * - R2
     - In one-block passes each bank has about 260 cycles for 256 writes. Long
       packets serialize the two buffers and the period exceeds 272.
     - serious
     - The decoder writes both buffers every cycle. ACT packets carry one
       payload beat, WEIGHT packets at most 8, and the source interleaves them.
     - bench ``workload``, FIGURE cycles_per_block against the goal of 272
   * - R3
     - A flagged block's banks were released during its rerun's preload, so
       the rerun computed on the next block's data. A flagged final slot was
       sent before the rerun wrote it.
     - serious
     - A flagged window stays open through its rerun. Banks and final slots
       are released only on a clean close or when the limit is used up.
     - bench ``faults`` (fault on the last block of a bank with fill pending,
       and on a last chunk); Murphi model, ownership invariants
   * - R4
     - Replay limit 0 and a stuck product bit: no window closes clean, no
       slot is released, and the array deadlocks.
     - serious
     - A slot is released on a clean close or when the limit is used up. The
       block carries a sticky status bit.
     - bench ``faults`` (stuck fault over 32 chunks at limits 0 and 3);
       Murphi model, deadlock check
   * - R5
     - ``fill_ready`` and ``res_valid`` were reset synchronously, so a beat
       completed in the cycles after ``rst_n`` fell.
     - serious
     - Superseded by S3. The ports are turned off by a register one cycle
       before the internal reset asserts.
     - bench ``reset``; four-state reset simulation
   * - R6
     - ``err_flag`` cleared only on reset, and a reset dropped the
       pass-through beats that the vector unit's schedule counts.
     - serious
     - The pass-through stage has no reset. A CONFIG packet clears
       ``err_flag``.
     - bench ``reset`` (pass-through checked beat for beat through each
       reset); bench ``faults`` (clear by CONFIG)
   * - R7
     - The top's IR share with one feed point a bump reads 2.7% at the spine's
       power density.
     - serious
     - 2.2% at the top and 0.8% in the tile. Each bump is modelled as points
       along the M9 straps under its 16 um pad.
     - signoff ``ir`` at both levels, with ``power.sources`` in
       ``signoff/neva_mac.toml``
   * - R8
     - ROWS = 5 needs 40-bit activation words, 160 psum entries and a
       276-cycle period.
     - minor
     - ROWS is 3 or 4.
     - trial synthesis at ROWS 3 and 4, recorded in ``runs/``
   * - R9
     - The first-cut sizes gave 54.5% in the tile and 50.4% in the top.
     - minor
     - Sizes are derived from the synthesized netlists, and utilization is
       a project measure.
     - floorplan check scripts in CI
   * - R10
     - A 14 um row rule beside macros came from another kit.
     - minor
     - Dropped. The 30 um tap rule and end caps stand.
     - signoff ``placement`` (taps)
   * - R11
     - The port budget of 490 ps left out setup time and the derate.
     - minor
     - Derived in full, about 450 ps (see the specification, Timing budgets).
     - signoff ``timing``, port budgets
   * - S1
     - A two-block pass k on weight bank 0. Block 0 closes clean before block
       1's activations arrive. A weight packet of pass k+2 could overwrite
       bank 0 under which block 1 still has to run, with clean status. Holding
       the bank instead hangs the fill port when that weight packet is queued
       ahead of block 1's activations.
     - serious
     - A weight bank is held until every block-chunk of its pass has closed.
       The source must not send weight chunk j+2 before the last activation
       packet of pass j (specification, Order of fill traffic, rule 3).
     - bench ``multiblock``; Murphi model, source that breaks rule 3 shows
       the hang
   * - S2
     - With one weight staging beat, each ACT packet between weight beats
       costs two weight write cycles, so a one-block chunk takes 288 cycles.
     - serious
     - Two weight staging beats.
     - bench ``workload``, FIGURE cycles_per_block
   * - S3
     - An asynchronously asserted reset drops ``fill_ready`` inside the
       neighbour's setup window, so it may count a beat that was discarded.
     - serious
     - Both edges of ``rst_n`` are synchronized. The ports are turned off by
       a register one cycle before the internal reset, and on one cycle
       after it ends. The minimum reset length covers these cycles.
     - bench ``reset`` (beat offered in the assertion cycle, minimum length,
       first access after release)
   * - S4
     - The plan's unit table reset the pass-through valid, against its own
       port section.
     - minor
     - The pass-through valid is not reset and samples ``pt_in_valid``
       every cycle.
     - bench ``reset``, pass-through beat for beat
