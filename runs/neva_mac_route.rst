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
