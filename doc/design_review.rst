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

Changes to the port stage, clock and grid
-----------------------------------------

The three changes to the top (buffered west ports with the result buffer in
the west column channel, the clock-pin and leaf corrections, and the wider
mesh with tile bands) were reviewed by working the cases below through the
scripts and the trial databases. Figures are at SS with placement parasitics
and clock wires on M3, from the tree stage of the new-grid trial unless noted.
That trial ran the port stage without the control-register placement and the
tree stage without ``delay_early_leaves``. The leaf figures come from running
the procedure on its tree-stage database.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The four fill decoder gates are placed at x = 3.24 um beside
       ``fill_valid``, but ``port_release.tcl`` sets every FIRM cell back to
       PLACED, and the tree builder then moves each gate to the middle of its
       output net. In the port-stage trial, the error database that the tree
       stage saved has the weight and act gates off the site grid at (83.2
       to 85.3, 153.9 to 155.0) um, over ``u_tile1``. The default
       legalization reach could not take them to a row, so the stage failed.
       With the widened reach the legalizer puts them in the upper west
       column channel at x = 58.86 um, 50 um from ``fill_valid``, in both
       trials. The header
       gate goes to the spine at (145.6, 137.4) um. The enable checks then
       miss by 54.5 ps (weight gate 0), 55.4 ps (weight gate 1) and 41.8 ps
       (act gate). The act gate missed by 45 ps when it sat among its
       registers, which is the case the scripted placement was written to
       avoid. The weight gates are clocked about 300 ps ahead of the
       register mean, so their enable has about 120 ps after
       ``fill_valid``'s input delay. The path now takes about 175 ps (port
       buffer, three gates, a repeater and the wire).
     - serious
     - Keep the four gates FIRM through the tree stage. Release only the port
       buffers, the pass-through cells and the result buffer registers in
       ``port_release.tcl``. The tree stage stops with an error when a gate
       is more than a few microns from where it was placed. The wider
       legalization reach stays, but it must not absorb a 50 um move. On the
       new-grid trial's placed database, ``clock_tree_synthesis`` with the
       flow's options left FIRM gates where they were. The same gates left
       PLACED went to (90.8 to 92.2, 152.0 to 154.9) um, and the header gate
       went to (145.6, 137.6) um.
     - tree stage: gate locations logged before and after
       ``clock_tree_synthesis``, and ``report_checks -to */u_icg/ENA`` at SS
       with no negative slack
   * - C2
     - The grid moves the M9 straps (2 um at 6.48 um per net, VSS first at
       x = 0.5 um), but the change does not regenerate
       ``signoff/neva_mac.sources.toml``, whose feed points were generated
       from the old straps. On the new grid, all 140 VDD points fall on VSS
       straps (x = 21.44 um lies on the VSS strap from 19.94 to 21.94 um),
       and the 140 VSS points fall on VSS straps. Sign-off IR on a new-grid
       run would feed VDD at VSS metal. The drop figures in the
       specification were made with regenerated points (300 VDD, 240 VSS)
       that are not in the change.
     - serious
     - Regenerate the sources with ``scripts/power_sources.tcl`` from the
       first routed database with the new grid, in the same change as the
       grid. The script then checks that every point lies inside an M9 shape
       of its own net and not inside one of the other net.
     - count of points on their own net's straps (VDD 0 of 140 with the
       committed file on the new grid). Signoff ``ir`` on the first routed
       run with the new grid.
   * - C3
     - ``delay_early_leaves`` takes any buffer that drives a register clock
       pin as a leaf. The tree builder hangs single registers on upper tree
       nets, so the upper buffers are taken too. ``clkbuf_5_14_0_clk_regs``
       (``window_flags[2]`` at 425 ps, with a subtree of 72 registers) and
       ``clkbuf_5_15_0_clk_regs`` (``tile_weight[201]`` at 445 ps, with a
       subtree of 53 registers already at 505 ps) each get delay buffers that
       delay the whole subtree. The reference is the mean of the registers
       being delayed, so each round moves it and finds new early leaves. Run
       on the new-grid trial's tree, it put 188, 167, 68 and 37 buffers (460
       in all, 83 of them on gated leaves), and the mean went from 489.9 to
       505.6 ps. The tile pins stay where the builder balanced them, 16 ps
       early on the new mean. With the port delays taken again from the new
       mean, setup goes from -55.4 to -74.3 ps (TNS -151.7 to -392.2 ps) and
       hold from +15.1 to -70.2 ps (TNS -1,382 ps, on shift paths between
       weight staging registers on delayed and undelayed leaves).
       ``res_ready`` into ``res_data[67]``, the path the step was written
       for, goes from +6.3 to -12.7 ps. The result registers do not move,
       but the mean does. The case behind the step does not occur in this
       tree. The result unit's 715 registers were 26.1 ps late on average
       (least -30.7 ps), and 224 of them more than 47 ps late.
     - serious
     - Take as a leaf only a buffer whose loads are all registers. A register
       on an upper net first gets a buffer of its own, as in
       ``repair_clock_pin_slew``. Fix the target once, before the first
       insertion, and leave the gated leaves to ``delay_early_clock_gates``.
       Skip the SRAMs by name as ``clock_gate_arrivals`` does, because the
       timer reports ``is_macro`` 0 for the fakeram cells. Log the number of
       buffers and the mean for each round. Keep the step only if a tree
       stage shows the early case, since the late side of the port window
       is the one that failed here.
     - tree stage: buffers per round, register mean, tile pin arrival less
       insertion against the mean, registers outside +/-47 ps at SS, TT and
       FF, ``res_ready`` slack, and hold cells against 5,087
   * - C4
     - ``repair_clock_pin_slew`` acts above 90 ps at SS. The sign-off limit
       is 60 ps at TT, about 75 ps at SS (the ECO stage uses that figure), so
       pins between 75 and 90 ps are left alone (one pin at 78.8 ps in this
       tree). It also runs before the gate and leaf delay buffers, the SRAM
       buffers and hold repair, all of which load the tree nets.
     - minor
     - Use the ECO stage's clock slew figure and run the step once more after
       the SRAMs are hung.
     - signoff ``timing``, clock-pin slew at TT on the routed run
   * - C5
     - ``scan_out`` is tied in the RTL, so ``buffer_ports`` leaves it alone.
       Scan stitching makes ``scan_out_buffer_<i>``, which ``port_buffer``
       does not find because it looks only for ``input*`` and ``output*``.
       The 16 ``scan_out`` nets are therefore not held (1,857 held, none of
       them ``scan_out``), and hold repair may still put cells between the
       pin and the buffer. Stitching also searches only the 12 nearest strip
       rows, against 40 in the port stage.
     - minor
     - Name the stitched buffer ``output_scan_out_<i>``, or hold every port
       net with a single buffer load. Use the same 40 rows.
     - FLW-0972 count of 1,873; ``isDoNotTouch`` on every ``scan_out`` net
   * - C6
     - ``place_in_rows`` tries the centre site in all of the 40 nearest rows
       before any site to the side. Because the ``fill_data`` pins are
       0.19 um apart and the rows 0.27 um, later buffers drift along the
       strip. 306 of the 847 west port buffers sit more than 10 rows from
       their pin, the worst 5.5 um (``fill_data[218]``). The wire is short
       and held, so timing is not at risk.
     - minor
     - Order the candidate sites by distance from the pin, counting rows and
       sites together.
     - port stage: distribution of buffer-to-pin distance

Cases without a fault
~~~~~~~~~~~~~~~~~~~~~

These cases were worked through the same databases and held:

* ``res_ready`` and ``res_data``. The 560 head and skid registers were placed
  at x = 55.2 to 58.5 um, within 2 um of their pin's height. ``res_ready``
  into the head registers had +6.3 ps of setup and +42.4 ps of hold. The skid
  registers had +38.6 ps of setup. Paths from the psum buffer macros to the
  head registers had at least 419 ps to spare. The worst
  ``res_data`` output (bit 279) had +85.6 ps against its 490 ps budget.
* ``fill_data`` hold. Held port nets move the hold cells behind the strip
  buffer, and the worst staging register input had +15.1 ps after repair.
* ``pt_in`` and ``pt_out``. Their buffers sit beside the flop in the row
  channel, so each held port net carries about 100 um of wire over a tile.
  The worst slew on these nets was 175 ps (``pt_out`` buffers), inside the
  Liberty limit, and no slew or load violation was reported. Repair cannot
  touch these nets, so a violation there would have to be fixed by hand.
* ``scan_in``, ``rst_n`` and ``scan_en``. Stitching rewires the buffer's
  output net, not the port net. ``clk`` gets no buffer.
* ECO stage. The dont-touch flag is kept in the database, so the ECO's hold
  repair and ``move_hold_chains_to_loads`` work behind the port buffers, as
  in the tree stage. The ECO still legalizes with the default reach.
* Port strip. After global placement only port buffers, taps, the
  pass-through cells placed by script, two repair buffers and three staging
  registers overlapping its edge by less than 0.2 um were in the strip. The
  keep-out is removed in the same stage. A pin whose 40 nearest rows are
  full stops the run with FLW-0951. The strip takes about three
  BUFx4f a row, against 512 ``fill_data`` buffers over 367 rows.
* Legalization wrapper. It gives all four legalizations of the tree stage
  the placement reach (cts.tcl's and the three in ``cts_post.tcl``) and none
  outside the stage. The reach itself is sound, but see C1.
* ``delay_early_leaves`` terminates. It stops after the given number of
  rounds or after a round that inserts nothing.
* Tile bands. The straps are centred as planned (VDD 48.74 to 49.38 and
  52.14 to 52.78 um, VSS 50.44 to 51.08 um). They stand 1.06 um apart, and
  the wide pairs keep 1.2 um from the bands and the tile edges. The grid
  stage reported no warnings.
* SRAM under a band. The psum buffers of tiles 2 and 3 meet under the lower
  band. Their M5 straps end at 49.73 and 50.11 um and start again at 51.31
  and 51.70 um, so the middle VSS strap over the 1.1 um gap crosses no M5
  strap there, while the outer VSS and both VDD straps cross the SRAMs'
  straps of their own net. No M5 strap is
  stretched across the gap.
* Feed points. ``scripts/power_sources.tcl`` finds the new M9 straps. A pad
  takes two or three straps of its net with five points each, which gives
  the 300 and 240 points quoted in the specification.

Not checked
~~~~~~~~~~~

* No routed run has been made on the new grid, so DRC and sign-off IR are
  open. The M6 pad of an eight-row stack is 614 nm tall. The deck's M6.W.2
  allows it, but the LEF width table for M6 lists only widths up to 544 nm,
  so the router may flag the stacks as it may have flagged the 510 nm pads
  before.
* The clock trunk (``TOP_CLOCK_TRUNK=1``) was not rerun.

Status at the sixth routed run (commit fdca5ca):

* C1: open. Held FIRM at the fill port through the tree stage, the gates
  were clocked about 420 ps ahead of their registers, and the enables from
  ``fill_valid`` missed the gating check by 114 ps at the tree stage. The
  gates are released again, and the tree builder moves them toward their
  registers. A gate placed by script in the row channel under the middle of
  its registers would remove both faults; it has not been tried.
* C2: the feed points were regenerated from the new M9 straps (300 on VDD,
  240 on VSS). The script does not yet check that each point lies on its own
  net.
* C3: a leaf is now a buffer that drives register clock pins only, outside the
  gated trees, and the target is the ungated registers' mean taken once before
  the first buffer.
* C4: the clock-pin buffers start at 75 ps at SS.
* C5: the stitching's ``scan_out`` buffers count as port buffers, so their
  port nets are held.
* C6: open.

Threshold-voltage ECO and result data placement
-----------------------------------------------

We reviewed two changes to the top. The first is the threshold-voltage ECO on
the routed top (``flow/top/eco_vt.tcl``, ``make top-eco``). The second places
each result register's data logic beside the register in the west column
channel (``place_data_cone`` in ``flow/top/port_place.tcl``). For the ECO we
compared a routed base database with the same database after the ECO. We read
both with the ECO's own extraction and SDC and the kit's SS and FF Liberty of
all three flavours, which reproduces the ECO's own figures (setup -109.9 to
-76.3 ps, hold -39.7 to -38.0 ps). A pin slack below is the worst slack
through the swapped cell's output pin over both corners. The ECO run changed
649 cells and moved none. Those 649 and the 265 cells taken two steps (R to
SL) add up to the 914 swaps in its log, so no cell was swapped back and
forth. No routed database with the placed data logic was available, so the
placement case comes from the script and from a model built on the routed
base database's rows, taps and pins.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The guards are tested only before a swap, so nothing limits how much
       slack a swap takes from the other check. Several cells on one path can
       also pass the guard in the same round, because each is chosen for a
       different failing path against the timing from before the round.
       In the ECO run, ``input1017``, ``place8795`` and ``place8796`` (BUFx2,
       BUFx2 and BUFx3, L to R, all on one path) took their pin setup slack
       from 217.4 to 164.5 ps. That is 53 ps, close to twice the 30 ps
       guard. ``input991`` and ``place8595`` (SL to L) went from 36.1 to
       25.8 ps, which is below the guard itself. On the hold side,
       ``place6790`` and ``place6791`` (L to SL, one path) lost 18.8 ps of
       pin hold slack against the 10 ps guard, and 68 sped-up cells lost more
       than 10 ps. A hold path through those two buffers with 11 ps of slack
       would end near -8 ps. The last hold round slows only cells with 30 ps
       of setup to spare, so it may not repair that path. The stage also ends
       on a hold round, and nothing checks setup after it. This run created
       no new violation (no setup endpoint went below 0 ps and no hold
       endpoint below 5 ps), because the affected paths had slack to spare.
     - serious
     - After each ``replace_cell``, read the other check's slack on the
       cell's pins from the incremental update. Swap the cell back when the
       slack is under the guard. Then end with a check of both sides, and
       stop with an error when either WNS, or the number of endpoints under
       0 ps, is worse than before the stage.
     - ECO log: per-round counts of swaps undone. Endpoint slack compared
       before and after the ECO for both checks
   * - V2
     - Registers are never swapped, so the register branch and its
       data-input guard never run. ``vt_swappable`` rejects every cell that
       has a pin on a CLOCK net. All 5,283 registers have their CLK on one
       (all 815 clock nets are CLOCK nets). The Q-to-SI paths that the
       comment names stay unmet with nothing logged. For example,
       ``u_fill_decoder.g_weight_stage[1].stage[328]/SI`` misses hold by
       27.5 ps from ``act_stage[104]/QN``, whose pin setup slack is 505.8 ps.
       ``psum_in[69]/SI`` misses by 14.4 ps from ``res_data[93]/QN``, with
       172.4 ps of setup. After the ECO, 37 SI endpoints are still under the
       5 ps margin. The worst endpoint, ``g_weight_stage[1].stage[97]/D``
       (-38.0 ps), has one cell, ``wire6502``, which is already RVT, so it has
       no candidate either.
     - serious
     - Apply the clock-net test only to combinational cells. For a register,
       leave out the net on its clock pin. Keep the data-input guard, and add
       a guard on the register's own hold check at D and SI, because the
       slower flavour also changes the hold time. Log every path under the
       margin that has no candidate.
     - ECO log lists paths with no candidate. Hold at FF on the Q-to-SI
       endpoints above
   * - V3
     - The stage cannot fail on a bad result. ``replace_cell`` returns 0 and
       swaps nothing when the lib cell is missing (only a warning) or when
       the ports do not match. The script ignores the return value, counts
       the cell as swapped, and can pick it again in every one of the six
       rounds.
       ``vt_step`` returns nothing when the flavour's master is missing from
       the database, so the cell is skipped without a message. Today all 202
       logic cells of the kit exist in all three flavours, in the LEFs and
       in the SS and FF Liberty, so no swap was refused. The failure would
       appear as soon as a flavour is dropped from ``ASAP7_USE_VT``.
       Nothing compares the result with the input either. A result like the
       repair ECO's second run (WNS -132.8 to -348.0 ps) would be written
       out and finished without a message.
     - serious
     - Stop with ``utl::error`` when ``replace_cell`` returns 0, or when a
       cell that matches the flavour pattern has no master for the next
       flavour. Add the final comparison from V1.
     - One ECO run on a database that lacks one flavour's Liberty must fail
   * - V4
     - ``TOP_ECO=1`` does not make sign-off read the ECO variant, although
       the stage's description says it does. ``signoff/neva_mac.toml`` fixes
       ``top_final`` to the base variant. ``signoff-top`` does not run
       ``top-eco``, and ``make signoff`` has no ECO step. ``checks.mk``
       reads only the base folder for ``slvt-share`` and ``top-check``. With
       ``TOP_ECO=1``, ``top-abstract``, ``top-power-sources`` and the routed
       picture read ``eco/6_final.odb``, and ``signoff-top`` does not
       rebuild that database. The abstract LEF and the IR feed points would
       then come from an ECO database built on an older base, one that
       sign-off has never checked. The ECO also has no sign-off
       configuration of its own with the frozen table and the same limits.
     - serious
     - Give the ECO its own sign-off configuration (same limits, a frozen
       table, ``top_final`` on the ECO folder). Have ``signoff-top`` run
       ``top-eco`` before the views when ``TOP_ECO=1``. Point the top's
       database in ``checks.mk`` at ``TOP_FINAL_RESULTS``.
     - ``make -n signoff TOP_ECO=1`` shows ``top-eco`` and the ECO
       configuration
   * - V5
     - Nothing limits the SLVT share. The script does not count it, and
       ``slvt-share`` reads the base database (V4). This run moved the
       counted cells from 773 to 1,055 SLVT of 25,905 (2.98 to 4.07%). Each
       setup round speeds up at most one cell per endpoint under 0 ps (283
       before the ECO), so one run adds at most 1,698 SLVT cells. The
       headroom to 28% is 6,480 cells. A run with more than about 1,080
       failing endpoints could break the limit, and it would pass without a
       message.
     - minor
     - Count the share before the setup rounds, stop speeding cells up at
       28%, and fail the stage when the share is over the limit. Run
       ``slvt-share`` on the ECO database.
     - ``slvt-share`` on ``eco/6_final.odb``
   * - V6
     - Port buffers are swapped. Of the 649 cells, 198 are ``input*`` and
       ``output*`` port buffers. ``input990``, for example, is in the port
       strip at x = 1.08 um and went from BUFx2 L to R. Port nets no longer
       carry dont-touch in the routed database, and ``vt_swappable`` does not
       check it on cells or nets anyway. The slower input buffers drive
       about 55 um of wire. ``input773``'s output slew rose from 151 to
       186 ps, which is still under the 320 ps limit. The slack guard does
       cover the port budgets.
     - minor
     - Decide whether port buffers may change flavour. If they may not,
       leave out the cells that ``port_buffer`` finds, or check
       ``isDoNotTouch``. If they may, add a slew guard, because a slower
       flavour of a small buffer on a long net is the case that breaks it.
     - Slew violation count before and after, which the ECO already prints
   * - P1
     - The data logic is often placed far from its register. ``place_in_rows``
       tries one shift in all candidate rows before it tries the next shift.
       With 120 rows (about 32 um), every row is tried at the register's x
       before any row one site aside, even the register's own row. The
       ``res_data`` pins are 0.256 um apart, less than one 0.27 um row, so
       the registers of neighbouring bits have already taken the register
       column in the rows near each pin. We modelled the placement on the
       routed base database's column-channel rows, taps and pins, with SDFHx1 registers
       and the routed netlist's cells (AO21x1 and OA211x2 for the head,
       OA21x2 and NAND2x1 for the skid). The model places 480 cells and
       leaves 327, close to the 557 and 340 of the eighth run's port stage. Its cells sit a median
       15.7 um above or below their own register, and 415 are more than
       10 um away. Bit 3's OA211x2 is 25.1 um away. The load-or-hold mux then
       drives a longer D wire than the placer would have made, and it takes
       rows that belong to other bits.
     - serious
     - Search rows outer and shifts inner, with rows ordered by distance
       from the register's own row. Alternatively, order all candidate
       sites by row distance plus shift, in rows of the same height. Limit
       the search to a few rows (for example four) and leave the rest to the
       placer. Report the largest distance from a cell to its register.
     - Port stage log: placed cells, cells left, and the worst distance to
       the register

Checked and found correct
~~~~~~~~~~~~~~~~~~~~~~~~~

* Footprint and pins. We compared every one of the 212 cells in the three
  kit LEFs (``asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef``) after removing the
  flavour suffix. SIZE, SITE, SYMMETRY, pin names, directions, uses and every
  pin and OBS rectangle match. The only difference is the implant layer
  (LVTN/LVTP, RVTN/RVTP, SLVTN/SLVTP). This covers all 25 flavour pairs that
  the ECO used (BUFx2 L to R 203 times, AO21x1 R to SL 115, OA211x2 R to SL
  103, NAND2x1 R to L 97, and others). No routed wire can open or short, and
  no instance moved or changed orientation.
* Cells that must not change. Among the swapped cells there are no
  registers, clock gates (``ICG*``), tie cells, taps, fillers, decaps,
  SRAMs or tiles, and no cell has a pin on a clock net. Every net from the
  clock port to a register or gate clock pin is a CLOCK net, so the
  clock-net test covers the whole tree, including the leaf and clock-pin
  buffers. Taps are LOCKED. Tie cells, fillers and taps have no timing path,
  so they can never be candidates.
* Corners. ``slack_max`` and ``slack_min`` on a pin are the worst over both
  corners and all paths through the pin. The guards therefore read setup at
  SS (-109.9 ps at SS, +54.6 ps at FF before the ECO) and hold at FF
  (-39.7 ps at FF, -28.8 ps at SS). Both flavour steps act in the same
  direction at both corners.
* Liberty. Every logic cell in the LEFs has Liberty in all three flavours at
  SS and FF (202 cells each), so ``replace_cell`` found every target.
* Scan paths. The flow SDC leaves ``scan_en`` free, so the ECO sees the
  shift paths at the functional period, and their hold is mended with the
  rest.
* Operator precedence in ``place_data_cone``. In Tcl ``&&`` binds tighter
  than ``||``, so the test skips a cell that is sequential, a block, or in
  any state other than PLACED, UNPLACED or NONE. That is the intent. At
  the port stage every standard cell is still UNPLACED, because the
  placement without IOs is skipped (pins are placed), so no stale span is
  left in the occupancy table. Parentheses around the status test would
  make the intent plain.
* Double placement and shared gates. A cell placed by the procedure is
  FIRM and is skipped when met again. A cell that finds no room stays
  UNPLACED, and its inputs are not followed. A gate is taken only when its
  output net has exactly one input load, which excludes the shared
  selects (24 to 67 loads in the routed netlist) and the inverter with two
  loads in each head register's cone. The register feedback from QN stops the walk,
  because its driver is sequential. The cones contain no cell with two
  outputs in the four cones we traced (head and skid of bits 5 and 128).
  The load count leaves out port terminals, but no net in those cones
  reaches a port.
* Release. ``port_release.tcl``, run first in the post-placement hook,
  sets every FIRM cell that is not a block to PLACED. The data logic can
  therefore be sized by repair and moved by legalization. Taps stay LOCKED.
* Occupancy. Every placement is snapped to the row's site grid, is checked
  against the row's extent and all spans recorded for that row, and is
  recorded at once. Taps and end caps enter the table at the start. The
  registers are placed before any data logic, so the logic cannot take a
  register's place (the strict register placement would stop the flow).
  We found no way for two recorded spans to overlap.

Not checked
~~~~~~~~~~~

* No database with the placed data logic was available.
  The P1 figures come from a model that uses the routed netlist's cell
  widths, not the ones at the port stage, and places the bits in index
  order.
* We did not run DRC or LVS on the ECO variant. The base variant already
  mixes all three flavours next to each other and passed both, but the
  implant rules for single swapped cells between cells of another flavour
  were not checked.
* We did not compute sign-off timing (the sign-off extraction and modes) on
  the ECO variant. All figures above use the ECO's own extraction, with one
  extraction corner read for both corners.
* The ECO's routed database is 17 MB larger than its input (69.9 to
  86.7 MB), probably because the extraction is stored in it. We did not
  check whether the final stage then uses these parasitics.
* We did not check whether a slower register flavour has a larger hold
  requirement (V2), because no register was swapped.

Status
~~~~~~

* V1: partly fixed. After each round the other check's slack is read again
  on every swapped cell's output, and a cell under half the guard gets its
  flavour back and is not chosen again. There is no final comparison of WNS
  and failing endpoints against the input yet.
* V2: fixed. The clock-net test applies to combinational cells only, so
  registers are swapped for hold, each data input keeping the setup guard.
  The register's own hold time at D and SI is not guarded. On the same
  database the hold paths under the margin fell from 319 to 220 (240 before
  the fix).
* V3: partly fixed. A refused ``replace_cell`` stops the stage with
  FLW-0948 or FLW-0949. A missing flavour still skips the cell without a
  message.
* V4: partly fixed. ``signoff-top`` runs ``top-eco`` before the views and
  passes the ECO folder to sign-off, and the checks and the hand-off read the
  ECO database (``TOP_ECO=0`` restores the base variant). The ECO has no
  sign-off configuration of its own with a frozen table, so sign-off does not
  prove that no cell moved.
* The 17 MB growth of the ECO database noted above was the extraction that
  the stage stored in it, and it cost the GDS seven short M2 path segments
  (LVS ``gds/wires`` failed on the eighth routed run's ECO variant). The stage
  now reads the base variant's final SPEF and extracts nothing, and
  ``gds/wires`` passes on the same database (record "neva_mac ECO on the
  routed top", The ECO variant's missing M2 shapes).
* V5: fixed. The stage stops when the SLVT share is over 25%
  (``ECO_SLVT_MAX_PERCENT``).
* V6: open. Port buffers may still change flavour. The stage prints the
  slew count before and after.
* P1: fixed. ``place_near`` orders the free sites around the register by
  Manhattan distance, in sites (a row counts five), within 200 sites. On the
  eighth run's placement inputs every one of the 1,400 data cells found room
  (340 had not), and the distance from each result register to the cell that
  drives its D input fell from a median of 15.9 um (90th percentile 23.3 um,
  531 over 5 um) to 1.35 um (2.5 um, none over 5 um). Global route then
  read 8 overflows (was 14). The port stage's log prints the cells placed and
  left; the largest distance is not printed yet.


Fan-out split and port hold margin
----------------------------------

We reviewed commit d2dd15e: the fan-out split before the repair after
placement, the slew and load margins, and the hold derate on port buffers
and port registers during the tree stage's hold repair. We replayed the
split on the placement of trial C and the derate and the repair on the tree
result of trial D (record "neva_mac routing", Fan-out split, slew margin and
port hold margin), read-only, and the trial with the committed settings
(B) was not replayed.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - fix or test
   * - F1
     - A cell delay derate on a register scales its clock-to-output arc. It
       adds hold margin to the paths launched by the 2,223 fill decoder and
       pass-through registers, and takes 0.5 ps or more from 451 endpoints
       outside the set (266 in the weight buffer, 72 in the sequencer), whose
       clocks were not late. It leaves 147 endpoints inside the set, within
       23 ps of hold, untouched: their paths come from SRAM outputs, the
       sequencer, the weight feed and the tile-edge registers.
     - Give the margin at the capture end, as an early clock latency on
       these registers' clock pins for the repair only. Test: in the same
       replay no endpoint outside the set moves and every one inside does.
   * - F2
     - Barring the delay cells keeps the repair from choosing them but not
       from resizing those already placed. The slew repair with the 20%
       margin turned 8 HB4xp67 hold cells into BUFx2, each losing about
       60 ps of hold slack (``hold8861``: 83.8 to 23.6 ps), and no hold
       repair follows. None went negative in the replay.
     - Keep the hold cells untouched during that repair. Test: the replay
       reports no hold cell changed.
   * - F3
     - A net with one sink on a tile or SRAM is skipped whole. Seven nets
       of 26 to 51 sinks over 40 to 56 um stayed on one driver.
     - Leave the tile and SRAM pins on the driver and split the rest; skip
       a net only when it reaches a clock pin.
   * - F4
     - A group's centre can fall over a tile or SRAM. 23 of the 164 split
       buffers were off the rows (15 over ``u_tile1`` or an SRAM), and
       detailed placement moved them up to 23 um, after the repair had sized
       their nets for the first spot.
     - Move each centre to the nearest free row site before the buffer goes
       in.
   * - F5
     - The check FLW-0983 compares the cells found by the timer with the
       cells listed, not with the ports. A fill or pass-through input whose
       net reaches its buffer through another cell would drop out silently.
       The output ``fill_ready`` also matches ``fill_*`` (its buffer is named
       ``output*``, so it is skipped). Today 1,026 buffers serve 1,026 input
       ports. Argued, not shown.
     - Select input ports by direction and stop when the number of buffers
       differs from the number of ports.

These held in the replay: the SDC read after ``unset_timing_derate``
restores every derate and no instance derate reaches ``4_cts.sdc``; the
derate moves no clock arrival; names with escaped brackets resolve in both
scripts (913 of 2,596 split sinks); the halving ends for sinks at one spot;
the grouping repeats exactly. ``insert_buffer`` appends a counter to the
names it is given (``split_458314`` for group 45).

Status
~~~~~~

Commit d2dd15e carries all five open. After it (record "neva_mac routing",
Review fixes on the split and the port hold margin):

* F1: open. A last hold repair that may touch only the nets into the port
  registers took about 780 more hold cells at a 20 ps margin and read worse
  hold than the derate at 12 ps, so the derate stays.
* F2: fixed in commit fc857d0. The tree stage repairs hold once more after
  its slew repair. Holding the hold cells untouched instead stopped the
  stage when the repair wanted a buffer before one of them.
* F3 and F4: open. Their fixes left about 1,000 overflows at global route in
  the lower west column channel, which was not traced.
* F5: fixed in commit fc857d0. Input ports are selected by direction, and
  FLW-0968 stops the stage when buffers and ports differ in number; it fired
  with one input buffer renamed.

The twelfth routed run, a clean-checkout build of commit 2008a7f with all of
this, left 225 router violations in the west column channel and setup at
-97.1 ps (record "neva_mac routing", Twelfth routed run). The split, the
margins and the derate are withdrawn, and with them F1 to F5: the top's flow
is that of commit a9ec12a again.

Split of late clock tree nets
-----------------------------

We reviewed commit 41637ee, which split long clock tree nets at the tree
stage when their leaves clocked port registers late (record "neva_mac
routing", Split of late clock tree nets). We compared every register's clock
arrival on the tree-stage database of trial c with the twelfth routed run's
(SS, placement parasitics, clock wires on M3), and replayed the procedure on
the twelfth
run's database, where it repeated the run's nine splits within
1.3 ps.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - fix or test
   * - S1
     - A split was judged only by the registers below its own net, but the
       copy is fed from the net above, which then carries the long wire. The
       217 result buffer registers on the two sibling nets came 26 to 29 ps
       later, two splits on one gated net each read as a gain and together
       pushed 44 weight staging registers out of the window (inside before),
       and the tree-stage database read 96 setup misses (TNS -904 ps, worst
       -23.7 ps at ``res_data[78]``) against 6 (-64 ps, -14.0 ps).
     - Judge a split on every port register below the net above. Replayed:
       2 splits kept, 193 registers outside the window against 204, setup
       unchanged at the estimate.
   * - S2
     - Every kept split took all sinks of its net, so the copy replaced the
       driver and left it dead: nine BUFx12f with no load or only a dummy
       load, still loading the nets above.
     - Move the driver where the group is every sink. Replayed with S4 and
       S5: no dead clock buffer.
   * - S3
     - The specification and the run record blamed the gated trees' shape
       for the 102 registers left outside the window. The 44 weight staging
       registers among them were the split's own doing (S1).
     - Texts corrected.
   * - S4
     - Copies were placed at the raw centre of their sinks, off the site
       grid, and a timing repair ran on them before legalization; nothing
       kept a copy off a macro.
     - Snap to a row's site, refuse a place within 2 um of a macro or tile,
       and legalize after the splits.
   * - S5
     - A name already in use made ``dbInst_create`` return NULL, with an
       unclear Tcl error and a net left behind.
     - Check both names first and stop with an FLW error.
   * - S6
     - The split aims at the port registers' mean (509.9 ps), while the SDC
       counts port delays from the register nearest the mean (530.7 ps),
       so the act staging registers moved 45 ps ahead of that reference. No
       path failed from it.
     - Note only.

Checked and found correct: the SRAM taps found through the shared tree walk
equal the old ones on both databases (all 24 SRAM clock-pin arrivals within
0.1 ps), an undone split leaves no cell, net or timing change behind, every
copy was connected to VDD and VSS, the new nets were clock nets that the
repair left alone, and hold at the estimate stayed at +5.0 ps. Not checked:
global-route and routed parasitics, the FF corner, and nested clock gates.

Status
~~~~~~

The split is withdrawn from the flow; the tree stage is that of commit
2008a7f again. With S2, S4 and S5 fixed, the replay kept 2 splits and left
193 registers outside with S1's judgement, and 7 splits, 108 outside,
the latest register at +94.2 ps and setup -40.1 ps with the old one. Neither
is worth the change. The far leaves need a branch of their own from higher
in the tree, which was not built.

Split and repair on global routes
---------------------------------

Weaknesses of the global-route stage (``flow/top/grt_repair.tcl`` and
``flow/top/fanout_split.tcl``), each measured on the seventeenth routed run
(record "neva_mac routing", Seventeenth routed run). The split is the
earlier one's code with a narrower rule, so the earlier review's F3 and F4
apply to it.

.. list-table::
   :header-rows: 1

   * - id
     - finding and case
     - status
   * - G1
     - As F3: a net with one sink on a tile or SRAM is skipped whole, so a
       long net into a tile keeps one driver.
     - Open. None of the seventeenth run's slew misses is on such a net.
   * - G2
     - As F4: a group's centre can fall over a tile; the legalizer then
       moves the buffer off it. One of the 30 buffers stands 16.2 um from
       its group's centre (``net7901``, centre over ``u_tile1``, buffer in
       the column channel); the other 29 stand within 5.2 um.
     - Open; no slew miss on that group.
   * - G3
     - The tree's non-default rules come off all 25 root nets before the
       incremental route, so the root nets route at single spacing. The
       whole tree arrives about 30 ps later at SS, and more port registers
       fall outside the 47 ps window (179 against 139 in the fourteenth
       run), since the late groups moved more than the mean. Clock slew
       stays met (49.8 ps at TT).
     - Open. Taking the rules off only the nets that the incremental route
       touches was not tried. Putting them back on every root net after the
       incremental route (eighteenth routed run) made the tree 32 ps earlier
       on the mean but left the result buffer's far leaves where they were:
       skew 74.2 ps with 236 over, so it was taken out again.
   * - G4
     - The estimate on global routes still reads long wires of few sinks
       too well: about half the 366 slew misses are result buffer
       registers that drive 55 um to their ``res_data`` port buffers, which
       ``repair_design`` on the same estimate left alone.
     - Open. A 15% slew margin here (eighteenth run) left 329 misses at SS;
       sizing the drivers up on the routed database (repair ECO trial e2)
       left 168 but lost setup (H4).
   * - G5
     - The split's threshold (2,500 sinks x um) was set on one database;
       three load-or-hold nets of 34 to 58 sinks lie under it and keep
       slew misses (``net6486``: 33 pins over).
     - Open.
   * - G6
     - Buffer removal is off in the stage's setup repair, so a buffer that
       the repair after the tree put on a path stays there too.
     - Note only; setup misses on one endpoint.

Checked on the run: every split buffer drives only its group (the timer
found every sink by name, FLW-0908 did not fire), the detailed route
reached no violation, LVS found no short or open, and the incremental route
left every net routed (``routing`` opens 0 of 26,077). Not done: the stop
FLW-0908, for a sink the timer cannot find by name, has not been seen to
fire on a bad input.

Repair ECO with an incremental route
------------------------------------

Weaknesses of ``flow/top/eco_route.tcl``, found on its trials on the
seventeenth routed run's database (record "neva_mac ECO on the routed top",
Repair ECO with an incremental route) and by reading the script.

.. list-table::
   :header-rows: 1

   * - id
     - finding and case
     - status
   * - H1
     - ``repair_design`` puts repeaters where a route crosses a tile; with
       no rows there the legalizer took them to the next channel, up to
       57 um off, and the nets ran back across the tile: ``res_data[98]``
       missed setup by 199.4 ps at sign-off (trial e1).
     - Fixed: slew is mended by sizing drivers only, and setup repair does
       no buffering (trial e2).
   * - H2
     - Registers keep their size: an upsized result buffer register found
       no room within the legalizer's reach in the west column channel
       (DPL-0036). A net driven straight from a register keeps its slew
       miss.
     - Changed: registers are sized for slew too (clock gates are not).
       Where legalization then stops (DPL-0036, met once on the
       seventeenth run's database in trial e7), every resized register
       goes back to its former master and place and legalization runs
       again (FLW-0983); on that run 5 registers went back.
   * - H3
     - Sizing a driver up loads its own input net more. The second sizing
       pass catches that within the stage, but the threshold-voltage ECO
       after it does not look at slew.
     - Changed: the threshold-voltage ECO makes the driver of a net over
       the limit its fastest flavour where that meets it (FLW-0803); a
       larger input load from a sizing is still not looked at there.
   * - H4
     - Every cell but the changed ones is held, so a changed cell that
       finds no room nearby moves far: in trial e2, 7 of 331 changed cells
       moved over 10 um (FLW-0998), the farthest the sized-up driver of the
       result buffer's 58 load enables, 81.5 um into the next column
       channel; its sinks saw 530 ps of slew and the result buffer's paths
       lost up to 67 ps of setup at sign-off (-89.5 ps against -22.7 ps).
     - Fixed in the script: after legalization, a resized cell moved more
       than 5 um goes back to its place one size smaller, or to its former
       master, after which it is held; the other changed cells are
       legalized again, until none moves that far (FLW-0914, FLW-0917 stops
       the stage otherwise). On the seventeenth run's database (trial e7)
       5 cells went back one size smaller and 29 to their former master in
       three rounds. Whether the stage joins ``make top-eco`` is decided on
       trial e7's sign-off (record "neva_mac ECO on the routed top").
   * - H5
     - The detailed router does not route only the destroyed nets: its
       first pass counted 9,940 violations (a full route 14,297) and the
       stage took about as long as a full route (39 minutes at 6 threads).
     - Note only; the wires of untouched nets start where they were.
   * - H6
     - The 1.15 wire-capacitance factor for the estimate of changed nets was
       measured on one database (every tenth signal net of the seventeenth
       run), and does not cover routes longer than their estimate.
     - Open.
   * - H7
     - The stops FLW-0918 (fewer than seven platform wire values found to
       scale) and FLW-0935 (unrouted nets after the incremental route) have
       not been seen to fire on a bad input.
     - Open.
   * - H8
     - The detailed router stopped on a pin without access
       (DRT-1231, ``u_weight_buffer.east_data[36]`` scan enable) on a net
       the repair had not touched, ten minutes into the eighteenth run's
       repair ECO.
     - Changed: resumed in the same session, the route ended at 1,812
       and about 1,700 violations in trials e7 and e8 (the stopped route
       had 1,697 after its second pass), so the detailed route now runs in
       a session of its own from the global-route database; a stop lists
       the pin (FLW-0900) and make starts the route again from that
       database with the listed pins' nets freed (FLW-0919), at most four
       times.
   * - H9
     - The first version of the guard held only the cells it sent back in
       the current round, so a later round's legalization moved them
       again: ``_18743_`` was over 5 um from its place after the guard, and
       FLW-0917 stopped the stage (first start of trial e6).
     - Fixed: every cell sent back stays held in later rounds.
   * - H10
     - Hold repair's own table shows no buffers (RSZ-0064, "Buffers 0" in
       trials e6 and e7), which was first read as no hold cell added; the
       database of trial e7 holds 471 more hold cells than its base (4,169
       against 3,698), so the column is not the count of insertions.
     - Corrected here; the count of hold cells is read from the database.
   * - H11
     - The guard looks only at resized cells. New hold cells have no former
       place, and when cells sent back were held on their old spots, the
       guard's legalizations moved some cell 54.1 to 56.1 um while no
       resized cell was over 5 um (trial e7), so a new hold cell was most
       likely pushed that far, with no check.
     - Changed: a new cell that legalization moves over 5 um from where
       the repair put it goes back within 15 um of that place, with room
       made in the nearest row that has it, and is held; the new cells
       still farther are listed (FLW-0809). In the seventeenth run's repair
       stage (trial e17) 27 of 478 new cells stayed 5.0 to 13.4 um off,
       where two hold cells had been 60 um off (trial e15).
   * - H12
     - Nothing is timed again after the guard, which undid 34 repairs and
       sent 5 registers back in trial e7; the figures the stage printed
       after legalization read the routed SPEF over nets that the repair
       had split (STA-1651), so they were not the design's.
     - Report removed; a repair after the guard is not written. The
       extraction after the route and the threshold-voltage ECO's first
       report give the figures.
   * - H13
     - The step for violations left routes again only the nets named in
       the report; in trial e10 the router came back to the same two
       spacing violations at the same places (an M3 pin access beside a
       VSS stripe, an M2 access to a tile pin at its edge), which depend on
       where the cells and pins stand. Its name lookup missed bus nets
       whose brackets the report escapes.
     - Lookup fixed; from the second pass on, the nets of the standard
       cells within 1.5 um of each violation are routed again as well,
       three passes in all. The routes of trials e17 and e18 ended with no
       violation, so the wider step has not run on a violation yet.

Clock flavours for the port-register window
-------------------------------------------

Weaknesses of ``flow/top/clock_flavours.tcl`` and of its place in the two
ECO scripts, found on its trials on the seventeenth routed run's database
(record "neva_mac ECO on the routed top", Clock flavours for the
port-register window) and by reading the scripts.

.. list-table::
   :header-rows: 1

   * - id
     - finding and case
     - status
   * - K1
     - Taking an early register's cell up the tree slowed two levels of the
       weight staging tree above one early register: 189 staging registers
       moved later and hold at SS fell from -6.6 to -21.2 ps (probe on the
       final database).
     - Fixed: an early register takes only the cell at its own clock pin.
   * - K2
     - The threshold-voltage ECO's closing figures disagreed with a reload
       of what it wrote: setup -669.1 ps in the seventeenth run's ECO
       session and -1018.3 ps in trial e5's, against -22.7 ps and +0.9 ps
       reloaded. Cause not isolated; the SDC, whose port delays count from
       the reference register that ``at_mean_arrival`` picks when it is
       read, was read only once.
     - Fixed: the SDC and then the SPEF are read again before the step,
       after each of its rounds and after each kind of flavour round; in
       trial e5c the closing setup (-22.7 ps) equals sign-off's.
   * - K3
     - The window is judged at SS only (the latest arrival of the loaded
       corners); sign-off judges every corner, and trial e5c met FF by
       1.8 ps.
     - Open.
   * - K4
     - A register whose hold miss the step counts as late is sped up only
       within the window: ``g_weight_stage[0].stage[386]``, under the
       staging tree cell that the early register ``stage[146]`` slowed,
       still missed hold by 6.5 ps at FF in trial e5c.
     - Open.
   * - K5
     - Reading the SDC again changed which cells the flavour rounds slow:
       in trial e5c ``hold9396`` became RVT for a hold path through it,
       and setup on ``weight_half`` into ``east_write[46]`` stayed at
       -22.7 ps, where trial e5 had closed it.
     - Open; the repair ECO sizes that path's weak buffer.
   * - K6
     - An early register hung straight on an upper tree net slows a cell
       with many port registers below: ``stage[146]`` on the staging tree's
       ``clkbuf_3_1_0`` (71 port registers below, made RVT), and every hold
       miss left at SS and TT in trial e5c (``stage[386]``, ``stage[397]``)
       and 2 of the 6 at FF are below that cell; the slower change checks
       the late limit only, not hold. A hold check there would keep
       ``stage[146]`` 52 ps early and fail the window.
     - Open: the window is kept, at the cost of those hold misses.
   * - K7
     - The step ends without a check: trial e5c ended at -43.1 to +45.9 ps
       by its own measure, still changing cells in its sixth round with 145
       registers flagged, and cells in series can change in one round (a
       staging cell made slower and the leaf below it faster), so the 15 ps
       reserve is counted once per cell, not per path.
     - Open.
   * - K8
     - Walking up from a late register can reach a clock gate and the
       delay buffers above it (the header gate became SLVT in trial e5c);
       an earlier gate clock takes time from its enable, whose setup slack
       at SS is 4.0 and 6.0 ps on the activation and first weight gates.
       With ``TOP_ECO_ROUTE=1`` the step runs in both scripts, each with
       its own record of changed cells, so the second can undo the first.
     - Open; sign-off's setup check covers the enables.
   * - K9
     - Internal registers below a changed cell and clock-pin slew are not
       looked at by the step: ``clkbuf_3_0_0_clk_regs`` has 36 internal
       registers below it, and the worst clock-pin slew at TT rose from
       49.8 to 52.4 ps (limit 60) at ``stage[146]``.
     - Open; sign-off's setup, hold and clock-slew checks cover them.
   * - K10
     - The step's mean is over the port registers, sign-off's reference
       over every register at each corner (the two differ by -1.1 to
       +1.1 ps on trial e5c), and the reference register the ECO picks
       (``psum_in[146]``) is not the one sign-off picks at each corner.
     - Note; the figures differ by about a picosecond.


Room in the row, splits and slew flavours
-----------------------------------------

Weaknesses of the repair ECO's room-making, net splits and register sizing
(``flow/top/eco_route.tcl``) and of the threshold-voltage ECO's slew round
(``flow/top/eco_vt.tcl``), found on their trials on the seventeenth routed
run's database (record "neva_mac ECO on the routed top", Room in the row)
and by reading the scripts.

.. list-table::
   :header-rows: 1

   * - id
     - finding and case
     - status
   * - R1
     - Room is made by shifting unchanged cells, whose nets are then
       routed again: in trial e17 the guard's first round shifted 97 cells
       for 39 cells, and the stage touched 1,673 nets against 1,470 without
       the step (trial e11), in the west column channel, where routing all
       resized registers failed once (trial e7).
     - The routes of trials e17 and e18 ended with no violation after six
       and seven passes (e9: seventeen passes, 2 left); what the rerouted
       nets did to timing is R8.
   * - R2
     - Room-making does not look at pin access or at the routes around the
       shifted cells; a shifted cell can take an access point that another
       net's kept wire uses.
     - Open; the detailed router's violations and DRT-1231 stops show it.
   * - R3
     - Changed cells not yet held count as absent when room is made, and
       the next legalization moves them out; one of them can then land
       over 5 um away and need room itself, so the guard runs more rounds
       (nine in trial e17, at most twelve before FLW-0917 stops the stage).
     - Open; bounded by the round limit.
   * - R4
     - The splits and the register sizings are chosen on the estimate over
       the routed SPEF before legalization, and nothing is timed again
       after the guard (H12); a split buffer that the guard puts back
       within 15 um instead of at its group's centre is not re-checked.
     - Open; the threshold-voltage ECO's first report and sign-off give
       the figures.
   * - R5
     - Three psum buffer read registers in the spine (``read_data[84]``,
       ``[89]``, ``[90]``), whose nets reach 66 um west, found no room
       within ten cells a side and keep SDFHx1 (trial e17, FLW-0810).
     - Open; their nets stay over the slew limit unless the flavour round
       meets it.
   * - R6
     - The slew round in the threshold-voltage ECO checks hold only at the
       swapped cell's output, on the timer's figures before the SDC and
       SPEF are read again; the hold rounds after the reload hold the
       swapped cells, so a hold miss through one is mended on other cells
       of its path or not at all.
     - Open.
   * - R7
     - Nets are split only where sizing missed the target before the guard:
       ``place8084`` (a BUFx5 driving 57 sinks along 20 um of the west
       column channel) was sized so that its net met the target, then went
       back to its former master in the guard, and its net was not split
       (trial e17).
     - Open; the flavour round may mend it, sign-off shows whether it does.
   * - R8
     - The stage's figures before its route do not bound the result: trial
       e18's repair stage read setup -4.2 ps and no slew miss, and after
       the route and the flavour ECO sign-off read -130.6 ps on five fill
       decoder endpoints and 64 slew pins, on nets of 100 um and more
       (``_15560_`` into ``hold9436``, ``fill_valid``'s input buffer,
       ``fill_ready``'s BUFx3). On the worst path the AO21x1 ``_15560_``
       stands 0.6 um from its place in e9 (a row up), so it was a changed
       cell and its net was routed again: the net loads it with 40.9 fF
       against 18.1 fF in e9, and the wire to the hold cell takes 112.2 ps
       against 14.7 ps (probes on both final databases with their SPEF).
       The stage estimates such a net from placement (H6), which does not
       see a detour of the route. The cause of the detours, found by
       comparing each net's routed length and global-route guides in the
       base database and in e18's: the incremental global route, starting
       from a grid that the full route had left over capacity in the west
       half, took 212 of the 741 nets it routed again more than 25% plus
       10 um longer (103 over 100 um, out over M7 to the die's south edge),
       and ``_15560_``, made SLVT only, had been legalized with the resized
       cells.
     - Fixed in commit 3b52bcb: a cell that only changed flavour at its
       place is held with its wires, and a rerouted net whose new guides
       exceed its former ones by over 25% plus 10 um gets the former guides
       back where its pins lie within 6 um of them. Trial e19: 159 nets got
       their former guides back, no net grew by more than 21.3 um in the
       route, and sign-off read setup -6.2 ps on two endpoints and 12 slew
       pins. A second repair pass on the routed database (trial e20) did
       worse (R9).
   * - R9
     - A second pass of the repair stage, on trial e19's routed database
       and its extraction, sized ``place6523`` from BUFx4 to BUFx6f among
       21 slew sizings and split ``net6524`` behind three BUFx2; after its
       route 37 sinks of ``place6523``'s net read up to 360 ps and setup
       went from -4.4 to -10.3 ps by the flavour ECO's count (trial e20).
       Why the larger driver left the slower net was not isolated.
     - Open: ``make top-eco`` runs one pass by default; the second stays
       behind ``TOP_ECO_PASSES=2``.
   * - R10
     - The repair stage's hold repair started from ``fill_data[386]`` into
       ``g_weight_stage[0].stage[386]`` (-13.1 ps) and reported every
       endpoint at +0.47 ps or more at its end, yet the stage's routed
       database has no hold cell on that path and the port buffer
       ``input1086`` at its former size, and the endpoint reads -8.9 ps at
       FF there (probe on trial e19's database with its SPEF). A hold
       repair run again after the setup repair (trial e21, stopped after
       its repair stage) found 16 endpoints under the 10 ps margin and
       none under +0.47 ps, and changed nothing, so the setup repair did
       not undo it; the script change of that trial was taken out again.
       A probe that ran the stage's script on the same database up to its
       setup repair found the cause: before the hold repair the endpoint
       read -13.1 ps at SS with the routed SPEF; after it, with no change
       on the path, it read +15.5 ps at FF, because the input buffer's
       net (``input1086`` to the two staging registers and ``hold8553``)
       was now timed from the placement estimate, 33.8 ps of wire at FF
       against 14.6 ps routed. The resizer drops the routed parasitics of
       a net when it changes a cell on it (here, most likely, while
       trying ``hold8553``), and the estimate of that 4-pin net from the
       west edge reads its wire twice too slow, so the hold repair
       counted the endpoint met.
     - Fixed in commit 8776900: each endpoint under the hold margin before
       the hold repair, by the routed wires, is counted again after it from
       that slack plus the delay of the new hold cells on its worst path;
       where that is still under the margin, hold cells go in at its pin
       (FLW 816). In trial e23 the repair had left 37 of 564 such endpoints
       with no new cell on their path, ``stage[386]`` among them, and each
       got one HB1xp67; sign-off met hold at every corner (+5.3 / +9.1 /
       +5.5 ps at SS / TT / FF). Reading the routed parasitics again after
       each repair for the nets whose pins are unchanged (trial e22) had
       left 945 nets to the estimate and read hold -50.1 ps at FF.
   * - R11
     - Cells that the repair stage adds are sized and timed from the
       placement estimate and placed where legalization finds room. In
       trial e23 a BUFx4f on ``weight_half``'s far sinks, which the
       estimate read within the slew target, read 576 ps once routed and
       cost 41.8 ps of setup, and the buffer of ``skid_data[180]`` went
       71.6 um from its register (494 ps). In the clean-checkout run of
       commit 8776900, the hold cell ``hold12668`` went 57.8 um from its
       load and reads 605 ps of slew and 25.7 fF against 23.04 fF. The
       guard lists such cells (FLW 809) but leaves them where they are.
     - Partly fixed. A register gets a buffer only when it has no room
       for its larger size, and the buffer is placed beside it at once or
       taken out again. A new cell that finds no room above or below its
       place is tried along the rows within 15 um; in the clean-checkout
       run of commit 8ccfae9 the farthest new cell stood 13.4 um from its
       place, and capacitance was met. Repeaters and split buffers are
       still sized from the placement estimate: there an enable repeater
       took its gate from +6.5 to -0.5 ps, and a BUFx2 split buffer on 12
       scan-enable pins across the west half read 368 ps. Since commit
       afc1f74 split buffers are sized for slew and enables get a
       repeater only under 5 ps (trial e25: setup and hold met), but the
       same split buffer, sized to BUFx3 from the estimate, read 482 ps
       once routed. Since commit 0497609 new buffers are sized to 192 ps
       on the estimate (trial e26: 4 slew pins at SS, one of them behind
       the split buffer, now BUFx6f, at 541 ps, set by its wire).
