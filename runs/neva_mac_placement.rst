neva_mac placement at 943 ps
============================

The top was run from the RTL through detailed placement with ``make top-place`` on the
tile's views from ``build/tile/views`` (placed tile, SS and FF). Timing is read by
``make top-timing`` in functional mode with ideal clocks, placement parasitics, 5% OCV and
the 28 ps setup uncertainty. A full run takes under five minutes on six threads.

Port buffers far from their pins
--------------------------------

The first run met setup (WNS +13.1 ps) but left six slew misses on port nets::

  output2360/A   320.00  353.37  -33.37 (VIOLATED)
  output2361/A   320.00  335.89  -15.89 (VIOLATED)

The west tiles reach the die edge, so no row lies near the fill, result and scan pins.
``buffer_ports`` then placed the result outputs' buffers in the row channel about 100 um
from their pins, and the wire between buffer and pin ran over a tile where repair cannot
add a repeater. We added a 2.16 um port strip along the west edge. Alone it changed
nothing (WNS +6.2 ps, nine slew misses), because global placement still pulled the buffers
towards their logic. Moving every port buffer into the strip after global placement
cleared the slews, but the res_ready input buffer then drove 110 um of wire on chip and
WNS fell to -42 ps. The flow now moves only the output buffers to their pins and leaves the
input buffers by their logic, where the outside driver takes the wire. The pass-through
flops, the inverter that makes their Q and both port buffers sit in the row channel under
their pins.

Activation macros facing a wall
-------------------------------

The picture showed the activation macros' pin edge 1 um from the back of the west weight
stack. The spine columns had been shared out by fixed fractions, which left the centre
column 12.5 um wide. The floorplan check only looked for rows and cells in the keep-outs,
so it passed. The check now also fails when a macro lies in another macro's keep-out::

  FAIL keepouts: 2 intrusions, first u_weight_buffer.g_bank\[0\].u_west.u_macro in the keep-out of u_act_buffer.g_bank\[0\].u_sram.u_macro

Each logic column in front of a pin edge is now sized from the two keep-outs that meet there
plus a few rows (3.78 um), the centre column takes the rest (14.64 um), and the activation
macros stand against the east weight stack with their pins facing the wider side.

Legalization and edge rails
---------------------------

With the new columns, detailed placement failed on two repair buffers that repair had put
over tile 1 and tile 3 (DPL-0036). The legalizer may now move a cell 60 um sideways and
30 um up or down, enough to reach a channel or the spine from anywhere over a tile. The
power grid dropped the M1 to M2 vias of the rails on the south die edge (PDN-0195), which
left the bottom row's VSS rail floating. The rows along the south and north edges are now
removed, and ``check_power_grid`` passes on VDD and VSS of the placed top.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (SS)
     - TNS
     - slew misses
     - note
   * - first run
     - +13.1 ps
     - 0
     - 6
     - port buffers in the row channel
   * - port strip
     - +6.2 ps
     - 0
     - 9
     - buffers still by their logic
   * - all port buffers at pins
     - -42.3 ps
     - -1972 ps
     - 0
     - res_ready buffer drives 110 um
   * - output buffers at pins
     - -39.3 ps
     - -39.3 ps
     - 1
     - one fill header path
   * - final
     - +3.4 ps
     - 0
     - 0
     - new spine columns, RTL of 19:17

The RTL changed between the fourth and the final run, so those two figures are not a like
for like comparison. Final figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 302.40 x 211.68 um (ratio 1.43)
   * - utilization (own cells and SRAMs over die less tiles)
     - 53.2%
   * - cells (no taps)
     - 19,428, SLVT 665 (3.4%)
   * - setup WNS, TNS at SS
     - +3.4 ps, 0 ps
   * - hold WNS at FF before the tree
     - -27.9 ps, 441 endpoints
   * - floorplan check
     - 44 passed, 0 failed

Worst setup path, from the result port's ready input into the output register::

  425.0  425.0 v input external delay
   51.6  476.6 v res_ready (in)
   48.6  525.3 v input1795/Y (BUFx2_ASAP7_75t_L)
   ...
   37.4  916.5 v u_result_unit.res_data[93]$_DFFE_PP_/D

Not checked
-----------

The hold misses before the tree are mostly ``psum_in`` registers behind the tile outputs
(272), whose FF view gives a clock-to-output of -17 ps with ideal clocks, and SRAM write
pins with their 50 ps hold. They are left to the repair after the tree. A trial of the tree
stopped with RSZ-0060 after 6,393 hold buffers: the registers behind the five clock gates
(pass-through data, activation and weight staging) are clocked up to 370 ps after the rest.
That run is not part of these figures. Routing, IR drop and DRC were not run.
