Integration notes
=================

Neva-MAC is delivered as one hard block, ``neva_mac``, of 302.4 x 211.68 um
on ASAP7. It contains eight copies of the hardened tile ``mac_tile`` (51.84 x
101.52 um) and 14 SRAM macros, and runs on one clock of 943 ps. The ports,
their protocols and the reset sequence are in the Neva-MAC interface
document. These notes give the chip integration team what it needs beyond
that: the views, the boundary as built, and what has not been met or run.

The block is not signed off. Release 1.0 (commit d526841) was built by one
``make signoff`` from a clean checkout. The tile reads ``SIGNOFF PASS`` and
rebuilt to its recorded figures. The top, its ninth routed run with the
threshold-voltage ECO, reads ``SIGNOFF FAIL``: setup misses by 80.8 ps at SS
and hold by 44.3 ps at FF on paths into port registers, port-register skew is
93.8 ps against 47 ps, and its detailed route left 40 violations and 5 shorts
in the west row channel, so routing and LVS fail. Its static drop passes. The
hand-off views and the figures below come from that release run unless a
figure names another run.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff`` (or the folder given
as ``HANDOFF=...``) after ``make signoff``. Nothing in that folder is
committed. It reads the final database of each level and the two sign-off
runs (``HANDOFF_TILE_RUN`` and ``HANDOFF_TOP_RUN``, by default the folders
that ``make signoff`` writes). A missing input stops the target.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
     - run and commit
     - estimate
   * - ``mac_tile.gds``
     - tile layout
     - flow's final stage
     - tile, routed run 3
     - no
   * - ``mac_tile.lef``
     - tile abstract, signal pins on M4 and supply pins on M5, M1 to M5
       obstructed
     - ``flow/tile/write_views.tcl``
     - tile, routed run 3
     - no
   * - ``mac_tile.v``
     - tile netlist with scan stitched
     - flow's final stage
     - tile, routed run 3
     - no
   * - ``mac_tile_ss.lib``, ``mac_tile_ff.lib``
     - tile timing models at SS (0.63 V, 100 C) and FF
     - ``flow/tile/write_views.tcl``, from the routed database and its
       extracted parasitics
     - tile, routed run 3
     - no, the tile holds no SRAM
   * - ``mac_tile_ss.spef``, ``mac_tile_ff.spef``
     - tile parasitics
     - sign-off extraction
     - tile, routed run 3
     - no
   * - ``neva_mac.gds``
     - top layout with the tile's layout merged
     - flow's final stage
     - top, ninth routed run (release 1.0), commit d526841
     - no
   * - ``neva_mac.lef``
     - top abstract
     - ``flow/top/write_abstract.tcl``
     - top, ninth routed run (release 1.0), commit d526841
     - no
   * - ``neva_mac.v``
     - top netlist, the tiles as instances ``u_tile0`` to ``u_tile7`` of
       ``mac_tile``
     - flow's final stage
     - top, ninth routed run (release 1.0), commit d526841
     - no
   * - ``neva_mac_ss.spef``, ``neva_mac_ff.spef``
     - top parasitics, top-level nets only
     - sign-off extraction
     - top, ninth routed run (release 1.0), commit d526841
     - no, but timing read with them is an estimate on every SRAM path
   * - ``*_func.sdc``, ``*_shift.sdc``
     - the committed constraints of each mode, both levels
     - ``constraints/``
     - commit of the checkout
     - the top's derate the SRAMs' typical delays by 10% either way
   * - ``*_func_ss.sdc`` and the like
     - the same constraints as sign-off read them at SS and FF
     - sign-off timing
     - the run of each level above
     - as above
   * - ``*_scan_chains.tsv``
     - scan chain order, both levels
     - scan stitching
     - the run of each level above
     - no
   * - ``slice_registers.tcl``, ``slice_report.tcl``, ``slice_slots.tsv``,
       ``slice_report.txt``
     - slicing script, report script, slots, and the report on the placed
       tile (1,422 of 1,424 registers within one row, 99.9%)
     - ``scripts/slice_report.tcl``
     - tile, routed run 3
     - no
   * - ``MANIFEST.tsv``
     - each file's size, SHA-256, source and made-by, and the checkout's
       commit
     - ``scripts/handoff_manifest.py``
     - at each build
     - no

The tile's routed run 3 was rebuilt by the release run, whose
``record`` check found its figures equal to the recorded ones. The manifest's commit is that of the checkout that ran
``make handoff``, marked ``-modified`` when the checkout had uncommitted
changes. It is the commit that built the databases only when ``make signoff``
and ``make handoff`` ran in the same clean checkout.

We hand off the SPEF from sign-off's own extraction, because that is what its
timing read. Sign-off extracts each corner into its run's ``parasitics``
folder. ASAP7 has one extraction rule set, so the SS, TT and FF files are
byte for byte equal, and we hand off SS and FF to go with the two Liberty
corners. The tile's Liberty was written from the flow's SPEF of the same
routed database, which holds the same values and differs from sign-off's only
in its date and hierarchy divider. The top's SPEF covers the top-level nets.
The tiles' nets are in the tile's SPEF, which flat timing reads for each of
the eight instances.

The committed SDCs count every port delay from the mean clock arrival at the
registers. They get that arrival from a procedure of the sign-off
installation (``at_mean_arrival``), so they cannot be read without it. The
``_ss`` and ``_ff`` files are the same constraints as sign-off wrote them
back, in ns, with each delay referred to a named register clock pin. Use these
outside the project.

The tile's LEF and Liberty are written again from the routed database in the
hand-off, one corner to a session and from an SDC without a driving cell,
because with several corners loaded the fast view gets the slow
clock-to-output and hides hold misses at the top. The target then runs
``scripts/handoff_check.py``, which fails the target on any of these:

* a tile view (LEF, SS and FF Liberty, GDS) that differs from the file that
  ``signoff/neva_mac.toml`` names under ``[[macro]] mac_tile``, or from what the
  top's sign-off run recorded when it read that file. The top flow reads the
  same folder (``TILE_VIEWS`` in ``flow/top/config.mk``), so this also holds
  the views to those the top was built with.
* a final database or GDS of either level that is not the one its sign-off
  run judged
* a netlist, SPEF or SDC that differs from the sign-off run's own
* a top netlist without exactly eight ``mac_tile`` instances, or with the
  tile's module inside it

The manifest is written only after the check passes. ``make checks-fail-once``
shows the check failing on a bad input (case ``handoff``): a copy of the
hand-off folder whose SS Liberty is touched to read 25 C. On the trial build
described next it printed::

   SHOWN handoff: MISS  mac_tile_ss.lib differs from build/tile/views/mac_tile_ss.lib (signoff/neva_mac.toml [[macro]] mac_tile slow)

The release build ran on the release run's databases and sign-off runs, from
a checkout of commit 53963ad (record "make signoff from a clean checkout",
Release 1.0). It wrote 30 files and the check passed on every item. In the
release commit itself the check failed, because it took the top's database
from the configuration's default variant while sign-off had judged the ECO
variant; commit 53963ad passes the variant to it. An earlier trial on the
fifth routed run also passed. A second trial, against an
earlier top sign-off run, failed as it should, because that run judged an
older routed database:

.. code-block:: text

   MISS  build/top/results/asap7/neva_mac/base/6_final.odb changed since the neva_mac sign-off run judged it
   HANDOFF CHECK FAIL: 3 misses, first: build/top/results/asap7/neva_mac/base/6_final.odb changed since the neva_mac sign-off run judged it

A third, with a top sign-off run that did not exist, stopped at the first copy
from it.

Outline and pins
----------------

The outline is 302.4 x 211.68 um. Pin positions below are read from the top's
abstract of the fifth routed run. West pins are 0.4 x 0.032 um on M6, north
and south pins 0.032 x 0.4 um on M7, all on a 64 nm track grid. On the west
edge no pin lies within 0.25 um of an M6 via pad of the supply stacks.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - ports, in order along the edge
     - span (um)
   * - west, M6
     - ``scan_out[15]`` to ``scan_out[0]``, ``scan_in[15]`` to ``scan_in[0]``
     - y 0.98 to 10.77
   * - west, M6
     - ``err_replay_count[15]`` to ``[0]``, ``err_flag``
     - y 11.02 to 16.14
   * - west, M6
     - ``res_data[279]`` to ``res_data[0]``, ``res_ready``, ``res_valid``
     - y 16.34 to 100.50
   * - west, M6 (row channel)
     - ``rst_n``, ``clk``, ``scan_en``
     - y 104.27, 106.32, 107.41
   * - west, M6
     - ``fill_valid``, ``fill_ready``, ``fill_data[511]`` to ``fill_data[0]``
     - y 111.18 to 210.64
   * - north, M7
     - ``pt_in_data[0]`` to ``[255]``, ``pt_in_valid``, ``pt_in_data[256]`` to
       ``[511]``
     - x 0.98 to 301.39 (``pt_in_valid`` at 151.18)
   * - south, M7
     - ``pt_out`` bits, each straight below its ``pt_in`` bit
     - x 0.98 to 301.39

The east edge has no pins. Fill sits in the north half of the west edge and
result, error and scan in the south half. Clock and reset enter in the row
channel between the tile rows (y 101.52 to 110.16), so that they reach the
spine without crossing a tile.

Pass-through
------------

The vector unit's return bus (``pt_in_valid``, ``pt_in_data``) crosses the
block north to south on M7 and takes exactly one register stage inside it:
``pt_out_*`` is ``pt_in_*`` one cycle later. The 513 flops sit in the row
channel, each under its bit. The data flops are clock-gated by
``pt_in_valid``, so ``pt_out_data`` holds the last valid beat. The stage has
no reset, so the bus keeps running while Neva-MAC is reset. The chip budgets
are 470 ps outside on each side.

Port budgets
------------

Budgets are the outside's share of the period in ``func``, counted from the
mean clock arrival at the registers (the specification's limits). Minimum
delays are 0. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every
output loads 8 fF. In ``shift`` every port has 2.0 ns in and out.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - outside share in ``func``
   * - ``fill_valid``, ``fill_data``, ``res_ready``
     - in
     - 425 ps
   * - ``fill_ready``, ``res_valid``, ``res_data``
     - out
     - 425 ps
   * - ``err_flag``, ``err_replay_count``
     - out
     - 375 ps
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 470 ps
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 470 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 100 ps (static in ``func``)
   * - ``rst_n``
     - in
     - at most 943 ps from the pin to the synchronizer, no hold check

Sign-off of the release run, against these budgets: setup misses by 80.8 ps
at SS from ``fill_data`` into ``fill_ready`` (59 endpoints, 0.48 ns in all),
and the ``res_ready`` paths that missed in every earlier run now meet. Hold
misses by 36.0 ps at SS from ``pt_in_data`` into the pass-through registers
and from ``fill_data`` into the staging registers, and by 44.3 ps at FF on
scan paths into the same registers. These are misses of the block's own
paths, whose registers the routed tree clocks late (see Clock), and the
budgets stand as given.

Clock
-----

``clk`` drives one tree at each level. The top's tree drives its own flops,
the SRAM clock pins (hung on the register tree) and the eight tile clock pins.
Figures from the sign-off run of the release run:

.. list-table::
   :header-rows: 1

   * - corner
     - mean insertion delay at the port registers
     - port-register skew (limit 47.2 ps)
   * - SS
     - 465.4 ps
     - 93.8 ps, 657 of 2,692 port registers over
   * - TT
     - 351.4 ps
     - 88.2 ps, 651 over
   * - FF
     - 286.9 ps
     - 83.2 ps, 624 over

The worst port register at SS is ``u_fill_decoder.g_weight_stage[1].stage[1]``,
clocked 93.8 ps after the mean. Clock slew misses the 60 ps limit at TT on 6
of 5,256 pins (64.6 ps, pass-through registers). Inside the tile (sign-off run of its routed run 3), the
insertion delay is 209.1 ps at SS and 124.3 ps at FF, and the port-register
skew 9.9 ps at SS.

The chip's timing must allow for this insertion delay, because the port
budgets are counted from the registers' mean arrival and not from ``clk``.

Reset
-----

``rst_n`` is active low, asynchronous, and synchronized on both edges inside
the block. The clock must run during reset, and ``rst_n`` must be held low for
at least 4 rising edges of ``clk``. A beat can still move at the first two
edges after ``rst_n`` is seen low and at none after them during reset. After
release, the first fill beat can move at the fifth edge after ``rst_n`` is
seen high. The sequence edge by edge is in the Neva-MAC interface document,
Reset. The pass-through stage is not reset.

Test
----

There are 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain i is
a segment of 324 to 328 of the top's own flops, a lockup latch
(``DLLx1_ASAP7_75t_L``, open while the clock is low), and then chain ``i mod
2`` of tile ``u_tile<i/2>`` (860 flops), so a chain holds 1,184 to 1,188
flops. The order is in ``neva_mac_scan_chains.tsv`` and
``mac_tile_scan_chains.tsv``.

Shift procedure:

* Hold ``scan_en`` = 1 and clock ``clk`` at 5.0 ns (200 MHz). Every flop then
  takes its scan input and every clock gate is open.
* Shift at least as many cycles as the longest chain holds flops.
* ASAP7's scan flop has only an inverted output, so each flop inverts the
  shifted bit. The expected pattern at ``scan_out[i]`` follows from the chain
  order. ``scripts/scan_flush.sh`` builds it and flushes every chain of the
  release run's top (pass, 16 chains, 2,408 shift cycles).
* Return ``scan_en`` to 0 for functional operation.

The SDC of ``shift`` holds ``scan_en`` at 1 and gives every port 2.0 ns. No
capture mode and no ATPG patterns are delivered.

Power
-----

Supply nets are ``VDD`` and ``VSS``.

* Tiles have M1 and M2 rails and M5 straps, with their supply pins on M5.
* The top has the same rails and M5 straps (0.12 um, 2.16 um pitch), and a
  mesh of M8 and M9 straps over the whole die.
* The vertical M9 straps are 2 um wide, 1.24 um apart, with a strap of each
  net every 6.48 um.
* On M8, a band of five 0.64 um straps (VSS, VDD, VSS, VDD, VSS, 1.7 um
  pitch) crosses each tile row, centred on the middle of the tiles' supply
  pins (y = 50.76 and 160.92 um). Between the bands, pairs of 2 um straps
  repeat every 6.48 um and keep 1.2 um clear of the bands and the tiles'
  edges.
* Via stacks join the mesh to the tiles', SRAMs' and its own M5 straps through
  M6 and M7, which carry no straps. SRAM supply pins (M4) are reached from M5
  straps.
* The chip connects to the M9 straps. The top's LEF abstract shows supply
  pins only where rails and M8 straps reach the die edge, and not the M9
  mesh. The mesh is in the GDS, and the chip's bump connection must be made
  to it there.

The static drop limit of 3% per rail is shared as 0.8% in the tile and 2.2%
in the top, since the drops of the two levels add. Until the bump map is
given, the top is fed at assumed bumps: ``VDD`` on a 50 um grid from (25, 25)
um and ``VSS`` on the same grid offset by 25 um in both directions, each bump
a 16 um pad fed at points along the M9 straps under it
(``signoff/neva_mac.sources.toml``, written from the routed top by ``make
top-power-sources``). The real bump map must replace it before the release.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - static drop
     - run
   * - ``mac_tile``
     - 0.8%
     - 0.41%, met
     - tile routed run 3, sign-off run
   * - ``neva_mac``
     - 2.2%
     - ``VDD`` 1.91% (13.4 mV), ``VSS`` 1.79% (12.5 mV), both worst at
       ``u_tile7``, met
     - release run, sign-off run

The worst points are at the tiles, which draw their current through the
middles of nine 0.12 um M5 straps. The top's M8 bands cross each tile row at
the pins' middles (specification, Power). The top's figures are estimates, because
they rest on the SRAM power estimates.

Keep-outs
---------

* The top's abstract obstructs M1 to M9 over the whole outline, so the chip
  routes nothing over the block, and its own grid runs no straps over it.
  Signals meet the block only at the edge pins above.
* Inside the block, no cell lies within 0.54 um of a macro, nor within
  1.08 um of a tile's pin edge or 1.62 um of an SRAM's pin edge.
* A tile's abstract obstructs M1 to M5 over its core. The top routes over the
  tiles on M6 and M7 only.

Estimates
---------

The SRAM macros have a typical view only. Sign-off times them at every corner
with a 10% derate either way, and uses the power estimates of the
requirements (2.4 mW for 256x128, 1.4 mW for 128x64, 0.7 mW for 256x32).
These figures rest on them and are estimates:

* the top's setup and hold slack on every path into or out of an SRAM
* the top's power (198.8 mW on the workload in the release run, of which
  177.5 mW is the macros': the SRAMs', from their typical views and the
  estimates, and the eight tiles' 90.5 mW from the tile's own run)
* the top's static IR drop

No tile figure rests on an SRAM view.

Safety engine
-------------

* ``err_flag`` and ``err_replay_count`` are sticky until a CONFIG packet
  clears them or Neva-MAC is reset.
* A reset of Neva-MAC alone leaves the pass-through running, so the vector
  unit's return bus can stay live.
* Fault injection (FAULT packets) lets the safety engine test the checkers
  in the field. A mode-1 fault with a replay limit of at least 1 must return
  fault-free results and add exactly one replay.

Open and not run
----------------

* The top is not signed off. Open on the release run: setup at SS
  (-80.8 ps), hold at FF (-44.3 ps) and SS (-36.0 ps), port-register skew
  (93.8 ps against 47.2 ps), clock slew at TT (64.6 ps on 6 pins), data slew
  at SS (626 pins over 320 ps, worst 610 ps at the port buffer of
  ``err_flag``), and the router's 40 violations and 5 shorts in the west row
  channel, which fail routing, LVS and 4 deck rules.
* Flat timing across the hierarchy on the release run fails on top-level
  paths (setup -37.0 ps at SS, hold -71.7 ps at SS and -62.6 ps at FF).
  Across the tile boundary it reads setup +63.6 ps into and +452.0 ps out of
  the tiles at SS, and hold +44.1 ps into and -0.5 ps out of them at FF, so a
  path out of a tile misses hold by 0.5 ps.
* There is no TT Liberty in the hand-off. No electromigration check was made,
  because ASAP7 gives no current limits, and the kit has no antenna rules.
* Timing with the chip's own clock arrival and the real bump map has not
  been run.
