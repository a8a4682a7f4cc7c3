Integration notes
=================

Neva-MAC is delivered as one top-level block, ``neva_mac``, that contains
eight copies of the hardened tile ``mac_tile`` and 14 SRAM macros. The ports,
their protocols and the reset sequence are in the Neva-MAC interface
document. These notes cover what chip integration needs beyond that.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from a routed
database of each level. Nothing in it is committed.

.. list-table::
   :header-rows: 1

   * - view
     - tile (``mac_tile``)
     - top (``neva_mac``)
   * - GDS
     - ``mac_tile.gds``
     - ``neva_mac.gds`` (tiles as instances)
   * - LEF abstract
     - ``mac_tile.lef``
     - ``neva_mac.lef``
   * - netlist
     - ``mac_tile.v``
     - ``neva_mac.v`` (tiles as instances)
   * - Liberty
     - ``mac_tile_ss.lib``, ``mac_tile_ff.lib``
     - none
   * - SPEF
     - ``mac_tile.spef``
     - ``neva_mac.spef``
   * - SDC
     - ``mac_tile_func.sdc``, ``mac_tile_shift.sdc``
     - ``neva_mac_func.sdc``, ``neva_mac_shift.sdc``
   * - slicing
     - ``slice_slots.tsv`` and the report of ``scripts/slice_report.tcl``
     - none

The tile's Liberty views are written one corner to a session, from an SDC
without a driving cell, because with several corners loaded the fast view gets
the slow clock-to-output and hides hold misses at the top.

Physical
--------

* Tiles route on M1 to M5 and carry their supply pins on M5. The top routes
  signals up to M7, and M8 and M9 carry power only.
* The pass-through bus enters the north edge and leaves the south edge on
  M7, bit i of ``pt_out_data`` below bit i of ``pt_in_data``. Its single
  register stage sits in the row channel.
* Fill, result, error, scan, clock and reset pins are on the west edge, on
  M4 and M5.
* The top's grid is an M8/M9 mesh. Until the bump map is fixed, the IR-drop
  figures use assumed bumps on a 50 um pitch for each rail, each modelled as
  feed points along the M9 straps under a 16 um pad, as listed under
  ``power.sources`` in ``signoff/neva_mac.toml``. The real bump map must be
  put there before a release.

Timing
------

* One clock, ``core_clk``, at 943 ps. All port budgets are counted from the
  mean clock arrival at the port registers, as the limits state.
* ``rst_n`` is asynchronous. It goes only into the two-flop synchronizer and
  is constrained by a maximum delay with no hold check.
* The SRAM views are typical only, so every figure that rests on them
  (macro clock-to-output, setup and power) is an estimate. The sign-off
  timing derates them by 10%.

Test
----

* ``scan_en`` = 1 selects shift at 5.0 ns. There are 16 chains from
  ``scan_in[i]`` to ``scan_out[i]``. Each is a top segment followed by one
  tile chain, with a lockup latch at the tile boundary.
* ASAP7's scan flop has only an inverted output, so each flop inverts the
  shifted bit. ``scripts/scan_flush.sh`` accounts for it.

Safety engine
-------------

* ``err_flag`` and ``err_replay_count`` are sticky until a CONFIG packet
  clears them or Neva-MAC is reset.
* A reset of Neva-MAC alone leaves the pass-through running, so the vector
  unit's return bus can stay live.
* Fault injection (FAULT packets) lets the safety engine test the checkers
  in the field. A mode-1 fault with a replay limit of at least 1 must return
  fault-free results and add exactly one replay.
