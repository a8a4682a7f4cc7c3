neva_mac clock tree
===================

The top's tree drives 5,240 registers outside the clock gates, the 1,569 behind
the five gates, the 22 SRAM clock pins and the eight tile clock pins, whose
Liberty views carry the tiles' own insertion delay. The tree builder puts the
tiles and the gates on a macro tree from the clock port, and the registers on a
tree of their own. The SRAM clock pins are taken off the net before the build
and hung on the register tree afterwards. Figures are at SS with placement
parasitics, from the report that ``flow/top/clock_gate_arrivals.tcl`` prints
in the tree stage (``build/top/logs/asap7/neva_mac/base/4_1_cts.log``).

What went wrong first
---------------------

* With the SRAMs hung level with the leaf buffers, their clock pins arrived at
  480 to 518 ps against a register mean of 453 ps. That took up to 65 ps from
  the read paths and added it to the write pins' 50 ps hold.
* The gates sat among their registers, at the root of a 512-register subtree,
  and were clocked about 230 ps ahead of them. Their enables come from
  ``fill_valid`` in the same cycle, and the gating check of the act gate
  failed by 222 ps before repair and 45 ps after it.
* Hold repair then stopped on RSZ-0060 after 6,374 buffers, because the
  platform bars the delay cells (``*xp*``) and the default buffer share was
  used up.

A gate per 64 registers was tried in the RTL. The tree builder then had 41
sinks on its macro tree and clocked the gated registers between 90 ps early
and 104 ps late (register mean 500 ps), so that change was taken back.

What was done
-------------

* The four fill decoder gates are held beside ``fill_valid`` before global
  placement (``flow/top/port_place.tcl``), next to the clock port. The enable
  path is short, and the gated subtrees reach their registers from there.
* After the tree, each gate whose registers are more than 15 ps ahead of the
  ungated mean gets a BUFx4 at its clock pin, one a round
  (``delay_early_clock_gates``). Six buffers were placed. This also gives the
  enables that much more time.
* The SRAMs hang one level above the leaf buffers (``flow/top/cts_post.tcl``).
* Hold repair may use the HB delay cells, and up to 40% of buffers.

.. list-table::
   :header-rows: 1

   * - tree
     - gated registers against the mean
     - SRAM clock pins
     - setup after repair
     - hold after repair
   * - first, gates among their registers
     - -47 to +25 ps (mean 453 ps)
     - 480 to 518 ps
     - -45 ps (act gate enable)
     - stopped, RSZ-0060 after 6,374 buffers
   * - a gate per 64 registers
     - -90 to +104 ps (mean 500 ps)
     - not read
     - not run
     - not run
   * - gates beside the port, SRAMs a level up
     - -52 to +11 ps (mean 457 ps)
     - 429 to 472 ps (mean 450 ps)
     - -23.3 ps (weight gate enable)
     - +15.0 ps
   * - and delay buffers at early gates
     - -15 to -1 ps (mean 472 ps)
     - 429 to 472 ps (mean 450 ps)
     - +2.2 ps
     - +14.0 ps, 4,590 hold cells

Hold repair placed 4,590 cells, mostly HB delay cells. The fill, result and
pass-through inputs need hold delay against a zero external minimum with 5%
OCV on a 470 ps tree, and so do the shift paths of the chains.
