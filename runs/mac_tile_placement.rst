mac_tile: synthesis choice and first placement
==============================================

The tile was taken from the RTL through detailed placement at 943 ps on 8
threads (``make tile-place``), with scan flops swapped in at the floorplan,
the clock gates kept and the P, A and D registers of all 16 units placed in
bit slices before global placement.

Synthesis
---------

The first synthesis used the ABC delay script (``ABC_AREA = 1``) with LVT and
SLVT both open to ABC. It gave 36,253 cells and 3,980 um2, and ABC mapped 38%
of the cells to SLVT, which is over the specification's 28%. We then ran three
more synthesis trials, about a minute each:

.. list-table::
   :header-rows: 1

   * - ABC script
     - Vt open to synthesis
     - cells
     - area (um2)
     - SLVT
   * - delay (``ABC_AREA = 1``)
     - LVT, SLVT
     - 36,253
     - 3,980
     - 38.2%
   * - delay (``ABC_AREA = 1``)
     - LVT
     - 35,517
     - 3,927
     - 0%
   * - default
     - LVT, SLVT
     - 22,273
     - 2,748
     - 25.2%
   * - default
     - LVT
     - 22,289
     - 2,740
     - 0%

We kept the default script with LVT only in synthesis (``flow/tile/synth.tcl``
adds SLVT to the synthesis dont-use list). SLVT stays in the libraries, so the
repair steps can still swap it in on a path that needs it. The delay script
would have grown the tile by 45% over the planned 48 x 95 um, and the last row
met timing at placement with margin, so it was not needed.

Placement
---------

The core was sized from that netlist at 58% (see the floorplan comment in
``flow/tile/config.mk``). The worst setup path at detailed placement runs from
a weight input register through a 14 x 8 multiplier into P::

  Startpoint: weight_q[22]$_DFF_P_
  Endpoint: g_row[3].g_col[2].u_unit/p_reg[20]$_DFF_P_
                                  858.39   data arrival time
                                  890.82   data required time
                                   32.43   slack (MET)

The accumulate loop (A through the preload mux and the 34-bit add back to A)
has 299 ps of slack, and the checker paths 297 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 22,289 (2,739.5 um2)
   * - cells at detailed placement, without taps
     - 22,065 (2,853.2 um2)
   * - die, core
     - 51.84 x 101.52 um, 49.68 x 99.36 um
   * - utilization (cells over core)
     - 57.8%
   * - SLVT share
     - 0%
   * - setup WNS, TNS (SS, 5% OCV, 28 ps)
     - +32.4 ps, 0
   * - hold WNS, TNS (FF, ideal clock)
     - -0.5 ps, -3.8 ps (14 endpoints, left to the tree step)
   * - sliced registers within one row of their slot
     - 1,421 of 1,424 (99.8%)
   * - scan chains
     - 2 x 860 flops
   * - run time, synthesis to detailed placement
     - 4 min 17 s (8 threads)
   * - CI run, RTL to global placement with checks
     - 3 min 56 s (8 threads)

Supply connections
------------------

The first CI run of the supply check failed on the globally placed database::

  CI FAIL supply: place1878/VDD is unconnected
  CI FAIL supply: 1551 more supply pins are unconnected

Port buffers and the placer's repair buffers are created after the power grid,
and nothing in the stock placement steps connects them. The detailed placement
database had the same 1,556 open pins. ``global_connect`` now runs after
global placement and again before detailed placement, and the check passes.

Not yet run
-----------

The clock tree step was run once to try the post-tree hook, and is not part of
this record's figures. It met setup by 0.3 ps and hold by 7.5 ps after repair
(586 hold buffers), but the ungated input registers were clocked about 57 ps
later than the gated P registers they feed, which that slack pays for. The tree
balance is open. Routing, extraction and sign-off timing have not been run.
