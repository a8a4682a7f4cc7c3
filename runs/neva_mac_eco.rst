neva_mac ECO on the routed top
==============================

``make top-eco-reroute`` (``make top-eco`` before the threshold-voltage ECO
took that name) runs ``flow/top/eco.tcl`` on the base variant's routed
database (``5_route.odb``) and writes the ``eco`` variant, whose fill, final
report and GDS come from the flow's own final stage.

**Status of the repair ECO: not in the sign-off chain.** Both of its complete runs (below)
ended with setup far worse than the routed base they started from, and in
the first the flow's final report stopped on the rebuilt grid. Sign-off, the abstract, the
power sources and the project's checks read the base variant.

Steps
-----

1. Parasitics extracted from the routed wires (OpenRCX, the platform's
   rules), read for both corners.
2. Clock sinks whose edge is slower than 70 ps at SS (sign-off allows 60 ps
   at TT) get a buffer of their own at their centre; where every sink of a
   net is slow, its driver is sized up instead. Slew repair leaves clock nets
   alone, so this is the only repair of the tree.
3. ``repair_design``, ``repair_timing -hold`` (10 ps margin, at most 20% more
   buffers), ``repair_timing -setup`` (5 ps margin).
4. Cells that existed before and kept their master are held in place; only
   new and resized cells are legalized.
5. Every signal wire is removed, the grid is built again from
   ``flow/top/pdn.tcl``, and the design is routed again with the flow's own
   global-route settings, router and seed.

Routing only the touched nets was tried first. Started from the base run's
guides, the incremental global route left guides that missed pins on nets the
repair had not touched, and the detailed router stopped with a segmentation
fault; without those guides, the start of an incremental route routed the whole
design again and took longer than a full route. Routing everything again costs
one detailed route (about 45 minutes on 14 threads) and gives the same tracks
where nothing changed.

Run on the second routed top
----------------------------

Threads: 14. Figures at SS (setup) and FF (hold) from the script's own
extraction, as ``5_4_eco.log`` prints them:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - slew / load violations
   * - routed base, before the ECO
     - -263.2
     - -3,928.9
     - -49.2
     - 658 / 3
   * - after repair, before routing (new nets without parasitics)
     - +5.6
     - 0
     - -25.3 (RSZ-0064: not every endpoint within the margin)
     - 0 / 0
   * - after routing again, extracted
     - -701.5
     - -44,198.2
     - -45.9
     - 458 / 34

Repairs: 10 clock sinks groups behind new buffers (4 single sinks on the
staging registers' upper tree nets, 10 header registers, 24 pass-through
registers, 12 registers on the first leaf nets of the root), 279 cells resized
and 190 buffers for slew, 507 hold buffers, 63 cells resized for setup; 1,035
new or resized cells in all.

The detailed route took 3,926 s from the script's start (21 rounds, 5
violations left). The worst path after it runs from ``fill_data[226]``
through three HB4 hold cells, two of which drive 27 fF and 17 fF of wire at
630 ps and 410 ps of slew, into ``u_fill_decoder.act_stage[226]``. During the
repair the new nets had no parasitics (EST-0027: the extracted ones cover only
the old nets), so the hold cells were chosen as if their wires were free; once
routed, the delay cells drove the 100 um from the west pins. The flow's final
report then stopped on two 0.4 um M8 pieces of VDD at the die's east and west
edges (PSM-0069), which the grid built again on the placed database left
unconnected.

Next: repair with placement estimates for the new nets and slew repair after
hold repair (as the tree stage does), hold cells placed at their loads, and the
grid's edge pieces removed before the final report. Each trial costs about 65
minutes on 14 threads, most of it the detailed route.

Run on the fourth routed top
----------------------------

Since the first run the stage moves each new chain of hold cells to the loads
it serves (``flow/top/hold_cells.tcl``) and keeps the base grid. It ran on the
fourth routed run (commit de018ef) on 8 threads. Figures at SS (setup) and FF
(hold) from the script's own extraction, as ``5_4_eco.log`` prints them:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - slew / load violations
   * - routed base, before the ECO
     - -132.8
     - -7,236.2
     - -59.1
     - 136 / 0
   * - after repair, before routing
     - -68.5 (the act gate's enable)
     - -128.0
     - -11.2 (RSZ-0064)
     - not reported
   * - after routing again, extracted
     - -348.0
     - -5,024.3
     - -63.1
     - 103 / 9

Repairs: 7 groups of clock sinks behind new buffers, 38 buffers and 14
resized cells for slew, 443 hold buffers, 118 buffers for setup; 609 new or
resized cells. The detailed route took 7,142 s from the script's start. The
grid stayed whole: the final report ran to the end.

The worst path after it runs from ``fill_data[330]`` into
``u_fill_decoder.act_stage[330]``: the port now drives 64.1 fF of wire
(233.8 ps through the SDC's driving cell) to a hold cell that was moved to
the register, and that cell then switches in 292.2 ps on a 122.5 ps edge.
Moving the chain to its load left the whole wire on the port, whose driving
cell is weak, and the repair still judged the new nets without parasitics
(EST-0027: the extracted ones cover only the old nets). Hold is worst on the
weight staging registers (-62.7 ps). Setup TNS fell by a third while the
worst path got worse, so the stage stays out of the sign-off chain.

Next: give the repair estimated parasitics for the new nets before it
chooses cells, and on port inputs keep the first cell of a chain at the pin,
so that the driving cell sees one pin's load.

Routing only the touched nets
-----------------------------

Three threads, on the fifth run's routed database, with the repair ECO's
edits (515 new or resized cells, 1,062 nets touched, 616 nets' wires
removed).

.. list-table::
   :header-rows: 1

   * - global route of the touched nets
     - time
     - detailed router's first pass
   * - incremental (``-start_incremental`` before the edits,
       ``-end_incremental`` after)
     - not ended after 25 minutes; the router took the tree's non-default
       rules off one clock net at a time (GRT-0273)
     - not reached
   * - full ``global_route`` over the kept wires
     - 2 minutes
     - 490,565 violations at 30% of the die, stopped
   * - incremental, with the non-default rules taken off every net first
     - 5 minutes from the start of the script
     - 439,744 violations at 30% of the die, stopped

A full route counts about 18,000 violations after its whole first pass, so
both detailed routes were judged broken and stopped. We did not find why the
router counts so much over kept wires. The repair ECO therefore still routes
everything again.

Threshold-voltage ECO
---------------------

``flow/top/eco_vt.tcl`` (``make top-eco``) swaps cells between the SLVT, LVT
and RVT flavours of the same cell, which share footprint and pins, so no wire
changes. It ran on the fifth run's routed database in about a minute (three
threads), with the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - version
     - swaps
     - setup WNS (ps)
     - hold WNS (ps)
     - hold paths under 5 ps
   * - before
     - n/a
     - -109.9
     - -39.7
     - 319
   * - first version (commit 0ea3b85)
     - 914
     - -76.3
     - -38.0
     - 240
   * - with registers (commit f4cbfec)
     - 945
     - -76.3
     - -38.0
     - 220

The worst hold path (``fill_data`` into a weight staging register through
one RVT buffer) has no cell left to slow, and the worst setup path is the
fifth run's ``res_ready`` path, whose cells were already the fastest flavour.
A review of the first version found its faults V1 to V6 (design review,
Threshold-voltage ECO and result data placement); the second fixes V2, V5 and
parts of V1, V3 and V4.

The ECO variant's missing M2 shapes
-----------------------------------

On the eighth routed run the ECO variant signed off at setup -37.0 ps and hold
-21.6 ps (base: -109.3 ps and -32.0 ps), but LVS failed ``gds/wires``: six M2
shapes of the database, one more listed, were missing from the GDS, at
points such as 118.554, 86.283 um. The base variant passed the same item.
The GDS writer's log for the ECO variant held seven warnings that it had
joined a path "because of short-edged begin or end segments" on M2, one at
each missing shape (the first at 118.809, 86.283 um); the base variant's log
held none. The ECO session had run the extractor on the database it then
wrote, and the extractor re-encodes each net's wires; the written database
was 89 MB against the base's 71 MB.

The stage now reads the base variant's final SPEF, which describes the same
wires, and runs no extraction (commit 99f7742). On the same routed database:

.. code-block:: text

   [INFO FLW-0944] ECO before: setup -101.9 ps, hold -32.0 ps, 617 slew violations.
   [INFO FLW-0946] ECO: 760 cells swapped in all, no cell moved and no wire changed.
   [INFO FLW-0944] ECO after: setup -29.6 ps, hold -21.6 ps, 618 slew violations.

The GDS writer's log then held no joined path, and ``signoff run --only lvs``
on the variant passed ``gds/wires`` (6 of 7 items; the seventh is the
router's shorts of the base route, which the variant keeps). The figures are
the stage's own STA; ``make signoff`` now runs the stage and signs off its
variant.

Repair ECO with an incremental route
------------------------------------

``flow/top/eco_route.tcl`` repairs the routed top and routes only the nets
it touched. It reads the base variant's final SPEF, starts the global
router's incremental mode from the guides that the routed database holds
for every net (25,821 of 26,079 nets have guides and wires in the
seventeenth run's ``5_route.odb``), repairs, legalizes only new and changed
cells with every other cell held, ends the incremental route and runs the
detailed router, which keeps the wires of every untouched net. The database
is extracted in a session of its own (``flow/top/eco_extract.tcl``), and the
threshold-voltage ECO then runs on it. ``make top-eco`` runs the three
stages in turn. Both trials below started from the seventeenth routed run's
routed database (commit 61534d0) at 6 threads.

Wire capacitance. Before the trials, the routed wires of every tenth signal
net of that database (2,188 nets) were compared with the platform's layer
values for the same routed length per layer: the extraction reads 1.07
times the layer values on nets under 10 um, 1.18 and 1.15 times on nets of
10 to 30 and 30 to 60 um, and 1.02 times above 60 um. New and changed nets
are therefore estimated at 1.15 times the platform's capacitance
(``TOP_ECO_WIRE_CAP_SCALE``). The slew misses themselves come from length,
not from capacitance per micron: the result buffer registers' nets to their
``res_data`` port buffers span about 60 um and were routed 80 to 180 um
long, partly on M6 and M7 over the west tiles.

Trial e1: ``repair_design`` for slew. The stage's own figures
(``5_4_eco_route.log``, placement estimate for the new nets):

.. code-block:: text

   [INFO FLW-0925] ECO before: setup -75.6 ps (TNS -1346.1 ps) at slow; hold -9.1 ps slow, -5.8 ps fast; 371 slew and 0 load violations.
   [INFO RSZ-0038] Inserted 130 buffers in 161 nets.
   [INFO FLW-0925] ECO after setup repair: setup 0.4 ps (TNS 0.0 ps) at slow; hold 1.8 ps slow, 3.3 ps fast; 0 slew and 0 load violations.
   [INFO FLW-0927] ECO: 608 nets touched; the wires of 394 of them destroyed.
   [INFO FLW-0929] ECO: detailed route done after 2326 s.

The detailed router ended with no violation (9,940 after its first pass,
14,297 in a full route of the same design). Sign-off of the variant
(``build/signoff/neva_mac_e1``, not recorded) read setup -199.4 ps at SS on
``res_data[98]``, -167.0 ps on ``res_ready`` into the skid buffer, hold
-4.9 ps at FF (7 endpoints), 141 slew pins at SS (worst 1,097 ps at
``output2622/A``), port-register skew 57.5 ps (178 over); routing, LVS and
the deck passed. Cause, read from the path: ``repair_design`` put its
repeaters where the route crosses a tile, which has no rows, and the
legalizer took them to the next channel, up to 57 um off
(``wire12274`` at 113.5 um, on a net from 59.6 um to the pin at 0.4 um), so
the new nets ran back across the tile. The first version of the stage also
stopped once in setup repair: with the incremental route started from the
stored guides, a buffer removal left a net without a segment at its pin
(GRT-0703); buffer removal is now skipped there.

Trial e2: drivers sized up for slew, setup repaired by sizing and flavour
only, no buffer added except hold cells (the stage as committed, without
the resumption after DRT-1231, which this trial did not meet). The stage's
own figures:

.. code-block:: text

   [INFO FLW-0984] ECO slew pass 1: 209 nets over 288 ps at a load.
   [INFO FLW-0997] ECO: 209 driver sizings for slew; 5 nets still over the target after the second pass.
   [INFO FLW-0925] ECO after slew sizing: setup -75.6 ps (TNS -1271.1 ps) at slow; hold -9.1 ps slow, -5.8 ps fast; 52 slew and 0 load violations.
   [INFO FLW-0925] ECO after setup repair: setup 0.1 ps (TNS 0.0 ps) at slow; hold -0.2 ps slow, 0.7 ps fast; 57 slew and 0 load violations.
   [INFO FLW-0926] ECO: 331 new or changed cells.
   [INFO FLW-0998] ECO: 7 of the changed cells moved over 10 um in legalization, the farthest 81.5 um.
   [INFO FLW-0929] ECO: detailed route done after 4054 s.

The detailed router's passes: 8,628, 1,745, 1,248, 598, 455, 363, 261, 237,
199, 190, 148, 31, 5, 5, 1, 1, 0. Read on the extracted database, the
threshold-voltage ECO after it began at setup -161.1 ps, hold -3.9 ps and
166 slew violations (``5_4_eco_vt.log``), against -75.6 ps, -9.1 ps and 371
on the base. The trial ran twice: the first run stopped after its detailed
route, on a script edited while it ran, and wrote no database.

Sign-off of the trial's ECO variant (``build/signoff/neva_mac_e2``, not
recorded), against the seventeenth run's threshold-voltage ECO alone:

.. list-table::
   :header-rows: 1

   * - check
     - seventeenth run
     - trial e2
   * - setup at SS
     - -22.7 ps, 1 endpoint
     - -89.5 ps, 91 endpoints (``res_ready`` into ``skid_data[93]``)
   * - hold at SS / TT / FF
     - -5.1 / -6.1 / -7.6 ps (5, 6, 15 endpoints)
     - -0.9 / -0.3 / -2.1 ps (5, 1, 9 endpoints)
   * - slew over 320 ps at SS / TT / FF
     - 366 / 71 / 42 pins
     - 168 / 66 / 65 pins (worst 545 ps at SS)
   * - port-register skew at SS
     - 57.8 ps, 179 over
     - 58.4 ps, 177 over
   * - routing, LVS, deck
     - pass
     - pass

Slew at SS fell by half and hold by two thirds, but setup lost 67 ps on
the result buffer's paths, so the stage is not in the default chain.

Cause of the setup loss, read from the paths: the farthest move is
``place6487``, the BUFx6f that drives the result buffer's 58 load enables
(``net6486``). Sized up, it found no room in the west column channel with
every other cell held, and the legalizer put it at (113.5, 88.6) um, 81.5 um
from (58.7, 61.8) um, in the next column channel; its sinks at x about
55 um then saw 530 ps of slew, and ``res_data[249]`` missed setup by
83.7 ps. The next step is a check after legalization: a resized cell
that moved more than a few micrometres goes back to its size and place.

Clock flavours for the port-register window
-------------------------------------------

Sign-off holds every register on a port path within 47.15 ps (5% of the
period) of their mean clock arrival at each corner. On the seventeenth
routed run it missed at SS by 10.6 ps (57.8 ps, 179 of 2,692 port registers
over, all late: the result buffer at the far end of the west column
channel's tree net, the replay counters and the fill decoder's header
registers) and at TT and FF too; at SS one weight staging register, hung by
the tree builder straight on an upper net of the staging tree, sat 52.2 ps
early. ``flow/top/clock_flavours.tcl`` changes the flavour of tree cells on
the routed database, where footprint and pins stay and no wire changes
(doc/flow.rst, ECO stage). Both trials ran the threshold-voltage ECO
(``make top-eco``) on the seventeenth run's routed database (e5 at six
threads, e5c at one), with sign-off at six threads.

A probe first ran the step on the seventeenth run's final database with the
window at 40 ps and no limit on how far up the tree an early register's
cell is taken: 48 tree cells changed, and the port registers came within
-37.8 to +39.9 ps of their mean in the flow's own timing, but the staging
tree's cell above the early register and the one above that became RVT,
189 staging registers moved later, and hold at SS fell from -6.6 to
-21.2 ps, all of it fill inputs into those registers. An early register
now takes only the cell at its own clock pin.

Trial e5: the step as first committed (40 ps window, early registers one
level, the SDC read again once after the step). Trial e5c: a port register
whose data inputs miss the 5 ps hold margin counts as late too, the SDC is
read again before the step (the written SDC's reference register was
picked before routing), after each round of the step and after each kind
of flavour round, then the SPEF. The stage's own lines:

.. code-block:: text

   e5:  [INFO FLW-0979] ECO clock flavours: 48 tree cells changed; port registers from -46.7 to +42.5 ps of their mean 506.2 ps.
   e5:  [INFO FLW-0946] ECO: 241 data-path cells and 48 tree cells swapped in all, no cell moved and no wire changed.
   e5:  [INFO FLW-0944] ECO after: setup -1018.3 ps, hold -11.1 ps, 371 slew violations.
   e5c: [INFO FLW-0979] ECO clock flavours: 132 tree cells changed; port registers from -43.1 to +45.9 ps of their mean 502.8 ps.
   e5c: [INFO FLW-0946] ECO: 179 data-path cells and 132 tree cells swapped in all, no cell moved and no wire changed.
   e5c: [INFO FLW-0944] ECO after: setup -22.7 ps, hold -6.2 ps, 371 slew violations.

Trial e5's closing figure (setup -1018.3 ps) is not the design's: reloaded
from the written database and SDC, the same state read setup +0.9 ps, and
the seventeenth run's own ECO had closed at -669.1 ps in its session
against -22.7 ps at sign-off. With the SDC and SPEF read again after each
kind of round (e5c), the stage's closing figures match sign-off's setup
(-22.7 ps). Sign-off (``signoff run``, not recorded):

.. list-table::
   :header-rows: 1

   * - check
     - seventeenth run
     - trial e5
     - trial e5c
   * - port-register skew at SS / TT / FF
     - 57.8 / 53.1 / 52.4 ps (179, 91, 63 over)
     - 43.8 / 40.4 / 44.8 ps, none over
     - 44.4 / 40.5 / 45.3 ps, none over
   * - clock-pin slew at TT
     - 49.8 ps
     - 51.9 ps
     - 52.4 ps
   * - setup at SS
     - -22.7 ps, 1 endpoint
     - +0.9 ps
     - -22.7 ps, 1 endpoint
   * - hold at SS / TT / FF
     - -5.1 / -6.1 / -7.6 ps (5, 6, 15 endpoints)
     - -10.7 / -10.1 / -8.9 ps (6, 12, 18)
     - -4.3 / -4.8 / -6.5 ps (2, 2, 6)
   * - slew over 320 ps at SS / TT / FF
     - 366 / 71 / 42 pins
     - 366 / 72 / 42 pins
     - 366 / 72 / 42 pins
   * - routing, LVS, deck, static drop
     - pass
     - pass
     - pass

The clocks check passes at every corner in both trials; its only failing
item is the pending row for clocks, which sign-off asks to remove. The
window is met by 2 to 7 ps only, and the step judges it at SS alone (the
latest of the loaded corners), so FF, with 1.8 ps to spare in e5c, is the
tight corner. Every hold miss left is a fill input into a weight staging
register behind its one input buffer (``fill_data[386]`` into
``g_weight_stage[0].stage[386]``, clocked 26 ps after the mean at SS in
e5 and 21 ps in e5c). In
e5c the flavour rounds, now timed against the reference register that
sign-off picks, made ``hold9396`` on the ``weight_half`` to
``east_write[46]`` path RVT for a hold path through it, and setup there
stayed at -22.7 ps, where e5 had closed it; that path's weak buffer
(``place7903``, BUFx2, 226 ps) needs sizing, which only the repair ECO
does. The flow keeps e5c's version.

Repair ECO with the guard: trials e6 and e7
-------------------------------------------

Both ran ``make top-eco TOP_ECO_ROUTE=1`` on the seventeenth run's routed
database at eight threads, with the clock-flavour step first. An earlier
trial with the guard alone (e4) stopped at the guard's check once, when
three rounds were not enough, and was stopped in its second route when e6
took its place.

Trial e6 (clock-flavour step as in e5, guard sending a far-moved cell back
to its former master): the first start stopped at the guard's own check
(FLW-0917, ``_18743_`` still over 5 um from its place), because a cell sent
back in one round was legalized away again in the next (design review H9).
Started again with every cell sent back held, it reached the detailed
route and was stopped there once trial e7's changes were ready, so it has
no routed result. Its hold repair's table shows no buffers, which is not
the count of hold cells added (design review H10: trial e7's database holds
471 more than its base).

Trial e7 (the stage as in commit f20e122: the clock-flavour step with its
hold criterion, registers sized for slew, the guard stepping a cell down
one size before sending it back). The stage's own lines:

.. code-block:: text

   [INFO FLW-0979] ECO clock flavours: 132 tree cells changed; port registers from -43.1 to +45.9 ps of their mean 502.8 ps.
   [INFO FLW-0997] ECO: 214 driver sizings for slew; 6 nets still over the target after the second pass.
   [INFO FLW-0925] ECO after hold repair: setup -75.6 ps (TNS -1067.7 ps) at slow; hold 4.7 ps slow, 0.5 ps fast; 31 slew and 0 load violations.
   [INFO FLW-0925] ECO after setup repair: setup 1.3 ps (TNS 0.0 ps) at slow; hold 4.7 ps slow, 0.5 ps fast; 36 slew and 0 load violations.
   [INFO FLW-0926] ECO: 730 new or changed cells.
   [ERROR DPL-0036] Detailed placement failed.
   [WARNING FLW-0983] ECO: legalization stopped (DPL-0036); 5 resized registers sent back.
   [INFO FLW-0914] ECO guard round 1: of the changed cells moved over 5 um, 5 went back to their place one size smaller and 20 to their former master.
   [INFO FLW-0914] ECO guard round 2: of the changed cells moved over 5 um, 0 went back to their place one size smaller and 7 to their former master.
   [INFO FLW-0914] ECO guard round 3: of the changed cells moved over 5 um, 0 went back to their place one size smaller and 2 to their former master.
   [INFO FLW-0925] ECO after legalization and guard: setup -3.5 ps (TNS -8.2 ps) at slow; hold -8.0 ps slow, -38.2 ps fast; 129 slew and 0 load violations.
   [ERROR DRT-1231] Pin u_act_buffer.data\[10\]$_DFF_P_/SI does not have access point
   [INFO FLW-0919] ECO: detailed route stopped on a pin without access (DRT-1231); the wires of 1 more nets destroyed, route 1 of 3 again.
   [INFO FLW-0929] ECO: detailed route done after 4262 s.

The figures after legalization are the estimate's over a SPEF whose nets
the repair has split (the hold figure at the fast corner reads -38.2 ps
there and was not seen after routing in any earlier trial); the stage's
decisions rest on the figures before it. The first detailed route counted
10,242 and 1,996 violations after its first two passes and stopped at the
third on a scan input without access; the second, after that net's wires
were destroyed, counted 12,076 after its first pass and ended at 1,812
after twenty (636 shorts), 1,482 of them between x = 50 and 60 um, the west
column channel, 690 of those between y = 60 and 80 um, where the result
buffer's registers stand. The trial was stopped after the route: with the
registers sized, that channel cannot be routed. Register sizing is now off
(``ECO_SIZE_REGISTERS=0``); trial e8 runs the stage without it.

Trial e8 (the stage of commit d74ddb3: registers keep their size) changed
725 cells and met the guard in three rounds as e7 did; its detailed route
counted 10,123 and 1,697 violations after its first two passes and
stopped in the third on the same scan input without access
(``u_act_buffer.data[10]/SI``). Resumed in the same session, it counted
11,723 after its first pass and 1,736 after its tenth, falling by a few
a pass, and was stopped. So the resumption, not the registers alone,
left the routes of e7 and e8 unfinished. The detailed route now runs in a
session of its own from the global-route database and starts again from
it after such a stop, with the listed pins' nets freed
(``flow/top/eco_route_drt.tcl``, commit 6a18608). Trial e9 runs that
script on e8's global-route database, with e8's stopped pin listed.

Trial e9: the detailed route in a session of its own
----------------------------------------------------

Trial e9 ran ``flow/top/eco_route_drt.tcl`` on trial e8's global-route
database at eight threads, with e8's stopped pin listed, then the
extraction, the flavour ECO and the final stage as ``make top-eco
TOP_ECO_ROUTE=1`` does. The route did not stop; its passes counted 10,139,
1,686, 1,325, 694, 442, 341, 279, 201, 178, 156, 34, 15, 11, 11, 4, 4 and
2 four times, in 2,867 s. The flavour ECO after it:

.. code-block:: text

   [INFO FLW-0944] ECO before: setup -31.5 ps, hold 1.0 ps, 170 slew violations.
   [INFO FLW-0979] ECO clock flavours: 0 tree cells changed; port registers from -43.4 to +45.7 ps of their mean 503.1 ps.
   [INFO FLW-0944] ECO after: setup 0.1 ps, hold -0.0 ps, 170 slew violations.

Sign-off (``signoff run``, not recorded), against trial e5c, the current
flow's result on the same base:

.. list-table::
   :header-rows: 1

   * - check
     - trial e5c (flavour ECO only)
     - trial e9 (repair ECO with the guard, then flavours)
   * - setup at SS
     - -22.7 ps, 1 endpoint
     - -0.065 ps, 1 endpoint (``res_data[141]`` output)
   * - hold at SS / TT / FF
     - -4.3 / -4.8 / -6.5 ps (2, 2, 6 endpoints)
     - +4.3 / +3.8 / -0.4 ps (FF: 1 endpoint, ``fill_data[339]``)
   * - port-register skew at SS / TT / FF
     - 44.4 / 40.5 / 45.3 ps
     - 44.2 / 41.0 / 45.9 ps
   * - slew over 320 ps at SS / TT / FF
     - 366 / 72 / 42 pins
     - 168 / 59 / 54 pins (worst 577 ps at ``output2621/A``)
   * - router violations
     - 0
     - 2 (M3 spacing to VSS at 56.77, 72.90 um; M2 spacing to ``u_tile1``
       at 61.55, 155.91 um)
   * - LVS, deck, static drop
     - pass, pass, 2.07%
     - pass, pass, 2.07%

Setup and hold at SS and TT pass but for 0.065 ps on one output, and hold
at FF misses by 0.4 ps on one fill input; the routing check fails on the
two spacing violations. Of the 168 slew misses at SS, 73 are on nets
driven by INVx1 cells between the result buffer's registers and their
``res_data`` port buffers (``_12540_`` drives ``output2621``), 64 on the
result buffer's load-enable net ``net6486``, whose BUFx6f driver the guard
sent back to its former size, 27 on nets driven straight by registers,
which keep their size (``ECO_SIZE_REGISTERS=0``), and 4 on a hold cell's
net. Trial e10 applies the new step for
violations left (``eco_route_fix.tcl``) to e9's routed database and runs
the flavour ECO with a 3 ps setup margin.

Trial e10 ran the step for violations left (``eco_route_fix.tcl`` of
commit b281e88) on trial e9's routed database through a one-off driver
(load, fillers off, the step, fillers back). Its first pass freed only
``_10301_``, since the report escapes the brackets of ``tile_weight[9]``
and the lookup did not (fixed in commit 1eb5d0d, not run since), and the
router came back to the same two spacing violations at the same places
(5, then 2 for the remaining passes); the second pass began the same way
and the trial was stopped. The violation against VSS is the M3 access of
a cell pin beside a VSS stripe in the west column channel, and the other
is the M2 access to ``u_tile1``'s ``tile_weight[9]`` pin at the tile's
edge; routing their nets again does not move them.

Room in the row, splits and slew flavours: trials e11 to e17
------------------------------------------------------------

Trial e9's slew misses had three causes, read from its final database with
its SPEF (probes on the database, cells swapped in the probe only):

* the result buffer's INVx1 drivers of the ``res_data`` port buffers, 55 um
  west over the tiles: made the SLVT flavour in place, 16 of their 25
  nets met the 320 ps limit (577 to 423 ps at the worst), and all 25 did
  as INVx2 SLVT; the guard had sent their larger sizes back because the
  west column channel's rows are about 95% full (x 55.0 to 59.9 um, three
  to five free sites a row, one or two at a time), so no gap within 5 um
  held a larger size;
* the load-enable net ``net6486``: 58 sinks along 55 um of the channel,
  456 ps, and still 442 ps behind a BUFx12f, since most of its load is the
  sinks' pins at the far end of the wire;
* nets driven straight by registers: the psum buffer's read registers in
  the spine drive 66 um west (SDFHx2 met the limit, the SLVT flavour of
  SDFHx1 did not).

The repair ECO now makes room for a resized cell at its place by shifting
the cells beside it in its row (at most ten a side, each by at most the
growth), first for resized registers and then in the guard, and puts new
cells back within 15 um of where the repair put them the same way; nets of
8 or more sinks still over the target are split into groups of at most 16;
registers whose nets reach over 40 um are sized. The flavour ECO makes the
driver of a net over the limit its fastest flavour where that meets it.
Trials e11 to e15 and e17's first check ran ``eco_route.tcl`` alone on the
seventeenth run's routed database (7 or 8 threads) to read the guard:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - guard (round 1) and result
   * - e11
     - room on one side, new cells not guarded
     - 12 cells given room (16 shifted), 13 back at their former master;
       the four buffers splitting ``net6486`` legalized to y = 3 to 6 um,
       at the channel's south end, up to 34.6 um from their groups
   * - e12
     - room on either side or both
     - the same 13 back at their former master
   * - e13
     - new cells put back with room in their nearest row
     - 21 given room (47 shifted); 32 new cells still over 5 um, the split
       buffers among them (BUFx4f, eight sites)
   * - e14
     - unheld changed cells count as absent, former places kept free
     - 28 given room (41 shifted), 2 back at their former master
       (``_12535_``, ``place8084``); 33 new cells over 5 um, the split
       buffers among them
   * - e15
     - split cell BUFx2, ten cells a side, new cells in any row within 5 um
     - 25 given room (47 shifted); split buffers within 5 um; 25 new cells
       over 5 um, two hold cells 60 um off at the port strip
   * - e17 (check)
     - registers reaching over 40 um sized, given room before legalization;
       new cells within 15 um
     - 2 of 5 registers given room, 3 without (the psum buffer's read
       registers in the spine); 39 given room (97 shifted), 5 back at their
       former master, 27 new cells 5.0 to 13.4 um off; 1,673 nets touched
       (e11: 1,470)

Trial e16 ran ``make top-eco`` of commit e3761b2 (the step without register
room) at eight threads; legalization stopped once on the five resized
registers (DPL-0036) and sent them back. Its detailed route counted 13,436
and 923 violations after its first two passes (trial e9: 10,139 and 1,686)
and stopped in the third on ``u_act_buffer.data[10]/SI`` without access
(DRT-1231), as e7, e8 and e9's base had. It was stopped in its second route
when trial e17, the same flow with register room, was ready.

A probe ran the detailed router's pin access alone on e16's global-route
database: it found an access point for every standard-cell pin
(``stdCellPinNoAp = 0``), so the stop comes from the routes kept around the
pin, not from the pin's own access, and it cannot be found before the route.

Trial e17 ran ``make top-eco`` of commit b3a3a63 (register room, the
flavour ECO's slew round with the SDC and SPEF read again after it) at
eight threads on the seventeenth run's routed database. Its repair stage
split two nets with five buffers (``net6486`` in four groups, the fill
decoder's ``weight_half`` register net ``_05209_`` behind one) and touched
1,673 nets. The detailed route stopped on the same scan input without
access in its third pass (DRT-1231) and, started again with that pin's net
freed, counted 12,902, 824, 571, 103, 26 and 0 violations in 1,796 s. The
flavour ECO after it:

.. code-block:: text

   [INFO FLW-0944] ECO before: setup -186.4 ps, hold -12.7 ps, 158 slew violations.
   [INFO FLW-0803] ECO slew: 46 nets over 320 ps at a load; 18 drivers made faster and kept, 28 left as they were.
   [INFO FLW-0944] ECO after slew flavours: setup -186.4 ps, hold -12.7 ps, 136 slew violations.
   [INFO FLW-0944] ECO after: setup -118.3 ps, hold -5.4 ps, 120 slew violations.

Sign-off (``signoff run``, not recorded) read SIGNOFF FAIL: routing passes
(its pending row, written for trial e9, now fails as stale), slack and
electrical open, goals open (the misstated die-area limit):

.. list-table::
   :header-rows: 1

   * - check
     - trial e9
     - trial e17
   * - setup at SS
     - -0.065 ps, 1 endpoint
     - -119.0 ps, 32 endpoints (``fill_valid`` into the first weight
       gate's enable, through the ``weight_half`` split); TT -14.7 ps
   * - hold at SS / TT / FF
     - +4.3 / +3.8 / -0.4 ps
     - -2.6 / -3.5 / -5.2 ps (``fill_data[386]`` into
       ``g_weight_stage[0].stage[386]``; FF 2 endpoints)
   * - port-register skew at SS / TT / FF
     - 44.2 / 41.0 / 45.9 ps
     - 44.2 / 41.3 / 46.1 ps
   * - slew over 320 ps at SS / TT / FF
     - 168 / 59 / 54 pins
     - 120 / 74 / 79 pins
   * - router violations
     - 2 (spacing)
     - 0
   * - LVS, deck, static drop
     - pass, pass, 2.07%
     - pass, pass, 2.07% (VSS; VDD 1.91%)

Of the 120 slew pins at SS, 80 are on the ``weight_half`` split's net (its
buffer, made BUFx4f SLVT by the repairs, drives 15 sinks from x = 22 to
146 um), 31 on INVx1 drivers of ``res_data`` port buffers (``_12595_``,
whose net e9 did not list, at 610 ps: its route changed with the shifted
cells around it), and 9 on the psum buffer's read registers that found no
room. The load-enable net ``net6486`` and the 73 INVx1 pins of e9 are gone
but for those 31. The split of a register's net of 15 sinks into one group
only added a stage and cost the setup; the repair stage now splits only
nets of more than 16 sinks not driven by a register (commit 41e21e7,
trial e18).

Trial e18 ran ``make top-eco`` of commit 39019dc (splits only of nets of
more than 16 sinks not driven by a register) at eight threads; its first
start stopped on a script error in the split's register test and was
started again. Its repair stage split ``net6486`` alone (four BUFx2), gave
2 of 5 resized registers room, and read setup -4.2 ps, hold +5.7 / +0.5 ps
at SS / FF and no slew miss before its route. The detailed route stopped on
the same scan input in its third pass and, started again, counted 14,187,
929, 643, 60, 6, 6 and 0 violations in 1,943 s. The flavour ECO after it:

.. code-block:: text

   [INFO FLW-0944] ECO before: setup -178.1 ps, hold -13.4 ps, 97 slew violations.
   [INFO FLW-0803] ECO slew: 43 nets over 320 ps at a load; 12 drivers made faster and kept, 31 left as they were.
   [INFO FLW-0944] ECO after: setup -130.6 ps, hold -6.0 ps, 64 slew violations.

Sign-off (``signoff run --record`` from the repository, figures in
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - check
     - trial e9
     - trial e18
   * - setup at SS
     - -0.065 ps, 1 endpoint
     - -130.6 ps, 5 endpoints (TNS -390.3 ps); output setup -65.0 ps on
       ``fill_ready``; TT -8.6 ps
   * - hold at SS / TT / FF
     - +4.3 / +3.8 / -0.4 ps
     - -3.4 / -4.2 / -6.6 ps (``fill_data[386]`` into
       ``g_weight_stage[0].stage[386]``)
   * - slew over 320 ps at SS / TT / FF
     - 168 / 59 / 54 pins
     - 64 / 37 / 26 pins
   * - router violations
     - 2 (spacing)
     - 0
   * - LVS, deck, static drop, port-register skew
     - pass
     - pass

Routing is clean and the slew misses fell by 104 pins at SS, but setup
lost 130 ps on five fill decoder endpoints. The worst path runs from
``u_fill_decoder.weight_half`` through its buffers to the AO21x1
``_15560_``, which drives its net to the base run's hold cell
``hold9436`` at ``u_weight_buffer.east_write[38]``: 555 ps of slew at the
hold cell's input and 241 ps through it. Next are ``fill_valid`` into the
weight gates' enables, through the SLVT input buffer ``input1281`` that
drives 113 um from the west edge and an AND3 that the repair sized from x2
to x4 (206 ps at SS), and the ``fill_ready`` output, whose BUFx3
``place6749`` drives 113 um to its port buffer (850 ps of slew). The
repair stage read setup -4.2 ps and no slew miss before its route, so
these nets came out of the route slower than their estimate. On the worst
path the AO21x1 ``_15560_`` stands 0.6 um from its place in e9 (a row up),
so its net was routed again, and it now loads the cell with 40.9 fF
against 18.1 fF in e9; the wire to ``hold9436`` takes 112.2 ps against
14.7 ps (probes of that endpoint on both final databases with their SPEF).
Which of the stage's changes moved the other two nets was not isolated. Trial e9, from trial e8's global-route database with the
previous stage, had met these paths; it is not a run from a clean start.

Former guides for rerouted nets: trials e19 to e22
--------------------------------------------------

What moved the nets of trial e18 was found by comparing the routed length of
each signal net in the base database (``5_0_routed``) with e18's routed
ECO database (a probe over both databases with the database's Python
interface; not a project script). 78 nets were over 50 um longer. Their
global-route guides told why: of the 741 nets that the incremental global
route routed again, 212 came out more than 25% plus 10 um longer than their
guides in the full route, 103 over 100 um longer, out over M7 as far as
the die's south edge (``net6748``, the ``fill_ready`` output's net: guides
from y = 105-111 um to y = 3-132 um; wire 137 -> 458 um). The full route
left the global router's grid over capacity in the west half (see
``flow/top/pre_global_route.tcl``), so the incremental route took each net
it routed again round the full edges, and the detailed router followed
those guides. The AO21x1 ``_15560_`` on e18's worst path had only been
made SLVT, yet it was legalized two rows away with the resized cells and
its 68 um net on M6 came back 210 um long over M2 to M7.

Commit 3b52bcb holds such a cell in place with its wires (FLW 811) and,
after the incremental route, gives a rerouted net its former guides back
where its new ones are more than 25% plus 10 um longer and its pins lie
within 6 um of the former ones (FLW 812; the detailed router joins a pin
that moved to the guides). The net's own wire is gone, so its former
tracks are free for the detailed router.

Trial e19 ran ``make top-eco`` of commit 3b52bcb (one repair pass) on the
seventeenth routed run at eight threads. 9 cells were held as flavour
swaps; 166 rerouted nets came out over the growth limit, 159 got their
former guides back (21,127 um of guides fewer), and 7 kept the new ones,
a pin being over 6 um from the former guides. The detailed route stopped
on ``u_act_buffer.data[10]/SI`` (DRT-1231) as in e18 and, started again, counted 9,078, 1,312, 920, 162,
49, 6, 6 and 0 violations. The same probe over e19's databases: no net
grew by more than 21.3 um (``net983``, 124.0 -> 145.3 um), against
+320.8 um in e18. The flavour ECO after it:

.. code-block:: text

   [INFO FLW-0944] ECO before: setup -8.9 ps, hold -12.9 ps, 15 slew violations.
   [INFO FLW-0944] ECO after: setup -4.4 ps, hold -6.0 ps, 12 slew violations.

Sign-off of e19 (``signoff run`` on its final database, from a copy of the
repository, so that the lock item read N/A and the record item compared
with e18's figures):

.. list-table::
   :header-rows: 1

   * - check
     - trial e18
     - trial e19
   * - setup at SS
     - -130.6 ps, 5 endpoints; output ``fill_ready`` -65.0 ps; TT -8.6 ps
     - -6.2 ps, 2 endpoints (TNS -9.5 ps), ``fill_valid`` into the weight
       gate's and the activation gate's clock-gate enables; TT met
   * - hold at SS / TT / FF
     - -3.4 / -4.2 / -6.6 ps
     - -5.4 / -5.8 / -7.0 ps, ``fill_data[386]`` into
       ``g_weight_stage[0].stage[386]`` (no hold cell on the path; the
       capture clock runs through the RVT ``clkbuf_3_1_0`` of design review
       K6)
   * - slew over 320 ps at SS / TT / FF
     - 64 / 37 / 26 pins
     - 12 / 6 / 4 pins, all driven by registers: the psum buffer's read
       registers ``read_data[84]``, ``[89]``, ``[90]`` (no room for a
       larger size in the spine, worst 543 ps at ``_13065_/A``),
       ``weight_half``'s buffers ``place7903``, ``place7906``,
       ``place7908``, and two scan inputs in the weight buffer
   * - router violations
     - 0
     - 0
   * - LVS, deck, static drop, port-register skew
     - pass
     - pass

Trial e19's figures went into ``runs/signoff.csv`` with ``signoff run --record``
from the repository on the same database:

.. code-block:: text

   figures: ... setup_slack_ns=-0.006195 hold_slack_ns=-0.00697 timed_endpoints=26986 ...
   SIGNOFF OPEN neva_mac (not signed off): 26 passed; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on e19's final database: SLVT share 4.14% (1,021 of 24,669
cells; pass); scan flush through all 16 chains (pass); flat timing fails
on top-level paths (func SS setup -0.2 ps on ``fill_valid`` into the
weight gate's enable, the port budget here counting from the mean over
the tiles' registers as well; hold -9.9 ps at SS and -9.6 ps at FF on
``fill_data[386]``) and is met across the tile boundary (setup +77.6 ps
into the tiles at SS, hold +16.8 ps out of them at FF).

Trial e20 ran the repair stage a second time on e19's routed database and
its extraction (``make top-eco TOP_ECO_FIRST_PASS=2 TOP_ECO_PASSES=2`` of
the working tree after commit 3b52bcb, whose first pass is e19; eight
threads), so that the repair would read the wires of e19's route. The
second repair started from setup -8.9 ps, hold -12.9 / -8.9 ps at SS / FF
and 15 slew misses; it sized 21 drivers for slew, split ``net6524`` (34
sinks) behind three BUFx2 and sized its driver ``place6525`` to BUFx24,
inserted 13 hold cells and read setup +4.2 ps and hold +3.4 / -1.3 ps
before its route; 7 changed cells went back to their former master in the
guard, among them the input buffer ``input836``. No rerouted net came out
longer than the growth limit, and the largest routed growth was 2.2 um.
The detailed route counted 2,392, 328, 205, 47, 13, 3, 3 and 0 violations
without a stop. The flavour ECO after it:

.. code-block:: text

   [INFO FLW-0944] ECO before: setup -10.3 ps, hold -12.9 ps, 53 slew violations.
   [INFO FLW-0944] ECO after: setup -10.3 ps, hold -6.2 ps, 50 slew violations.

Worse than e19 (-4.4 ps, -6.0 ps, 12 by the same count). Sign-off of
e20 (from a copy of the repository, as e19's) read setup -10.2 ps at SS on
the same two clock-gate enables, hold -4.0 / -4.8 / -6.4 ps at SS / TT /
FF on ``fill_data[386]``, and 50 / 39 / 39 slew pins; routing and LVS
passed. A probe on e20's final database with its SPEF: 37 of the slew pins at SS are sinks of
``net6522`` (51 pins), whose driver ``place6523`` the second pass had
sized from BUFx4 to BUFx6f, at up to 360 ps; setup at SS is -10.3 ps from
``fill_valid`` into the activation gate's enable through ``place6547``,
and -0.8 ps into the weight gate's. Why the larger driver left a slower
net was not isolated. ``make top-eco`` keeps the second pass
(``TOP_ECO_PASSES=2``) but runs one by default.

The hold miss was traced with probes on e19's databases and their SPEF:
``fill_data[386]`` into ``g_weight_stage[0].stage[386]`` read -3.7 ps at
FF (-5.1 ps at SS) on the base database and -8.9 ps (-12.9 ps) on the
repair stage's routed database, where the clock-flavour step had made the
staging tree's ``clkbuf_3_1_0`` RVT (design review K6). The port buffer
``input1086`` drives the register with no hold cell and keeps its size,
although the stage's hold repair had started from this endpoint (-13.1 ps)
and reported every endpoint at +0.47 ps or more at its end. Trial e21
ran e19's chain with a second hold repair after the setup repair and was
stopped after its repair stage: the second repair found 16 endpoints
under the 10 ps margin, none under +0.47 ps, and changed nothing; the
change was taken out again. A probe that ran the stage's script on the
base database up to its setup repair, reporting this endpoint after each
repair, showed why (design review R10): before the hold repair it read
-13.1 ps at SS; after it, with no change on the path, +15.5 ps at FF,
since the port buffer's net was now timed from the placement estimate
(33.8 ps of wire at FF) instead of the routed SPEF (14.6 ps, probe on
e19's routed database). The resizer drops a net's routed parasitics when
it changes a cell on that net.

Trial e22 tried the remedy: after each repair the estimate was made again
and the routed parasitics read again from a part of the SPEF that held
only the nets whose pins were as before (a first start left the clock
nets out of that part, which put hold at -50.5 ps at SS, and was stopped).
After the splits it read 26,076 nets so, 5 from placement, and the
figures stayed as before (hold -13.1 / -9.1 ps at SS / FF); after the
first hold repair 945 nets had new pins and the session read hold
-39.4 / -50.1 ps, the second hold repair changed nothing, and the setup
repair ended at -16.3 ps. The placement estimate alone reads hold -39.1 ps
at FF on the base database (probe), so the nets left to it after the
repair are timed too badly for the next repair to work from. The trial
was stopped after its repair stage and the change taken out again
(design review R10).
