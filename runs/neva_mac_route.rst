neva_mac routing
================

The top routes signals on M2 to M7. Over the tiles, which use M1 to M5, only M6
(horizontal) and M7 (vertical) are free, and M6 carries the 512 fill bits from
the west edge, the result bus and the west tiles' buses to the spine. The M8
and M9 mesh reaches the tiles' and SRAMs' M5 straps through via stacks, which
block M6 and M7 in bands under each mesh strap.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - layer reduction
     - overflow (gcells)
     - where
   * - 25% on M2 to M7 (platform)
     - about 5,000 after 5 rounds, 4,400 after 20
     - west half, worst at the fill pins (x 0 to 25 um, y 150 to 175 um)
   * - 25% on M2 to M5, 5% on M6 and M7
     - 2,800 after 5 rounds
     - the same places
   * - 15% on M2 to M5, none on M6 and M7
     - 157 after 10 rounds (148 on M6)
     - left to the detailed router

The first two were stopped before the end of their rounds. The flow's repair
after global routing was skipped, because its incremental route spent over 20
minutes taking the tree's non-default rules off clock nets one at a time.

Detailed routing
----------------

On 14 threads the router went from 18,595 violations after its first round to
1,415 after the fourth, 162 after the eighth and 6 after the seventeenth, where
it stopped. Five are M6 spacings between VSS and fill_data pins at the west
edge, one an M2 spacing beside ``u_tile1``. Wire length 591,780 um.

First sign-off run of the top
-----------------------------

``signoff run signoff/neva_mac.toml --record`` on the routed top (every check,
both modes, three corners):

.. code-block:: text

   SIGNOFF FAIL neva_mac (not signed off): 9 passed; failed: gatesim, size, structure,
     crossings, placement, macros, grid, power, lvs, corners, parasitics, record;
     open: equiv, rtl, routing, ir, drc, slack, clocks, electrical, levels
   figures: synth_cells=15180 die_area_um2=64012 cell_area_um2=3755.4 power_mw=199.62
     setup_slack_ns=-0.12681 hold_slack_ns=-0.10506 timed_endpoints=26986

The checks listed as failed failed only on their pending rows, written before
the top was routed, under which nothing now fails; those rows are removed. The
open ones, with their figures, stand in ``signoff/pending``:

* setup -126.8 ps at SS on pt_in_data into the pass-through flops, hold
  -105.1 ps at FF on port inputs into the staging beats and on shift paths;
  no repair ran after global routing;
* 687 pins over the slew limit at SS, port-register skew 126 ps (the staging
  registers are 126 ps late with extracted wires, where the tree stage's
  estimate had them within 15 ps);
* static drop 4.35% on VDD and 5.31% on VSS against 2.2%;
* DRC: M6.W.2 691 times at the mesh's via stacks, V7.M7.EN.1 9, M6.S.1 2;
* equiv and rtl: the 16 scan lockup latches in front of the tiles' scan_in.

Bench, coverage, mutants, LVS, gate-level simulation, power and parasitics
pass. ``make scan-flush-top`` passes (16 chains, 2,408 shift cycles, 0
mismatches). Flat timing (``make flat-timing``) reads setup -107.7 ps and
hold -104.9 ps at SS and hold -104.7 ps at FF in functional mode, all on
top-level paths. Across the tile boundary it reads setup +111.1 ps into and
+505.9 ps out of the tiles, hold +0.2 ps into and +18.9 ps out of them at FF.

Second routed run
-----------------

The first run's reports pointed at four causes, each changed before the second
run (commits 7631318 and 6c5ab76), which started again from the placed
database on 10 threads:

* M6.W.2 and the west-edge spacings: each M5-to-M8 stack took the height of
  its M8 strap (1.6 um) on its M6 pad. The stacks are now capped at five rows
  of cuts (a 510 nm pad; the deck allows 640 nm), and the core grid's M5
  straps start 1.6 um in from the west edge, clear of the pins' M6 stubs.
* The staging registers' 126 ps lateness: a 90 um tree net from a buffer
  beside the fill decoder's gates to their leaf buffers, routed around the
  crowded west half, took 245 um. The tree now has buffers every 40 um
  (``CTS_BUF_DISTANCE``).
* One SRAM clocked 200 ps early: "one level above the nearest leaf" became a
  repeater near the root once the tree had buffers every 40 um. Each SRAM now
  hangs on the ungated tree net whose estimated arrival meets the registers'
  mean less 15 ps (tree-stage log: SRAM clock pins 440 to 503 ps, mean 455 ps,
  against the registers' 472 ps, SS, placement parasitics).
* The pass-through inputs' 127 ps setup miss: hold cells at the pins drove
  100 um of wire. Slew and load are repaired again after hold repair.

.. list-table::
   :header-rows: 1

   * - step
     - first run
     - second run
   * - hold cells after the tree
     - 4,590
     - 1,897
   * - global route overflow (gcells)
     - 157 (148 on M6), 12 minutes
     - 52 (42 on M6), 3.6 minutes
   * - detailed route violations, by round
     - 18,595, 5,310, 4,166, 1,415 ... 6 after 17 rounds
     - 13,598, 3,400, 2,704, 555, 183, 62, 29, 22, 15, then 1 from the tenth
   * - detailed route time
     - 52 minutes on 14 threads
     - 50 minutes on 10 threads
   * - wire length, vias
     - 591,780 um, 339,645
     - 582,410 um, 312,328

The one violation left is an M2 spacing between a wire of ``net7393`` and the
obstruction of ``u_tile0`` at its west edge (3.23, 116.14 um).

Sign-off run of the second routed run
-------------------------------------

``signoff run signoff/neva_mac.toml -j 12 --record`` on the base variant of
the second run (grid with five-row stacks and M5 straps from 1.644 um, tree of
commit 6c5ab76):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 65 s
   PASS  rtl          6 of 6 items passed, 448 s
   PASS  lvs          7 of 7 items passed, 387 s
   PASS  drc          3 of 3 items passed, 998 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN neva_mac (not signed off): 24 passed; open: routing, ir, slack, clocks, electrical
   figures: cell_area_um2=3762.9 wire_length_um=5.8241e+05 power_mw=199.39
     setup_slack_ns=-0.27922 hold_slack_ns=-0.039184 timed_endpoints=26986

The lockup latches are now described to equiv and rtl (the scan_in ports and
the latches' inputs held at 0 in functional mode), the capped stacks cleared
M6.W.2, and the tile's own run passes again for levels. Open:

* setup -279.2 ps at SS on fill_data into the weight staging registers (352
  endpoints, 8.1 ns in all): an HB4 hold cell at the pin drives 29.8 fF of
  wire at 713 ps of slew; output setup -11.5 ps on res_data; hold -39.2 ps at
  FF on fill_data into the act staging registers (121 endpoints);
* 653 pins over the slew limit at SS, 3 hold cells over their load;
* port-register skew 61 ps against 47 ps (was 126 ps), clock slew 185 ps at
  TT on 27 registers that the tree left on upper nets;
* static drop (below);
* one router spacing at ``u_tile0``.

``make scan-flush-top`` passes on this run (16 chains of 1,184 to 1,188
flops, 2,408 shift cycles, 0 mismatches). ``make flat-timing`` now finishes
all four mode and corner runs: func SS setup -257.8 ps and hold -54.3 ps, func
FF hold -46.7 ps, shift SS and FF hold -54.3 and -46.7 ps, all on top-level
paths; across the tile boundary setup +137.0 ps into and +511.6 ps out of the
tiles at SS, hold +12.9 ps into and +21.1 ps out of them at FF.

Static drop
-----------

``make ir-by-kind`` sorts the sign-off run's drop by instance kind. The
solver joins each macro's supply pins at one node and feeds that node from the
centre of every pin shape: for a tile, the middles of its nine 0.12 um M5
straps on each rail. The current of a tile (16 mA) therefore runs along those
straps from the nearest M5-to-M8 stacks, and through the stacks' cuts, which
is why the tiles read the worst drop and why fewer cuts per stack made it
worse:

.. list-table::
   :header-rows: 1

   * - run
     - VDD tile / SRAM / cells (mV)
     - VSS tile / SRAM / cells (mV)
   * - first routed run (stacks up to 13 rows, M5 straps from 0.564 um)
     - 30.4 / 21.2 / 18.0
     - 37.1 / 24.0 / 21.6
   * - second routed run (5 rows, M5 straps from 1.644 um)
     - 35.3 / 28.1 / 18.7
     - 42.5 / 31.4 / 208.8

With the straps moved in from the west edge, the rows of the west strip, which
end 1.62 um from the edge, met the VSS strap only at their ends, and that strap
reached the mesh through two stacks, since it lay under an M9 VSS strap whose
vias took its places: 208.8 mV (29.8%) at the strip. The grid script now puts
the straps back at 0.564 um; that grid has not yet been routed with the
five-row stacks. The cells' own drop (18 to 22 mV, 2.6 to 3.1%) is already
over the top's 2.2% share at the assumed bumps; the tiles and SRAMs need their
pins joined near their centres (more or wider M5 straps in the tile, mesh
straps over the pin centres) before any grid change here can meet it.

.. image:: neva_mac_routed.png
   :width: 480

Third routed run
----------------

Two changes from the second run (commit 553531a), rebuilt from the floorplan
on eight threads:

* The grid's core M5 straps are back at 0.564 um, inside the west strip's rows,
  with the five-row stacks.
* Hold cells go to their loads. The tree stage moves each chain of new hold
  cells to the loads it serves, and then repairs a second time
  (``flow/top/hold_cells.tcl``). The original driver keeps the long wire:
  an input port's wire is driven from outside, through the SDC's driving cell.
  Tree-stage log: 1,449 hold cells, 989 of them moved, in 983 chains. The
  second repair found no setup miss, and 43 hold endpoints took 51 cells more.

.. list-table::
   :header-rows: 1

   * - step
     - second run
     - third run
   * - global route overflow (gcells), slack at global route
     - 52, -280.2 ps
     - 4, -37.1 ps
   * - detailed route violations
     - 1
     - 5 (4 on M6 at the west edge, 1 M2 at u_tile0)
   * - wire length
     - 582,410 um
     - 566,424 um
   * - sign-off setup at SS, hold at FF
     - -279.2 ps, -39.2 ps
     - -62.9 ps, -82.4 ps
   * - static drop VDD, VSS
     - 5.04%, 29.8%
     - 5.00%, 6.05%

The sign-off run reads ``SIGNOFF FAIL`` (22 checks pass; drc, lvs and record
fail; routing, ir, slack, clocks and electrical are open). The clean-checkout
run of the same commit gives the same verdict and figures
(``runs/make_signoff.rst``). What it shows:

* West edge. The stacks on the first M5 pair put a 0.51 um M6 pad 0.5 um
  from the edge every 6.48 um. West pins lay on every third M6 track right
  up to the pads, and the router left two spacings and two shorts there (VSS
  to fill_data[409] and res_data[152]). LVS and DRC (M6.AUX.3) fail on them.
  Since commit de018ef the floorplan script keeps each west pin 0.25 um clear
  of a pad. Its floorplan gives a closest gap of 0.24 um, where this run's
  pins overlapped the pads by up to 0.27 um. That run has not been routed.
* Hold at FF, -82.4 ps: fill_data into the act staging registers. The act
  gate's tree has a 140 um net, from a branch buffer that the legalizer put
  in the column channel at (58.9, 136.1) to seven leaf buffers near the spine
  at (150, 180). Routed, that net costs 131 ps at FF, against the estimate
  the tree stage used. So the act staging registers are clocked about 100 ps
  after the registers' mean (port-register skew 98.3 ps, 50 registers over),
  and the gate delay that the tree stage added to bring them level only
  makes it worse. A fix has to place the tree's branch buffers near their
  sinks, or buffer such nets, before the delay is chosen. Not yet done.
* Setup at SS, -62.9 ps, on act_word into the act buffer: the same late act
  clock at the launch end.
* Slew: 113 pins over at SS (653 in the second run), worst 579 ps.

Fourth routed run
-----------------

The third run's design with the west pins kept 0.25 um clear of the first M5
pair's stack pads (commit de018ef), rebuilt from the floorplan in a checkout
of its own; global and detailed route on eight threads.

.. list-table::
   :header-rows: 1

   * - step
     - third run
     - fourth run
   * - global route overflow (gcells), slack at global route
     - 4, -37.1 ps
     - 9, -67.3 ps
   * - detailed route violations (rounds, time)
     - 5
     - 0 (9 rounds, 79 min)
   * - wire length
     - 566,424 um
     - 567,184 um
   * - sign-off setup at SS, hold at FF
     - -62.9 ps, -82.4 ps
     - -132.8 ps, -53.3 ps
   * - port-register skew at SS (registers over)
     - 98.3 ps (50)
     - 53.5 ps (46)
   * - clock slew at TT (pins over 60 ps)
     - 139 ps (8)
     - 142 ps (7)
   * - data slew misses at SS (worst)
     - 113 (579 ps)
     - 136 (539 ps)

Its sign-off run was made in that checkout, whose build held no sign-off run
of the tile, so ``levels`` failed there and the tiles' power was left out of
power and static drop (107.6 mW against 198.2 mW, drop 3.6% and 4.0%): those
two figures are not comparable with the other runs', and are not used. The
rest is: LVS and DRC pass (the west-edge shorts are gone), the router left
no violation, and routing fails only because its pending row no longer
covers a violation. Setup at SS misses by 132.8 ps from the act word
register to the act buffer's data (263 endpoints); hold at FF by 53.3 ps from
fill_data into the act staging registers (200 endpoints).

Clock tree trials, judged at global route
-----------------------------------------

Taken on the fourth run's tree-stage database. A global route of it, with
parasitics from the route (``estimate_parasitics -global_routing``), clocks
the 5,240 registers from 478.7 to 648.4 ps about a median of 515.5 ps at SS.
The latest are the 145 registers that the placer put in the west port strip
(mean 565.4 ps): their leaf buffers hang on branch buffers in the first column
channel, 56 um east across ``u_tile0``, and the route takes those nets round
through the row channel. The act staging registers there are clocked 133 ps
after the median. Three changes were tried on the tree stage:

.. list-table::
   :header-rows: 1

   * - trial
     - result at global route
     - kept
   * - split tree nets whose sinks lie over 50 um from their driver: a buffer
       at each far group of sinks (56 buffers on 43 nets)
     - act gate's registers 508.6 to 629.1 ps (was 478.7 to 648.4), but the
       pass-through gate's reach 662.1 ps (was 547.7) and the header gate's
       mean rose 68 ps
     - no
   * - move each late leaf buffer up its own tree to an earlier ancestor's
       net, measured on a global route after hold repair, two rounds
     - first round: 23 leaves moved; second round: latest 634.6 ps, 426
       registers over 47 ps late (233 before); after it the latest was
       834.5 ps, since each moved leaf loads its new net with a long wire
     - no
   * - estimate the built tree's wires on M3 instead of M5 for the gate
       delays, the SRAMs' taps and the repairs after the tree (the tree is
       still built on M5)
     - 449.9 to 592.1 ps about a median of 506.1 ps; global route overflow
       4, slack -37.2 ps
     - yes (commit 4cd3592)

For the third change, the tree-stage database was timed with placement
parasitics for each clock-wire layer and compared with the global route,
register by register: M5 put the arrivals 28 ps early on average and the 371
registers that the route clocked over 40 ps late only 22 ps late; M4 25 ps,
M3 39 ps and M2 56 ps late, with M3 the closest over all registers (13.6 ps
rms, against 18.6 ps on M5, 17.5 on M4 and 16.9 on M2).

Fifth routed run
----------------

The fourth run's design with the tree-stage change above (commit 4cd3592),
rebuilt from the fourth run's placed database (the placement scripts did not
change); tree stage, global and detailed route on seven threads.

.. list-table::
   :header-rows: 1

   * - step
     - fourth run
     - fifth run
   * - hold cells from the tree stage's first repair (moved to their loads)
     - 4,586 (1,010)
     - 4,374 (1,120)
   * - global route overflow (gcells), slack at global route
     - 9, -67.3 ps
     - 4, -37.2 ps
   * - detailed route violations (rounds, time)
     - 0 (9 rounds, 79 min on 8 threads)
     - 0 (9 rounds, 82 min on 7 threads)
   * - wire length
     - 567,184 um
     - 567,872 um
   * - sign-off setup at SS, hold at FF
     - -132.8 ps, -53.3 ps
     - -120.6 ps, -29.3 ps
   * - setup endpoints missing, in all
     - 263, 8.4 ns
     - 297, 17.1 ns
   * - hold endpoints missing at FF
     - 200
     - 45
   * - port-register skew at SS (registers over)
     - 53.5 ps (46)
     - 53.3 ps (45)
   * - clock slew at TT (pins over 60 ps)
     - 142 ps (7)
     - 138 ps (5)
   * - data slew misses at SS (worst)
     - 136 (539 ps)
     - 158 (677 ps)

The third run's tree stage seemed to make 1,449 hold cells and the fourth and
fifth runs' three times as many. The log counts only the last pass of the
repair; the databases hold 4,688 and 5,087 (runs/neva_mac_cts.rst, Hold cells
of the tree stage).

Its sign-off run (7 jobs) reads ``SIGNOFF FAIL``
with 22 checks passing. Routing, LVS and DRC failed only on their pending rows
from the third run, which no longer covered a violation (the deck's own items
pass: 0 violations). The rows are removed; run again without them
(``--only slack,routing,lvs``), routing and LVS pass. DRC was not run again. Record failed on the moved setup and hold figures
and was renewed (``--only slack,routing,lvs --record``). Open:

* Setup at SS, -120.6 ps: the result-ready input ``res_ready`` into the
  result registers' load-or-hold logic. After the port's 425 ps budget it
  reaches a 21-pin buffered net of 52 fF, whose next buffer drives 228 ps of
  wire. 297 endpoints miss, 17.1 ns in all. One output, res_data[156],
  misses by 6.0 ps.
* Hold at FF, -29.3 ps, from fill_data into the weight staging registers (45
  endpoints). It was -82.4 ps in the third run.
* Port-register skew 53.3 ps against 47 ps. At SS the worst register is
  act_stage[76], clocked 53 ps before the mean of 451.5 ps; at TT and FF it
  is a weight staging register clocked after it. 45 of 2,691 port registers
  are over. Clock slew is 138 ps at TT on 5 pins.
* Slew: 158 pins over 320 ps at SS. The worst, 677 ps, is the input buffer of
  fill_data[354], at the end of the port's own wire.
* Static drop VDD 5.00% and VSS 6.05%, as in the third run: the grid did not
  change.

West port trials
----------------

The fifth run's ``res_ready`` path was read in its database. The result
registers' load-or-hold logic sat in the spine at x = 113 um while 220 of the
571 registers that ``res_ready`` loads were in the west column channel
(x = 55 to 59 um) and the rest spread over the spine. The port's wire went
east over two tiles to the input buffer, then back west and 90 um down the
column channel (about 260 um in all). The input buffer itself sat by the
logic, so the outside driver took the first 113 um.

Each idea was tried on the fifth run's synthesis and floorplan, four threads,
and judged at the tree stage and at global route, with clock wires on M3 and
the committed ``func`` constraints read after the tree (our own STA session;
sign-off's figures come only from the routed run).

.. list-table::
   :header-rows: 1

   * - trial
     - tree stage setup / hold (ps)
     - global route setup / hold (ps)
     - overflow
     - note
   * - p1: port buffers at the pins (BUFx2), strip kept out of global
       placement
     - +19 on res_ready paths / +3.2
     - +58.5 / -60.0
     - 16
     - 710 hold cells sat between a pin and its buffer
   * - p3: as p1, inputs BUFx4f, port nets held, result buffer placed by
       script in the west column channel, fill gates east of the strip
     - -2.8 / +5.8
     - +63.5 / -52.3
     - 35
     - the column channel's registers were clocked 47 to 66 ps ahead of the
       mean, which set res_ready's slack; the global route figures are with
       the first early-leaf delays (374 buffers, +2.2 / +13.9 ps at the tree
       stage), which review case C3 later found at fault
   * - p4: as p3 without the result buffer placement, new grid
     - not read
     - -65.5 / -57.6
     - 76
     - the new grid's stacks left 254 west pins within 0.25 um of an M6 pad
   * - p5: as p3, new grid with the west pins clear of its pads, early-leaf
       delays, fill gates held at the port
     - -114.2 / -67.6
     - not run
     - n/a
     - the gates, clocked 420 ps ahead of their registers, left the enables
       from fill_valid no time
   * - sixth routed run: as p5, fill gates released
     - -8.4 / +9.8
     - +8.5 / -47.8
     - 32
     - routed, below

At global route the worst setup moved from the result path to the fill
staging registers and the pass-through flops, with margin. The remaining
hold misses at global route are scan links and SRAM write data (header_bit
at -47.8 ps). Global-route overflow rose from 4 to 32, nearly all on M6 over
the west strip, where every west port's wire now starts.


Sixth routed run
----------------

Commit fdca5ca (the flow of every later commit up to the landing is the
same), seven threads, from synthesis in a fresh build folder. It carries the
west port stage above, the grid derived from the current (specification,
Power), early-leaf delays and buffers at slow clock pins.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree stage (own STA, placement parasitics, clock wires on M3)
     - setup -8.4 ps at SS (fill gates' enables, expect_beat), hold +9.8 ps at
       FF; 6,502 hold cells (1,922 on the pass-through flops, 568 on the act
       staging registers); register mean 473.0 ps before the early-leaf
       delays and 532.6 ps after them and the SRAM taps (49 leaf buffers, 7
       gate buffers, 13 clock-pin buffers)
   * - global route
     - overflow 32 (25 on M6 over the west strip), 680,545 um; own STA with
       global-route parasitics: setup +8.5 ps, hold -47.8 ps (header_bit[3],
       SRAM write data), 3 slew pins over 320 ps
   * - detailed route
     - 19,168 violations after the first pass, then 6,294, 5,350, 1,485 (4th
       pass), 1,050, 577 (7th), 336, 118 (10th), 98 (11th), 65 (12th) and 59 (13th), mostly
       end-of-line keep-out, shorts and spacing on M2 to M4; about two hours
       in, when it was stopped. The fifth run had 13,399 after the first pass and 0 after 82
       minutes.

The run did not reach the end of detailed routing within the time left, and
it was stopped there. So nothing of it was signed off: the sign-off figures
in the README, the run table and ``signoff/pending`` are still the fifth
run's, and the new grid's drop has only our own solver's estimate (VDD
1.91%, VSS 1.79%, specification, Power).

Why the route is slower: 6,502 hold cells against 5,087, and the west column
channel now holds the 570 result-buffer registers as well. The tree stage's
register mean rose by about 60 ps across the early-leaf delays and the SRAM
taps, more than 49 leaf buffers explain, and the pass-through flops took
1,922 hold cells. That was not traced before the stop. The next run should
read the per-region arrivals before and after ``delay_early_leaves`` and
drop the step if it moves the mean, and should place the fill gates by script
under their registers (review case C1).

Seventh routed run
------------------

Commit 89e55dc, twelve threads. The sixth run's placement was kept (the
flow's inputs up to placement had not changed), and the tree stage ran again
with a 5 ps hold margin and without the early-leaf delays (record "neva_mac
clock tree", Seventh run's tree stage).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree stage (own STA, placement parasitics)
     - setup +0.4 ps, hold +2.2 ps; 3,429 hold cells; register mean 492.0 ps
   * - global route
     - overflow 33 (30 on M6 over the west strip), 664,368 um; own STA with
       global-route parasitics: setup +12.1 ps, hold -37.2 ps (scan shift
       paths into the weight buffer's and the fill decoder's registers)
   * - detailed route
     - 18,255 violations after the first pass (the sixth run: 19,168), then
       5,920, 4,760, 2,010, 1,192, 850, 563, 371, 305, 204 and 100 after the
       tenth pass; the eleventh (the router's first pass on guide tiles) had
       not ended after 35 minutes, and the run was stopped.

The router's report after the tenth pass (``5_route_drc.rpt-10.rpt``) puts
88 of its 89 markers in the 20 x 10 um where the west column channel meets
the row channel (x 50 to 70 um, y 100 to 110 um): end-of-line keep-out and
shorts on M2 to M4. About 800 cells stand there, and their outputs drive the
result buffer's ``skid_data`` and ``res_data`` registers: the placer had
piled the 560 load-or-hold muxes, whose inputs come from the spine along the
row channel, where the channel meets the column of registers that they feed.
The next run places each register's data logic beside it.


Eighth routed run
-----------------

Commit 4c5e860 (the seventh run's flow with the result registers' data logic
placed beside them), eight threads, from the sixth run's placement without
IOs (``3_2_place_iop.odb``; the flow's inputs up to there have not changed).
The port stage placed 570 result registers and 557 cells of their data
logic in the west column channel; 340 data cells found no room there and
were left to the placer.

.. list-table::
   :header-rows: 1

   * - stage
     - seventh run
     - eighth run
   * - tree stage (own STA, placement parasitics)
     - setup +0.4 ps, hold +2.2 ps, 3,429 hold cells
     - setup -0.6 ps, hold -0.0 ps, 3,461 hold cells
   * - port registers over 47 ps of the mean at SS (``make top-port-skew``, tree stage)
     - 315 (73 ps early to 79 ps late)
     - 414 (56 ps early to 61 ps late)
   * - global route overflow
     - 33
     - 14 (M4 6, M6 8)
   * - global route wire
     - 664,368 um
     - 648,881 um
   * - global route, own STA (setup at SS, hold at FF)
     - +12.1 ps, -37.2 ps
     - +60.5 ps, -49.0 ps (scan shift paths into the weight and psum
       buffers' registers)
   * - detailed route, violations after passes 1 to 6
     - 18,255, 5,920, 4,760, 2,010, 1,192, 850
     - 17,209, 4,799, 3,711, 1,084, 426, 107, and 55 after the seventh

The detailed route of this record was run a second time from the same global
route on eleven threads, capped at eight passes, so that the run would end
within the session: 17,209 violations after the first pass, as on eight
threads, and 48 after the eighth. The uncapped run on eight threads read 55
after its seventh pass, 48 after its eighth and ninth (about 20 minutes
each), and was stopped in its tenth. The router's report after the fifth
pass put all 84 markers in the row channel between x = 50 and 100 um, where
the pass-through flops, their 1,026 port buffers and the hold cells stand.

Sign-off of the capped run (``signoff run signoff/neva_mac.toml``, base
variant):

.. list-table::
   :header-rows: 1

   * - check
     - fifth routed run
     - eighth routed run
   * - setup at SS
     - -120.6 ps (``res_ready``)
     - -109.3 ps (``res_ready`` into ``skid_data[141]``, 232 endpoints)
   * - hold
     - -29.3 ps at FF
     - -32.0 ps at FF (``act_stage[3]`` into a weight staging register's
       scan input, 195 endpoints), -23.1 ps at SS (``fill_data[41]``)
   * - slew over 320 ps at SS
     - 158 pins, worst 677 ps
     - 602 pins, worst 535.5 ps (``_19468_/A``, a load-or-hold mux input)
   * - port-register skew at SS
     - 53.3 ps, 45 registers over
     - 67.6 ps, 381 of 2,691 registers over
   * - clock slew at TT
     - 138 ps, 5 pins
     - 61.6 ps, 3 pins (pass-through registers)
   * - static drop VDD / VSS
     - 5.00% / 6.05%
     - 1.91% / 1.79% (passes the 2.2% share)
   * - routing
     - 0 violations
     - 48 router violations and 21 shorts, all in the row channel; LVS fails
       on the 8 shorts it traces
   * - DRC deck (137 of 682 windows)
     - 0 markers
     - 20 markers (M4.AUX.3, M4.S.1, M6.AUX.3, M6.S.1) at x = 67 to 88 um in
       the row channel
   * - verdict
     - SIGNOFF FAIL, 22 checks pass
     - SIGNOFF FAIL, 21 checks pass; ``goals`` fails on the die-area goal
       (64,012.03 um2 against 64,012), which rounds the frozen outline down

The worst setup path shows what the placement of the data logic did: the
``res_ready`` fan-out buffer drives 88 loads on 80.6 fF, and the NAND2 of the
load-or-hold mux at its far end switches in 230 ps. The worst slew is at a
mux input too. The placement script searches rows before sites, and the
review's model of it puts the mux cells a median 15.7 um and up to 25 um
from their registers (design review, P1), so the select nets span much of
the column channel. This was not measured on the routed database. Setup at
global route had read +60.5 ps in our own STA.


The threshold-voltage ECO (``make top-eco``) ran on this database in 47 s
(760 swaps, none undone after the first hold round's one, SLVT share 2.95%)
and its variant was signed off with ``-D top_final``:

.. list-table::
   :header-rows: 1

   * - check
     - base variant
     - ECO variant
   * - setup at SS
     - -109.3 ps, 232 endpoints, 7.89 ns in all
     - -37.0 ps, 53 endpoints, 0.67 ns in all (same path)
   * - hold at FF
     - -32.0 ps, 195 endpoints
     - -21.6 ps, 102 endpoints (the same scan path)
   * - hold at SS
     - -23.1 ps, 129 endpoints
     - -10.7 ps, 9 endpoints (``fill_data[56]``)
   * - slew over 320 ps at SS
     - 602 pins
     - 603 pins
   * - LVS
     - the 8 traced shorts
     - 7 traced shorts, and 6 M2 shapes of the database missing from the GDS
       (``gds/wires``), each inside an LVT scan flop that the ECO left alone;
       the three flavours' cell layouts differ only in the implant layer, so
       the cause is not the swapped cells' layout, and it is not yet traced

The stage's own extraction had read setup -101.9 to -29.6 ps and hold -32.0
to -21.6 ps. The missing M2 shapes keep the ECO variant out of the sign-off
chain until they are explained, so ``make signoff`` still reads the base
variant.

Ninth routed run (release run)
------------------------------

Commit d526841, built by ``make signoff`` in a clean clone (record "make
signoff from a clean checkout", Release 1.0), six threads. Two changes from
the eighth run: the result buffer's data logic is placed on the nearest free
sites around its register (design review, P1), and the chain now ends with
the threshold-voltage ECO, whose variant sign-off judges. Its placement inputs
(``3_2_place_iop.odb``) are byte for byte those of the eighth run. A trial of
the same commit from that database, on six threads, matched the release
run's global route and every detailed-route pass exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - eighth run
     - ninth run
   * - port stage
     - 557 data cells placed, 340 left to the placer
     - 1,400 placed, 0 left
   * - distance from a result register to the cell driving its D input
     - median 15.9 um, 531 of 560 over 5 um
     - median 1.35 um, none over 5 um
   * - tree stage hold cells
     - 3,461
     - 3,309
   * - global route overflow, wire
     - 14, 648,881 um
     - 8, 639,842 um
   * - global route, own STA (setup at SS, hold at SS and FF)
     - +51.4 ps, -72.9 ps, -49.0 ps
     - +64.6 ps, -82.4 ps, -57.9 ps
   * - detailed route, violations after passes 1 to 8
     - 17,209, 4,799, 3,711, 1,084, 426, 107, 55, 48
     - 19,136, 5,613, 4,418, 1,190, 412, 137, 65, 40

The route took 83 minutes. Sign-off (ECO variant, ``make signoff``):

.. list-table::
   :header-rows: 1

   * - check
     - eighth run, ECO variant
     - ninth run, ECO variant
   * - setup at SS
     - -37.0 ps (``res_ready``), 53 endpoints
     - -80.8 ps (``fill_data[1]`` into ``fill_ready``), 59 endpoints,
       0.48 ns in all; ``res_ready`` paths now meet
   * - hold
     - -21.6 ps at FF, 102 endpoints
     - -44.3 ps at FF (``u_weight_buffer.west_write[3]`` into an act
       staging register's scan input), 232 endpoints; -36.0 ps at SS
       (``pt_in_data[147]`` into its pass-through register)
   * - slew over 320 ps at SS
     - 603 pins
     - 626 pins, worst 610 ps at the input of ``err_flag``'s port buffer
   * - port-register skew at SS
     - 67.6 ps, 381 registers over
     - 93.8 ps, 657 of 2,692 registers over (weight staging registers late)
   * - clock slew at TT
     - 61.6 ps, 3 pins
     - 64.6 ps, 6 pins (pass-through registers)
   * - router violations (router's count), LVS shorts, deck markers
     - 48, 8, 20
     - 40, 5, 4 (sign-off's routing check lists 27 items, 6 of them shorts)
   * - static drop VDD
     - 1.91%
     - 1.91%
   * - verdict
     - SIGNOFF FAIL, 21 checks pass
     - SIGNOFF FAIL, 22 checks pass; ``record`` fails because the setup
       figure differs from the recorded one

The ECO's own STA read setup -111.4 ps and hold -60.1 ps before its 971
swaps and -61.5 ps and -53.1 ps after. The result buffer's paths, the worst
ones of every earlier run, now meet setup. What is left is at the ports'
own registers: ``fill_ready`` behind ``fill_data``, and hold from ``fill_data``
and ``pt_in_data`` into staging and pass-through registers, whose clocks the
route made later than the mean arrival that the port delays count from
(657 port registers over the skew window, against 276 at the tree stage).

Pass-through buffers at the channel edge
----------------------------------------

The ninth run's last violations again lay in the middle rows of the west row
channel (x = 75 to 105 um, y = 103 to 107 um). The 513 pass-through flops fill
the channel's middle rows under their pins, and the port stage put each bit's
``pt_in`` and ``pt_out`` buffers in the same middle rows, so every bit's M7
pins came down to M1 there twice more, beside the fill decoder's staging
registers. Commit a9ec12a puts each ``pt_in`` buffer in the channel's
northern rows and each ``pt_out`` buffer in its southern rows. The trial ran
from the same placement inputs on six threads:

.. list-table::
   :header-rows: 1

   * - stage
     - ninth run
     - trial
   * - global route overflow
     - 8
     - 0
   * - global route wire
     - 639,842 um
     - 610,916 um
   * - global route, own STA (setup at SS, hold at SS and FF)
     - +64.6 ps, -82.4 ps, -57.9 ps
     - +45.0 ps, -89.9 ps, -52.2 ps
   * - tree stage hold cells
     - 3,309
     - 3,350
   * - detailed route, violations after passes 1 to 8
     - 19,136, 5,613, 4,418, 1,190, 412, 137, 65, 40
     - 13,669, 3,373, 3,075, 318, 138, 47, 15, 13

The trial is the tenth routed run: the flow of commit a9ec12a from the
release run's placement inputs, with the ECO stage, signed off like the
release run (``signoff run ... -D top_final`` on its ECO variant):

.. list-table::
   :header-rows: 1

   * - check
     - ninth run (release), ECO variant
     - tenth run, ECO variant
   * - setup at SS
     - -80.8 ps, 59 endpoints
     - -43.4 ps (``res_ready`` into ``res_data[114]``), 63 endpoints,
       1.55 ns in all
   * - hold
     - -44.3 ps at FF, -36.0 ps at SS
     - -12.4 ps at FF (40 endpoints), -12.6 ps at SS (``pt_in_data[146]``)
   * - slew over 320 ps at SS
     - 626 pins
     - 459 pins, worst 522.5 ps
   * - port-register skew at SS
     - 93.8 ps, 657 registers over
     - 63.8 ps, 139 registers over
   * - clock slew at TT
     - 64.6 ps, 6 pins
     - 51.8 ps, met
   * - router violations, LVS shorts, deck markers
     - 40, 5, 4
     - 13, 1, 0
   * - static drop VDD / VSS
     - 1.91% / 1.79%
     - 1.91% / 2.06% (at ``output2026`` in the row channel)
   * - verdict
     - SIGNOFF FAIL, 22 checks pass
     - SIGNOFF FAIL, 22 checks pass; ``drc`` fails only because its pending
       row had nothing left under it, and ``record`` on the moved figures

The router's last violations moved out of the row channel, to the west column
channel at x = 56 to 62 um and y = 51 to 70 um (one short each on M3 from VSS
to a signal net), and one beside a psum SRAM. The VSS drop rose from 1.79% to
2.06% at a row-channel cell, still inside the 2.2% share; the pass-through
buffers now sit on the channel's outer rows, nearer the tiles' edges, which
was not examined further. The result buffer's ``res_ready`` paths miss again
(-43.4 ps): a BUFx6f drives 142 load enables on 79 fF, and the OA211x2 of
the load-or-hold logic behind it takes 270 ps.

Flat timing (``make flat-timing`` on this run's sign-off netlists and
parasitics) reads setup +0.7 ps and hold -58.5 ps at SS, and hold -12.5 ps at
FF, on top-level paths. Across the tile boundary it now has margin at every
corner (hold +41.2 ps into and +8.9 ps out of the tiles at FF; the release
run read -0.5 ps out of them). The SS hold figure is 46 ps worse than
sign-off's on the same database. Both report the same path, ``pt_in_data[146]``
through its BUFx2 into ``u_pass_through.out_data[146]``, with the same data
and capture delays; they differ in the register that the port delays count
from. The top's constraints pick the register nearest the mean arrival among
the top's registers (``u_pass_through.out_data[10]``, 414.8 ps on the early
path), the flat run picks it among the top's and the tiles' registers
(``u_tile0/act_q[13]``, 368.5 ps), as ``scripts/flat_timing.tcl`` says. The
46.3 ps between the two references is the whole difference.

Fan-out split, slew margin and port hold margin
-----------------------------------------------

The tenth run's sign-off pointed at three causes (trial directories of the
tenth run's database, read with the flow's STA at SS on its final SPEF):

* 400 of its 459 slew misses sat on nine nets of 35 to 143 sinks. Eight
  of them lie in the west column channel, spread along 33 to 100 um: the
  result buffer's load-or-hold select nets and the ``scan_en`` branches to
  the same registers (``net6480``: 142 sinks on one BUFx6f over 44 um,
  421 ps at the far sinks). The ninth is a port net of 97 sinks over the row
  channel. The ``res_ready`` miss (-43.4 ps) is on ``net6480``: 270 ps from
  the BUFx6f to the OA211x2 of the farthest mux, most of it the slow edge
  that the wire leaves at that sink. The other 59 misses sit on long nets
  with few sinks: tile weight and psum read nets driven by INVx1 cells over
  40 to 70 um, port buffers driving hold cells, and a few BUFx2 repeaters
  over 200 um.
* The hold misses were ``pt_in_data`` through a BUFx2 into the pass-through
  flops and shift paths between the weight staging registers: the route
  clocked these registers later than the tree stage's estimate.
* Port-register skew: ``flow/top/port_skew.tcl`` on the final SPEF counts
  186 port registers outside the window at SS (sign-off counts 139), 118 of
  them the result buffer's head and skid registers, late. Not addressed in
  this step.

Four trials ran from the tenth run's placement inputs (``3_2_place_iop.odb``)
to global route on six threads, and were read with the flow's own STA on the
global routes (SS; flow SDC, which times the shift paths in functional mode
as well):

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - wire (um)
     - setup (ps)
     - hold SS, FF (ps)
     - hold cells
     - ``res_ready`` path (ps)
   * - tenth run
     - 0
     - 610,916
     - +45.0
     - -89.9, -52.2
     - 3,350
     - +62.6
   * - A: repair's fan-out limit 24, margins 20%, hold derate 0.70
     - not kept
     - 653,956
     - -119.0
     - -60.9, -43.7
     - 3,936
     - -119.0
   * - B: split by location, margins 20%, hold derate 0.70
     - 34
     - 660,510
     - +52.4
     - -70.9, -47.8
     - 3,824
     - +105.7
   * - C: split by location only
     - 23
     - 657,601
     - +121.6
     - -123.1, -80.7
     - 3,190
     - not the worst
   * - D: split by location, hold derate 0.70
     - 33
     - 661,181
     - +102.9
     - -122.3, -79.8
     - 3,943
     - not the worst

Trial A handed the repair a fan-out limit. It built the ``res_ready`` tree as
a chain: AND2x6, a delay cell (allowed for the hold repair and then taken
for a fan-out buffer), a BUFx10 and three BUFx2 in a row down the column,
each driving part of the sinks and the next one. Trial B replaces this by
``flow/top/fanout_split.tcl`` (60 nets, 164 BUFx4f at the centres of their
groups) and bars the delay cells before the repair after the hold cells; its
``res_ready`` path reads AND2x6, two group buffers and the BUFx10 between
them, and the mux. Trials C and D take the margins and then the derate away
again: the worst hold paths there are the fill decoder's header registers
and scan inputs (to -123 ps, hold TNS -30.2 and -18.4 ns against -4.0 ns in
B). B went on to detailed routing and is the release run's flow (commit
d2dd15e).

What B costs: the split buffers and the larger repair crowd the west column
channel, the tree stage's legalization moves cells further (wire after the
tree stage +2.5%), and global routing leaves 34 overflows at the column
channel's east edge (x = 62.7 um) and in the row channel, where the tenth run
left none. Global route wire rose 8%, spread over all nets rather than the
split nets (9.9 mm of the 47 mm).

Review fixes on the split and the port hold margin
--------------------------------------------------

The review of commit d2dd15e (Design review, Fan-out split and port hold
margin) found five faults. Their fixes were tried from the same placement
inputs on six threads and read at global route like the trials above (B is
commit d2dd15e, the release 1.1 flow):

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - wire (um)
     - setup (ps)
     - hold SS, FF (ps)
     - hold TNS SS (ns)
     - hold cells
   * - B: commit d2dd15e
     - 34
     - 660,510
     - +52.4
     - -70.9, -47.8
     - -3.96
     - 3,824
   * - E: F1 as a 20 ps margin on the nets into the port registers, F2 by
       holding the hold cells, F3, F4
     - 1,012
     - 684,319
     - +23.2
     - -90.0, -68.9
     - -8.63
     - 4,864
   * - F: B with F2 by holding the hold cells, F3, F4, F5
     - 1,010
     - 682,075
     - +26.4
     - -87.3, -67.5
     - -6.00
     - 4,086
   * - G: B with F2 by holding the hold cells, F5
     - 22
     - 661,110
     - +51.4
     - -68.3, -46.5
     - -3.73
     - 3,824
   * - H: G with F1 as a 12 ps margin instead of the derate
     - stopped at the tree stage
     -
     -
     -
     -
     -
   * - I: B with F2 as a hold repair after the slew repair, F5
     - 29
     - 659,999
     - +54.5
     - -64.7, -43.7
     - -3.26
     - 3,827
   * - J: I with F1 as a 12 ps margin instead of the derate
     - 29
     - 659,843
     - +40.0
     - -75.9, -58.1
     - -6.60
     - 3,724

* F3 and F4 (split nets that reach an SRAM or a tile, and move group
  centres off the macros) split one more net and moved 16 buffers to the
  macros' edges, and the tree stage's legalization then moved cells much
  further (placed wire after the tree stage 544.3 mm against 532.6 mm in G). Global
  route left about 1,000 overflows, most of them in the lower west column
  channel (x = 50 to 60 um, y = 0 to 20 um). Why so few buffers had this
  effect was not traced. Both stay open.
* F2 by holding the hold cells untouched (G) worked once and stopped the
  tree stage in H: the slew repair wanted a buffer before a held hold cell's
  input (``RSZ-3006``, ``hold11575/A``). A hold repair after the slew repair
  (I) does the same job without that hazard.
* F1, the margin given at the capture end as a last hold repair that may
  touch only the nets into the fill decoder's and pass-through registers,
  took about 780 more hold cells at 20 ps (E against F) and read worse hold
  than the derate at 12 ps (J against I). The derate stays, with its side
  effects on the paths out of these registers; F1 stays open.
* F5's check (FLW-0968) was seen to fire on the tenth run's tree database
  with one fill input buffer renamed (1,025 buffers for 1,026 inputs).

Commit fc857d0 takes I (F2 and F5). A release run of commit d2dd15e (the
eleventh routed run) and I's detailed route were both cut off when the
machine they ran on was replaced, in the top's detailed route; neither left
a result. The release 1.1 run was made again from commit 2008a7f, which
carries I (twelfth routed run, below).

Split of late clock tree nets
-----------------------------

The port-register skew was read on the release 1.1 run's tree stage
(commit 2008a7f, twelfth routed run) with ``make top-port-skew``: 204 of
2,682 port registers outside the 47 ps window at SS, from -65.8 to +73.7 ps
of the mean (509.9 ps); 139 of them the result buffer's ``skid_data`` and
``res_data`` registers, 36 ``act_stage``, 16 of the sequencer's
``err_replay_count``, 10 weight staging registers, all late. Traced from
each late register to the clock port:

* The result buffer and the replay counters hang on 21 leaf buffers along
  the west column channel, all on one net of the register tree
  (``clknet_5_0_0_clk_regs``), whose BUFx12f sits at (62, 103) um; the
  leaves reach down to y = 4 um, and the far ones were clocked 136 ps after
  that driver (leaf output 578 ps against 442 ps), about 100 um of wire and
  ten registers each.
* The staging registers' gated trees start at their clock gates in the west
  column channel (x = 59 um), and their level-3 nets run 100 to 126 um east
  into the spine, where the registers stand.

Three trials ran the tree stage and global route from the release run's
placement (``3_place.odb``) on six threads, read like the trials above:

* a: each late leaf buffer takes its input from an earlier tree net within
  60 um. It found 3 of the late leaves, since the tree's dummy loads
  (``clkload*`` inverters) on the others made them look like no leaves, and
  none of the 3 had an earlier net within reach. Not kept.
* b: ``split_late_tree_nets`` without the check: a copy of the driver of
  each late net at the centre of its far sinks. The result buffer came
  inside the window, but the copies on the gated nets put the long wire
  onto the net above and made the weight staging registers later (51 of
  them outside against 10): 109 outside in all.
* c: b with each split kept only if the latest port register below the net
  comes 5 ps earlier at the placement estimate (nine of ten nets kept).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 run (commit 2008a7f)
     - c
   * - port registers outside 47 ps at SS, tree stage
     - 204 (139 result buffer)
     - 102 (0 result buffer; 44 weight and 40 act staging, 15 replay
       counters, 2 header)
   * - spread at SS, tree stage
     - -65.8 to +73.7 ps
     - -65.1 to +70.0 ps
   * - setup at SS, tree stage (placement parasitics)
     - -14.0 ps, 6 endpoints, TNS -64 ps
     - -23.7 ps, 96 endpoints (``res_ready`` into ``res_data`` and
       ``skid_data``), TNS -904 ps
   * - setup at SS, global route (own STA)
     - +54.5 ps
     - -17.3 ps (one endpoint, a weight staging register; the next at
       +39.0 ps; ``res_data`` paths from +66.9 ps)
   * - hold at SS and FF, global route
     - -64.7 ps, -43.7 ps (TNS -3.26 ns at SS)
     - -67.3 ps, -48.1 ps (TNS -3.09 ns at SS)
   * - tree stage hold cells
     - 3,827
     - 3,798
   * - global route overflow, wire
     - 29, 659,999 um
     - 20, 653,342 um

The control column equals trial I above to the figure, so the runs repeat.
Commit 41637ee took c, and it went on to detailed routing as the thirteenth
routed run, beside the release run. Its review (Design review, Split of late
clock tree nets) then compared every register's clock with the control:

* The copy is fed from the net above, which then carries the long wire, so
  the 217 result buffer registers on the two sibling nets came 26 to 29 ps
  later, and two splits below one gated net pushed 44 weight staging
  registers out of the window, where none had been. Of the 102 left outside,
  those 44 are the split's own; 36 of the 40 act staging registers were
  outside before.
* All nine kept splits took every sink of their net, which left nine
  BUFx12f drivers dead on the tree.
* At the tree stage the ``res_ready`` paths into the result buffer missed by
  up to 23.7 ps at 96 endpoints; the repair had seen 4, since it ran before
  the copies were legalized.

Two replays of a corrected procedure on the release run's tree-stage
database (the driver moved where every sink goes, copies snapped to sites and
kept off macros, and a split judged on every port register below the net
above) kept 2 splits and left 193 registers outside, setup unchanged; judged
on its own net's registers as before, 7 splits left 108 outside, with the
latest register at +94.2 ps and setup at -40.1 ps. The flow therefore does
not split clock nets; the tree stage is that of commit 2008a7f again. The far
leaves of the west column channel, about 190 um of wire from the register
tree's root, need a branch of their own from higher in the tree.
