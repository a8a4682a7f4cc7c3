Neva-MAC specification
======================

Neva-MAC is the AN-coded INT8 multiply-accumulate array of the inference
accelerator's safety engine. The top codes every activation as 63·a, so every
product and partial sum is a multiple of 63 and a bit flip in a multiplier or
accumulator shows as a non-zero residue. Eight tiles of 4 x 4 units compute a
4 x 32 output block every 272 cycles at 1.06 GHz (943 ps) on ASAP7. A
sequencer reruns a chunk whose check failed, from the psums it started from.

The behaviour at the ports is specified in the Neva-MAC interface document,
and the tile boundary in the tile boundary document. This document gives the
structure, the schedule, the floorplan, the clocking and power, and the
budgets behind them. The protocol between the fill decoder, the sequencer and
the result unit, and its model check, are in the protocol document.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - module ``neva_mac``, sign-off configuration ``signoff/neva_mac.toml``
   * - tile
     - module ``mac_tile``, instances ``u_tile0`` to ``u_tile7``,
       configuration ``signoff/mac_tile.toml``
   * - clock
     - port ``clk``, SDC clock ``core_clk``
   * - reset
     - port ``rst_n``, active low, both edges synchronized in the top
   * - modes
     - ``func`` (943 ps) and ``shift`` (scan shift, 5.0 ns)
   * - sizing parameter
     - ``ROWS``, rows per tile, 4

Units
-----

.. list-table:: Top level
   :header-rows: 1

   * - unit
     - contents
   * - ``reset_sync``
     - two-stage synchronizer for both edges of ``rst_n``, port-off and
       internal reset registers
   * - ``fill_decoder``
     - packet parser, one activation staging beat, two weight staging beats,
       CONFIG, JOB and FAULT registers, bank write sequencing
   * - ``act_buffer``
     - 2 x fakeram7_256x32, one bank each, one step for all rows per word
   * - ``coder``
     - reads the active activation bank, forms 63·a for each row, registers
       the 56-bit broadcast
   * - ``weight_buffer``
     - 4 x fakeram_256x128, two per bank, west macro for columns 0 to 15 and
       east macro for columns 16 to 31
   * - ``weight_feed``
     - registers 32 weight bits for each tile
   * - ``psum_buffer``
     - 8 x fakeregfile_128x64 (1R1W), one per tile, 8 slots of 16 entries,
       34 bits used
   * - ``sequencer``
     - job queue, block-chunk schedule, bank and slot ownership, check
       windows, replays, fault injection, error outputs
   * - ``result_unit``
     - reads a final slot from all eight psum buffers in step, builds the
       280-bit beats, two-entry output buffer
   * - ``pass_through``
     - 513 flops, data gated by valid, no reset
   * - wrappers
     - ``clock_gate`` (ICGx1 cell, SE on ``scan_en``), ``sram_256x32``,
       ``sram_256x128``, ``sram_128x64``

.. list-table:: Tile (ROWS x 4 units)
   :header-rows: 1

   * - unit
     - contents
   * - ``mac_unit``
     - product register P (21 bits), accumulator A (34 bits), drain register
       D (34 bits). A <= (first ? D : A) + P in one cycle.
   * - ``mod63_checker``
     - one per column, two stages
   * - ``mac_tile``
     - input and output registers, drain counter, control pipeline, fault
       injection into one product bit before P

The D registers of a column form a shift chain ROWS deep. Psums leave at the
bottom through the column's checker, and the preload enters at the top.

Schedule
--------

A block-chunk takes 256 compute cycles, then 16 drain and preload cycles. At
the last step every D takes the final sum. Over the next 16 cycles each tile
shifts its psums out one a cycle, column by column, while the next
block-chunk's preload shifts in. The next block-chunk's first step can enter
in the cycle of the last drain, so the period is 272 cycles.

* A block's first chunk preloads zero.
* When the next block-chunk belongs to the same block (one-block jobs), each
  column recirculates its psums into its own top, and the psum buffer keeps
  the drained psums as that block's old psums.
* Otherwise the preload is read from the block's old slot in the psum buffer,
  one entry a cycle during the drain.
* Drained psums are written to the block-chunk's new slot. The eight slots of
  16 entries are a pool: a block-chunk takes a free slot when it starts, and
  its old slot is freed when its window closes. A four-block job holds at most
  six slots, so two are left for results that wait for the receiver.

The Murphi models follow the slot pool and the job queue's dequeue at
schedule. What they still abstract is listed in the protocol document.

A flag reaches the sequencer 5 cycles after the block-chunk's last psum leaves
its column (checker output, tile output register, top input register,
sequencer decision), within the plan's 6. The following block-chunk has then
run about 5 steps. On a flag with replays left, it is abandoned and the
flagged block-chunk reruns first. Its preload drain shifts stale values out of
the tiles, which the top discards.

Fill bandwidth
--------------

An activation chunk is 256 writes of 32 bits and a weight chunk 256 writes of
256 bits, one a cycle. In a one-block job both banks of the next chunk are
released about 6 cycles after the current block-chunk starts, which leaves
about 260 cycles for 256 writes. The decoder therefore writes both buffers in
every cycle. ACT packets have one payload beat and WEIGHT packets at most 8,
and the source interleaves them.

Each weight beat takes 2 write cycles. Between two weight beats the port can
also have to carry an ACT header, an ACT payload beat and a WEIGHT header.
With one weight staging beat, those 3 port cycles cost 2 weight write cycles,
and a one-block chunk takes 256 + 16 x 2 = 288 cycles. Two weight staging
beats hold 4 write cycles, which covers them.

Floorplan
---------

The tiles sit in two rows of four around a vertical centre spine. Tiles 0 to
3 are west of the spine (columns 0 to 15) and tiles 4 to 7 east (columns 16
to 31).

::

                 north edge: pt_in on M7, across the whole width
  +------+--+------+------+-------+-------+-------+------+------+--+------+
  |  T0  |  |  T1 >| psum | W0    | centre| W0    | psum |< T4  |  |  T5  |
  |      |  |      | west | west  | logic | east  | east |      |  |      |
  +------+--+------+      +-------+       +-------+      +------+--+------+
  |  T2  |  |  T3 >|      | W1    |       | W1    |      |< T6  |  |  T7  |
  |      |  |      |      | west  |       | east  |      |      |  |      |
  +------+--+------+------+-------+-------+-------+------+------+--+------+
   west edge: fill, res, err, scan, clk, rst_n     south edge: pt_out on M7

* West tiles are placed R0 with their pins on the east edge, and east tiles
  MY with their pins on the west edge. Outer tiles are reached over the inner
  ones on M6, which the tiles do not use.
* The spine holds, west to east: the west psum macros and their logic, the
  west weight stack (bank 0 above bank 1), the centre column (fill decoder,
  coder, activation macros, sequencer, result unit), the east weight stack and
  the east psum macros. Each macro's pin edge faces the logic it exchanges
  most data with.
* The row channel between the tile rows is at most 12 um wide and holds the
  513 pass-through flops, each under its bus bit. Column channels between
  tiles are at most 12 um wide.
* The pass-through bus runs north to south on M7 over the tiles. The weight
  feed and activation broadcast leave the spine on M6.
* Every cell lies within 30 um of a tap, and short rows beside macros get end
  caps.

Utilization is a project measure. The tile's is its cell area over its core.
The top's is its own cells and macros over the die less the tile outlines.

The sizes are derived from the synthesized netlists in the runs record of the
trial netlist, and the floorplan scripts compute them from the same numbers:

* tile core = tile cell area / 0.58, at an aspect of about 1:2 (tall), so
  that two tile rows and the row channel span the die height;
* top area for own cells and macros = (macro area + top cell area) / 0.53;
* die = 8 tile outlines + top area, about 3:2, with channels of at most
  12 um.

Clocking
--------

There is one clock, ``core_clk`` on ``clk``, in one domain, and each level
has one clock tree. The top's tree clocks its own registers and clock gates,
the SRAM clock pins and the eight tile clock pins. A tile's registers are
clocked at its pin's arrival plus its own insertion delay, which its Liberty
views give as the clock tree path of ``clk``:

.. list-table:: Tile insertion delay (``max_clock_tree_path``, rising)
   :header-rows: 1

   * - corner
     - insertion
     - top register mean at the tree stage
   * - SS
     - 214 ps
     - 470 ps
   * - TT
     - 160 ps
     - 356 ps
   * - FF
     - 133 ps
     - 292 ps

The top's mean in this table comes from the tree stage of the fifth routed run
(placement parasitics, clock wires estimated on M3).

Tree in use
~~~~~~~~~~~

The routed runs use the tree builder's own tree, corrected after the build.
It puts the tiles and the five clock gates on a macro tree and the registers
on a second tree behind delay buffers that wait for the tiles' insertion.
The SRAM clock pins are hung on the register tree afterwards, early gates
get a delay buffer, and a register whose clock pin's slew exceeds 75 ps at SS
gets a buffer of its own beside it (the kit's limit is 60 ps at TT). Delay
buffers at early leaves were tried in the sixth routed run and are no longer
used: they did not narrow the port registers' spread and cost setup and hold
cells (runs record of the clock tree, "Seventh run's tree stage"). The tree
stage repairs hold to a margin of 5 ps.

The result buffer's head and skid registers are the largest late group. The
tree builder hangs the 21 leaf buffers of the west column channel on one net
that runs about 100 um down the channel from its driver, and the registers
at its far end come up to 74 ps after the port registers' mean (139 of the
204 port registers outside the 47 ps window at the tree stage of commit
2008a7f). Splitting such nets by location, with a copy of the driver at the
far sinks, brought the result buffer inside the window but moved the long
wire onto the net above and made the neighbouring leaves later, so the flow
does not split them (record "neva_mac routing", Split of late clock tree
nets; Design review, Split of late clock tree nets). A branch of its own
from higher in the tree is the open fix.
Clock gates all go through ``clock_gate`` with SE on ``scan_en``:

* the drain registers of each tile column (busy 16 cycles in 272);
* the product and accumulator registers (idle between passes);
* the pass-through data (enabled by ``pt_in_valid``);
* the staging beats (enabled by their load).

Trunk on trial
~~~~~~~~~~~~~~

The clock port is on the west edge in the row channel (``clk`` at y =
106.3 um). A trunk of buffers runs east along the middle of the row channel
(y = 105.8 um), with a buffer at the port, at the west column channel, at the
spine's west edge and at the middle of the spine. At the middle it splits into
a west and an east branch. Each branch has a buffer at the spine's edge and
one at the column channel, and the two branches mirror each other.

* Tile clock pins. Each pin has a buffer of its own beside it, fed from the
  trunk or branch buffer nearest to it: the column channel for the outer
  tiles (``u_tile0``, ``u_tile2``, ``u_tile5``, ``u_tile7``) and the spine's
  edge for the inner ones. No tile pin shares a net with another tile, and
  no clock net crosses a tile.
* Leaf nets. The top's registers are split by region into four leaf nets:
  west of the spine (port strip, west row channel and west column channel),
  the spine north and south of the row channel, and east of the spine. Each
  leaf net's driver sits at the middle of its registers. The west and east
  nets hang on the column-channel branch buffers, and the spine's nets on
  the middle buffer. The tree builder builds only the leaf nets and the five
  gated nets (``clock_tree_synthesis -clk_nets``), so it cannot re-buffer
  the trunk.
* Clock gates. Each gate hangs on the nearest trunk buffer, so its own tree
  of 512 registers starts early enough to be delayed to the others.
* SRAMs. Their clock pins are taken off the net for the build, and each is
  then hung on the leaf-tree net whose estimated arrival is 15 ps ahead of
  the registers' mean.

Arrival targets
~~~~~~~~~~~~~~~

Every region, every gate's registers and every tile's registers have the
same target. This target is the latest of their means after the build, at
SS. An early leaf net, gate or tile pin is delayed by one buffer at its
driver's input in each round, until it is within 8 ps of the target.

* A tile's pin target is the register mean less the tile's insertion delay
  (214 ps at SS). The trunk ahead of the tile pin is built from the same
  cells and wires as the tile's own tree, and the two scale alike between
  corners (top mean 1 : 0.76 : 0.62 for SS, TT and FF, tile insertion
  1 : 0.75 : 0.62). So a tile balanced at SS stays within a few ps of the
  register mean at TT and FF.
* The port registers must be within 47 ps (5% of 943 ps) of the mean at SS,
  TT and FF. We give 8 ps to the difference between the region means (the
  balance's tolerance), 25 ps to each leaf tree's own spread at SS, and keep
  the rest, about 14 ps, for the route. Spreads shrink with the corner,
  so SS is the binding corner for the window. The route is the larger
  risk, since a tree net that runs round a tile has made registers 100 ps
  late. Tree nets are therefore kept short (buffers every 40 um), and no
  branch buffer sits where the legalizer has to move it across a tile.

Hold
~~~~

Hold is checked at FF and SS with 8 ps of uncertainty and 5% derates, early
on the launching clock and late on the capturing clock. Pessimism removal
takes the derates off the clock path that launch and capture share.

* Port inputs have a minimum delay of 0 from the mean arrival, and
  OpenSTA removes no pessimism between the reference pin and the capturing
  register. So every input path needs about 10% of the FF mean (29 ps at
  292 ps), plus 8 ps and the register's hold time, less its own minimum
  path delay. Most fill and pass-through inputs need one HB4 cell whatever
  the tree. The only levers are a shorter insertion delay (1 ps less per
  10 ps of FF mean) and port registers that are not clocked after the
  mean.
* Between registers, the trunk is shared up to the leaf nets, so a path
  between two regions gets back 10% of the trunk's delay. Within one leaf
  tree almost all of it comes back, and such paths need a hold cell only
  for the tree stage's hold margin.
* The registers cannot be clocked earlier than the latest tile's registers,
  or the top-to-tile hold checks fail. The outer east tiles are about 250 um
  of trunk from the clock port, and on the trunk they set the target. Their
  pins arrive about 300 ps after the clock port at SS, against about 245 ps
  through the four levels of the stock tree's macro tree, and the register
  mean came out at 505 ps against 470 ps.

Status
~~~~~~

The trunk is built only on trial (``TOP_CLOCK_TRUNK=1`` in the environment
of the tree stage), because at the tree stage it does worse than the stock
tree, whose macro tree carries the tiles and the gates. Figures are from
placement parasitics with the clock wires on M3.

.. list-table::
   :header-rows: 1

   * - tree stage
     - register mean SS / TT / FF
     - port registers over 47 ps, SS / TT / FF
     - hold cells
     - setup at SS
   * - stock tree (fifth routed run)
     - 470 / 356 / 292 ps
     - 2 / 0 / 0
     - 5,087
     - -62.9 ps
   * - trunk, tap balance to a fixed target
     - 505 / 384 / 315 ps
     - 24 / 22 / 66
     - 5,260
     - -21.6 ps

The trunk's gated trees and its spine leaf trees differ by up to 88 ps at SS
after the balance, because the tree builder does not balance a gated tree
against the rest. A trunk that pays off needs the far tiles' pins earlier
than the stock tree puts them, and the leaf trees balanced within each
region.

Reset
-----

``rst_n`` is synchronized on both edges by two plain flops, so the internal
reset is synchronous and every register can be a scan flop. The port-off
register turns ``fill_ready`` and ``res_valid`` off one cycle before the
internal reset asserts and back on one cycle after it ends. The sequence and
the minimum length of 4 cycles are in the interface document, Reset.

Power
-----

The tiles have M1 and M2 rails and M5 straps (0.12 um, nine of each net at
5.4 um), with their supply pins on those straps. The top has the same rails
and M5 straps (0.12 um at 2.16 um) in the spine and channels, M5 straps over
each SRAM to reach its M4 supply bars, and an M8/M9 mesh over the whole die.
The mesh reaches M5 through via stacks only, so M6 and M7 carry no straps and
stay free for the tile feeds (M6) and the pass-through bus (M7).

The static IR-drop limit of 3% per rail is shared as 0.8% in the tile and
2.2% (15.4 mV) in the top, because the drops of the two levels add. Until the
bump map is given, the top is fed at assumed bumps on a 50 um pitch for each
rail (VDD from (25, 25), VSS from (50, 50)). Each bump is modelled as its
16 um pad, that is as feed points every 3.5 um along each M9 strap under it,
because one point a bump reads about twice the drop of the pad on this thin
M9. This gives 24 VDD bumps and 20 VSS bumps, since a VSS column at 300 um
would not fit on the die.

Load
~~~~

We take the power of the sustained workload at TT. SRAM power for IR is the
Liberty figure at the workload plus the estimate of the requirements (2.4 mW
for 256x128, 1.4 mW for 128x64, 0.7 mW for 256x32), and a tile's power is
that of its own sign-off run.

==============================  ==========
Region                          Power (mW)
==============================  ==========
Tiles (8 x 11.31)               90.5
128x64 psum buffers (8 x 7.23)  57.9
256x128 weight buffers (4)      21.8
256x32 activation buffers (2)   7.4
Spine cells                     10.3
Row channel                     7.4
Column channels                 2.5
West port strip                 0.5
Total                           198.2
==============================  ==========

The die averages 3.1 W/mm2 and a tile 2.15 W/mm2, while the spine (80 um
wide) carries 97 mW, about 5.7 W/mm2. At 0.7 V the die
draws 283 mA, so a bump carries 11.8 mA on VDD and 14.2 mA on VSS on
average. The sign-off solver feeds a macro at the middle of each of its
supply pin shapes. A tile's 16.2 mA therefore enters at the middle of its
nine M5 pins (1.8 mA each), and a 128x64 SRAM's 10.3 mA at the middle of
its 44 M4 bars.

Drop budget
~~~~~~~~~~~

The path from a bump to a pin is split into four segments, budgeted as
follows for the 15.4 mV of the top:

* bump to the M9 above the load: 8 mV;
* M9 down to M8 and along M8 to the stack: 1.5 mV;
* the stack from M8 to M6 (V7 and V6): 2 mV;
* V5 and the M5 pin from the stack to the pin's middle: 2.5 mV;
* margin: 1.4 mV.

On the fifth routed run the tile pins read 35.0 mV (VDD, ``u_tile1``) and
42.3 mV (VSS, ``u_tile7``). About 15 to 24 mV of that built up in the mesh,
because 1.6 um straps at 12.96 um give each net 12% of M8 and M9 (3.3 ohm a
square). Another 4 mV was in the 5-cut stacks (5.6 ohm each), and 14 to 15 mV
was on the tile's M5 pin itself (3.86 ohm/um), whose nearest stack stood
3.3 um from the pin's middle.

Mesh
~~~~

M8 and M9 carry only power, so their straps are as wide as the deck allows:
2 um (M8.W.5, M9.W.5). Wide straps on these layers need 1 um of spacing, and
the deck asks it of every pair of long M8 or M9 edges whatever the width
(M8.S.8, M9.S.8), so straps of the two nets stand 1.24 um apart. Each net has
a strap every 6.48 um on both layers, which gives each net 31% of the layer
(1.3 ohm a square). A 16 um pad sits over two or three straps of its own
net.

Stacks
~~~~~~

A stack from M5 to M8 has one column of cuts on a 0.12 um strap. Its M6 pad
may be at most 640 nm tall (M6.W.2), so the stacks take eight rows of cuts at
80 nm (a 614 nm pad, 48 nm between cuts where V6 and V7 need 45 nm), which
gives 3.5 ohm a stack against 5.6 ohm for five rows at 114 nm.

Over each tile row, a band of five 0.64 um M8 straps (VSS, VDD, VSS, VDD,
VSS, 1.7 um apart) is centred on the pins' middle (y = 50.76 and 160.92 um).
The middle VSS strap lands a stack on every VSS pin at its middle, and the
two VDD straps land one on every VDD pin 1.7 um either side of it. VSS gets
the middle because the east tiles are further from a VSS bump column than
from a VDD one. Outside the bands, pairs of wide M8 straps keep 1.2 um clear
of the bands and of the tiles' edges, because pdngen stretches an M5 row
strap to reach a stack on an M8 strap just past its end, and the row
channel's straps would then run into the tiles. A tile's pins still get a
stack at every wide strap, about every 6.5 um, which feeds the current that
the tile's cells really draw along the pin.

Over each 128x64 SRAM, the wide straps give 20 stacks of each net on the four M5 straps of each net over it. The nearest of these lie
0.7 to 1.5 um from the middle of the bars. The tile needs no change: with its 0.12 um M5 pins the top
alone stays under 2.2%.

Expected drop
~~~~~~~~~~~~~

Sign-off of the eighth routed run and of the release run (ninth routed run),
whose grid is this one, reads VDD 1.91% (13.4 mV) and VSS 1.79% (12.5 mV),
the figures predicted below. The
predictions came from our own run of the OpenROAD solver. It used the fifth routed run's database (``6_final.odb``) with its
grid replaced by the new one, the sign-off resistances, that run's instance
power, and feed points that ``scripts/power_sources.tcl`` generated from the
new M9 straps (300 on VDD, 240 on VSS). On the old grid the same run gave
exactly the sign-off figures.

=====================  ===============  ===============  ==============  ==============
Segment (mV)           VDD, old grid    VSS, old grid    VDD, new grid   VSS, new grid
=====================  ===============  ===============  ==============  ==============
Worst pin              ``u_tile1``      ``u_tile7``      ``u_tile7``     ``u_tile7``
Bump to M9             15.3             24.3             5.1             8.6
M9 to M8               0.5              0.5              1.2             0.3
M8 to M6               4.3              3.8              1.9             2.5
M6 to the pin          15.0             13.7             5.2             1.1
Total                  35.0 (5.00%)     42.3 (6.05%)     13.4 (1.91%)    12.5 (1.79%)
=====================  ===============  ===============  ==============  ==============

The segments are the largest drops on each layer within the tile's
outline. The top's own cells read at most 5.6 mV (VDD) and 11.1 mV (VSS), and
the SRAMs at most 7.5 mV and 10.4 mV (both on 128x64 macros). VDD is now set mostly by the M5
pin between the band's stacks and the pin's middle, and VSS by the mesh
between the east tiles and the VSS bumps at x = 250 um.

Routing cost
~~~~~~~~~~~~

The grid adds nothing on M2 to M4, and on M6 and M7 it adds only stacks. On
M5, pdngen moves the ends of 130 straps to the new stacks, by at most 0.6 um
except for two VDD straps (x = 54.70 and 113.02 um) that now run 3.8 to
211.1 um, all within the top's own rows. A global route of the tree-stage database with each
grid (the flow's layer adjustments) gives:

======================  =========  =========
Figure                  Old grid   New grid
======================  =========  =========
M5 to M8 stacks         2,766      5,134
M6 capacity (tracks)    1,117,004  1,092,037
M7 capacity (tracks)    1,745,300  1,741,950
M5 capacity (tracks)    474,151    473,985
M2 to M4 capacity       unchanged  unchanged
Overflow                2          11
Wire length (um)        630,125    640,904
======================  =========  =========

The 11 overflows are single gcells over the west strip and ``u_tile1``,
which detailed routing has to clear. The eighth and ninth routed runs were
built on this grid. Their deck markers and router violations lie in the
west row channel, away from the grid's stacks, and sign-off IR passes.

Scan
----

Flops are swapped to SDFH scan flops after synthesis and stitched by location
after global placement. Each tile has 2 chains, with scan ports in its RTL.
Each of the 16 top-level chains is a top segment followed by one tile chain,
with a lockup latch where the chain crosses the tile boundary. The tile
chains set the length: a tile has about 1,720 flops in its 2 chains, so each
top chain carries an 860-flop tile chain behind a top segment of 324 to 328
flops, about 1,190 flops in all. The shift mode runs at 200 MHz, so a full
load or unload of the chains takes 1,190 cycles (about 6.0 us). The plan's
estimate of about 1,100 flops a chain left out the tile chains' length;
shorter chains would need more scan ports at both levels.

Timing budgets
--------------

The period is 943 ps at SS 0.63 V 100 C, with 28 ps of setup uncertainty and
5% OCV. Hold is also checked at FF, with 8 ps of uncertainty.

* Placed timing at SS, with scan flops, clock gates, OCV and uncertainty,
  must be within 5% of the period (47 ps) at the end of the trial netlist.
* The accumulate loop (P, preload mux, 34-bit add, A) is the critical loop.
  The multiplier has its own stage before P, and the checker has two stages.
* All tile edges are registered, so top-to-tile paths are register to
  register over at most about 120 um of M6.
* An input port path has 943 - 425 - 28 = 490 ps before the capturing
  flop's setup time (about 20 ps) and the 5% derate on the path (about 20
  ps), which leaves about 450 ps for about 150 um of M6 from the west edge
  to the spine. An output path has the same less the launching flop's
  clock-to-output.
* Pass-through paths have 943 - 470 - 28 = 445 ps, less setup and derate,
  for about 100 um of M7 on each side of the flops.

West ports
~~~~~~~~~~

Every west port's first cell is its buffer, placed in the port strip beside
its pin before global placement: a BUFx4f for an input, which drives about
55 um of wire over ``u_tile0`` or ``u_tile2`` to the column channel, and a
BUFx2 for an output. Repair repeats the wire where rows exist, in the column
channel and the row channel. Nothing is inserted between a pin and its
buffer, so hold cells come after the buffer and are driven from inside. The
strip is kept out of global placement, so no register lands in it.

The input budget at SS, against the mean clock arrival of the port
registers:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 943
   * - input delay
     - -425
   * - setup uncertainty
     - -28
   * - capturing flop's setup (SDFHx1)
     - about -20
   * - 5% late derate on the data path
     - about -20
   * - capturing register clocked early against the mean
     - at most -20
   * - left for the data path
     - about 430

``res_ready`` is the hardest input. It reaches the load enables of the result
buffer's 280 head and 280 skid registers and their control registers, about
570 flops. Its data path is the port buffer and 55 um of wire to the column
channel (about 35 ps), the load logic (two gates, about 120 ps with their
wire), a two-level fan-out tree (about 135 ps) and the enable mux at each
flop (about 120 ps), about 400 ps in all at the tree stage. That fits the
budget only with the fan-out tree inside one channel and the capturing
registers clocked close to the mean, so:

* the head and skid registers of each bit are placed by script in the lower
  west column channel, level with the bit's ``res_data`` pin, and the
  buffer's control registers beside ``res_valid``; each ``res_data`` path is
  then a flop, an inverter and about 55 um of wire to its port buffer, well
  inside the 490 ps output budget;
* each register's load-or-hold mux and the gates that feed only it are
  placed on the nearest free sites around it (all 1,400 cells of the release
  run, a median of 1.35 um from their register); left to the placer, the
  muxes piled up where the column channel meets the row channel, and the
  router could not clear that spot. In the release run the ``res_ready``
  paths meet setup at sign-off;
* the select nets of those muxes came out of the repair after the tree as
  one net each, one BUFx6f for 142 of them along 45 um of the column
  channel; the far muxes saw 421 ps of slew, and the paths missed by
  43.4 ps in the tenth routed run. Split by location before the repair
  after placement, with every other long net, their buffers crowded the
  column channel (twelfth routed run, 225 router violations). The flow now
  splits them on the global routes, with only the longest nets of many
  sinks (11 nets, 30 buffers), into groups of at most 40 sinks each driven
  from a buffer among them, and the ``res_ready`` paths meet at sign-off
  (record "neva_mac routing", Seventeenth routed run);
* the read data from the psum buffers crosses from the spine to the skid
  and head registers in a full cycle;
* the capturing registers must be clocked close to the mean. Placed near
  the clock port they were clocked 47 to 66 ps early in the sixth routed
  run's tree stage; in the seventh run's, without the early-leaf delays,
  171 of them came more than 47 ps late, behind a slow upper net of the
  tree. Their clock is open (see Clocking).

The RTL's port stage therefore stays as it is. The fill inputs go to the
staging registers in the spine over about 150 um with one repeater, about
200 ps, and need hold cells rather than setup margin.

Sliced registers
----------------

A floorplan script places each unit's P, A and D registers in bit-ordered
slices before global placement, holds them there while the other logic
places around them, and then releases them for detailed placement. A report
script counts the registers that end more than one row from their slot. The
goal is 95% on their slot.

Verification
------------

* The testbench ``tb/neva_mac_tb.sv`` is written from the interface document.
  It checks every result beat, the status bits, the error outputs and the
  pass-through, and its sustained workload prints ``FIGURE cycles_per_block``.
* The reference model ``model/neva_mac_ref.py`` takes the same packets and
  gives the result beats and error outputs. It generates the directed cases in
  ``tests/cases/``.
* The tile has a unit testbench, ``tb/mac_tile_tb.sv``, for the checker cases
  of the design review and the drain and preload timing. The tile's sign-off
  runs it beside the top bench, because the top never shows ``psum_valid``
  on its own or a rerun's preload drain.
* The protocol has two Murphi models (``make model``), described in the
  protocol document.
* Project scripts cover the checks that sign-off does not make: utilization,
  outline and channels, SLVT share (at most 28% of cells), sliced-register
  placement, scan chain flush, a four-state reset simulation, and flat timing
  across the hierarchy.

RTL freeze
----------

The RTL is frozen at commit 5408679, once both levels had their clock trees
and the tile its sign-off. From then on a change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, named in its commit
message.
