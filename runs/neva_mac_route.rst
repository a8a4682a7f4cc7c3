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

.. image:: neva_mac_routed.png
   :width: 480
