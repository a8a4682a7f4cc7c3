Implementation flow
===================

Both levels are built by OpenROAD-flow-scripts, driven from ``mk/`` with the
project's own hooks under ``flow/``. The tile is built first, because the top
reads its LEF and Liberty. ``make signoff`` runs every stage of both levels
from a clean checkout and then the sign-off command and the project's checks.
``make handoff`` then builds the views from the final databases (Integration
notes, Hand-off views).

.. list-table::
   :header-rows: 1

   * - stage
     - tile
     - top
   * - synthesis
     - ``make tile-synth``
     - ``make top-synth`` (``mac_tile`` a black box)
   * - floorplan, scan swap, taps, power grid
     - ``make tile-floorplan``
     - ``make top-floorplan`` (tiles, SRAMs and pins placed by script)
   * - placement, scan stitching
     - ``make tile-place``
     - ``make top-place``
   * - clock tree and repair
     - ``make tile-cts``
     - ``make top-cts``
   * - routing
     - ``make tile-route``
     - ``make top-route``
   * - final database, SPEF, GDS
     - ``make tile-final``
     - ``make top-final`` (the tile's layout merged)
   * - views
     - ``make tile-abstract`` (LEF, SS, TT and FF Liberty)
     - ``make top-abstract`` (LEF)
   * - ECO
     - none
     - ``make top-eco`` (repair with an incremental route, then flavour
       swaps), ``make top-eco-reroute`` (repair and a new route, trials
       only); see below

Repair on the top
-----------------

The top uses the flow's own repair after placement and after the tree, with
the stock margins. Three additions were routed in the twelfth run and taken
out again (record "neva_mac routing", Twelfth routed run): a split of long
high-fan-out nets by location before the repair after placement, a 20% slew
and load margin, and a hold derate of 0.70 on the port buffers and port
registers during the tree stage's hold repair. They cut the slew misses
from 459 to 346, but the split buffers and the larger repair crowded the
west column channel, where the detailed route left 225 violations against
13, and setup fell from -43.4 to -97.1 ps.

The global-route stage then repairs once more on its own routes
(``flow/top/grt_repair.tcl``, sourced as ``POST_GLOBAL_ROUTE_TCL``). The
repair after the tree sees placement parasitics only, which gave the
result buffer's select nets in the west column channel about half the
wire the router later gave them. On the routes still in memory the stage
first splits each signal net of more than 40 sinks whose sink count times
the longer side of the sinks' box exceeds 2,500 sinks x um into groups of
at most 40 sinks, each driven by a BUFx4f at its centre
(``flow/top/fanout_split.tcl``; 11 nets and 30 buffers on the fourteenth
run's tree stage, 7 of those nets the result buffer's load and select
nets), since the estimate on global routes still read the select nets
inside their slew limit. It then runs ``repair_design``, and
``repair_timing`` with the flow's margins and without buffer removal
(5 ps of hold), moves new hold chains to their loads as the tree stage
does, legalizes, and routes only the changed nets again with the router's
incremental mode. The tree's non-default rules (double spacing on its 25
root nets) come off first, because with them the incremental route took
them off one congested net at a time for over 20 minutes. Both the start
and the end of each incremental route allow congestion: the repair's own
updates of the routes run under the start's setting, and stopped on the
overflow once it was not given (GRT-0232, first start of the eighteenth
run). The eighteenth routed run put the rules back on after the
incremental route and repaired slew with a 15% margin; its port-register
skew grew from 57.8 to 74.2 ps and its router left 2 violations, so both
changes were taken out again (record "neva_mac routing", Eighteenth routed
run). A full second
global route was tried instead and came out 5% longer, with overflow,
although the repair had moved the placement by 0.1% of its wire. The
stage prints its own figures (FLW-0905): an estimate read back later from
the guide file loses the wire of some nets (the select net ``net6480``
read 0 fF of wire that way, against 16 fF from placement and about 30 fF
routed), so global-route figures in the records that came from such a
session read too well on those nets. Without their double spacing the root
nets are routed with more load, and the whole tree arrived about 30 ps
later at SS than in the fourteenth run (sixteenth and seventeenth routed
runs); port budgets count from the mean arrival, so only the skew between
groups matters there.

The detailed router runs up to twenty passes
(``DETAILED_ROUTE_END_ITERATION`` = 19). Its passes from the fifth on take
about a minute each on this design; the cap of eight passes had left 13
violations in the tenth and fourteenth runs, and the seventeenth run
reached none after its tenth pass.

ECO stage
---------

The flow repairs timing with placement parasitics after the clock tree and
with global-route parasitics after global routing (above), so what the
detailed route adds to those estimates is never repaired in the main flow.
The ECO stage is there to mend it. Its scripts start from the base variant's
routed database (``5_route.odb``, its SDC and final SPEF), copied into a
variant of its own, ``eco``, and the flow's final stage then writes the
variant's fill, reports and GDS. ``make top-eco`` runs four scripts in turn:

1. ``flow/top/eco_route.tcl``, the repair ECO with an incremental route
   (below), up to the global route;
2. ``flow/top/eco_route_drt.tcl``, its detailed route, in a session of its
   own;
3. ``flow/top/eco_extract.tcl``, which extracts that database in a session
   of its own and writes its SPEF;
4. ``flow/top/eco_vt.tcl``, the threshold-voltage ECO, on the repaired
   database and its SPEF.

Steps 1 to 3 run ``TOP_ECO_PASSES`` times (once by default): the first
pass reads the base variant's routed database (``5_0_routed``) and writes
``5_1_eco_route``; a second reads that and its extraction and writes
``5_2_eco_route``, so that its repair sees the wires the first route laid.
The first pass's logs keep their names; the second's end in ``_pass2``.
``TOP_ECO_FIRST_PASS=2`` starts from a first pass left in the same work
folder. The second pass's trial (e20, on trial e19's first pass) lost:
it split ``net6524`` (34 sinks) behind three BUFx2 and sized drivers
there, after which 37 sinks of the neighbouring ``net6522``, whose driver
went from BUFx4 to BUFx6f, read up to 360 ps, and setup went from -4.4 to
-10.3 ps by the flavour ECO's count (record "neva_mac ECO on the routed
top"; the cause of the slower select net was not isolated), so one pass
is the default.

With ``TOP_ECO_ROUTE=0`` the threshold-voltage ECO runs alone on the base
variant's routed database and final SPEF. The ECO runs at eight threads
(``TOP_ECO_CORES``), since its routes repeat exactly only at one thread
count. On the seventeenth run's database the flavour ECO alone (trial e5c)
left setup at -22.7 ps and 366 slew misses at SS with a clean route; the
chain before room was made in the rows (trial e9, from an earlier trial's
global-route database) left -0.065 ps, 168 misses and two router spacing
violations; the chain of commit 39019dc (trial e18) routed clean with 64
misses but lost setup, -130.6 ps, on nets that its incremental route took
round the full grid (design review R8); the chain as it stands (trial
e19, commit 3b52bcb, one pass) routes clean and leaves setup -6.2 ps on
two clock-gate enables, hold -7.0 ps at FF on one input and 12 slew
misses at SS (record "neva_mac ECO on the routed top").

``flow/top/eco_route.tcl``:

* the base variant's final SPEF is read at both corners; nets that the
  stage changes are estimated from placement at 1.15 times the platform's
  wire capacitance, the ratio measured between the extraction and the layer
  values on the seventeenth run's routed wires of 10 to 60 um
* clock flavours for the port-register window first, as in the
  threshold-voltage ECO below, with the SDC read again after them, so that
  the repairs see the clock arrivals the design will have; the swapped tree
  cells count as unchanged, and their wires stay
* the global router's incremental mode starts from the guides stored in the
  routed database, with the tree's non-default rules taken off (the clock
  wires are not touched, so the detailed router keeps them)
* slew: each driver whose net misses 288 ps (320 ps less 10%) at a load is
  sized up to the smallest larger cell of the same function, flavour and
  pins that meets it, or the largest there is, in two passes; repeaters
  are not added for this in general, since a repeater on a net that
  crosses a tile has no row under it and was legalized up to 57 um off in
  a trial (record "neva_mac ECO on the routed top"); registers are not
  sized (every register with
  ``ECO_SIZE_REGISTERS=1``, but with all of them sized the west column
  channel did not route, trial e7)
* slew, registers: a register whose net reaches a sink over 40 um away
  (``ECO_REGISTER_REACH_UM``) is sized like the drivers above, with room
  made at its place in its row (below). One that finds no room goes back
  to its size, and its sinks over 40 um away go behind one BUFx6f
  (``ECO_REGISTER_BUFFER_CELL``), placed beside it at once with room made
  in the nearest row within 15 um, or taken out again where there is
  none; nets that reach a clock pin, tile or SRAM are left alone. Without
  the buffer, the psum buffer's read registers in the spine went back to
  SDFHx1 (trial e19: 543 ps at a sink 66 um away, and 493 ps at a scan
  input 17 um away on the same net), and a BUFx4f there read 350 ps at a
  sink 78 um away (trial e25)
* slew, nets of many sinks: a net still over the target with more than 16
  sinks, not driven by a register, which reaches no clock pin, tile or
  SRAM, is cut along the longer side of its sinks' box into groups of at
  most 16, each driven by a BUFx2 at the group's centre (the result
  buffer's load-enable net, 58 sinks along 55 um of the west column
  channel, read 442 ps at SS even behind a BUFx12f on trial e9's database;
  a register's net of 15 sinks put behind one buffer cost 118 ps of setup
  in trial e17); each BUFx2 is then sized up like the drivers above, but
  until its net meets 192 ps (320 ps less 40%, ``ECO_NEW_SLEW_MARGIN``),
  since a group can spread across the die where the net is not a channel
  and the estimate reads such nets too fast (in the clean run of commit
  8ccfae9 one BUFx2 drove 12 scan-enable pins from x = 11.5 to 146 um and
  read 368 ps; sized to BUFx3 within 288 ps in trial e25, it read 482 ps
  once routed)
* slew, long nets of one sink: a net that still misses the target at its
  driver's largest size, with one sink over 40 um away and no register
  driving it, gets a BUFx4f (``ECO_SLEW_REPEATER_CELL``) halfway along the
  first L from driver to sink whose halfway point lies in a row off every
  tile and SRAM, sized up like the split buffers (in the same run the input
  buffer of one port, a BUFx16f, drove 167 um to its one sink and read
  323 ps even at FF)
* hold repair (10 ps margin, at most 2% more buffers), each new chain moved
  to its loads
* hold cells at the pin: the resizer times a net from the placement
  estimate once it changes a cell on it, and on the west ports' long nets
  that estimate reads the wire about twice too slow, so the hold repair
  counted endpoints met that it had not mended (design review R10). Each
  endpoint under the margin before the repair, by the routed wires, is
  counted again from that slack plus the delay of the new hold cells now on
  its worst path; where the sum is still under the margin, HB1xp67 (RVT)
  cells go in at its pin, one at a time, each one's delay read off the
  path, at most three (``ECO_HOLD_PIN_CELL``, ``ECO_HOLD_PIN_CELLS``), and
  none once the pin's setup slack is under 30 ps
* clock-gate enables: a clock gate whose enable has less than 5 ps of setup
  slack (``ECO_ENABLE_SLACK_PS``) and whose driver is over 40 um away
  (``ECO_ENABLE_REACH_UM``) gets a BUFx4f (SLVT) halfway along an L from the
  driver to the gate, the first L whose halfway point lies in a row off
  every tile and SRAM (``ECO_ENABLE_CELL``). The gates sit at the root of
  their gated trees in the west column channel, their clock pins about
  220 ps ahead of the port registers' mean, and in trial e19 the fill
  decoder's enable reached the weight gate over 104 um with 166 ps of slew
  at the pin and missed setup by 6.2 ps. The repeater is sized from the
  placement estimate: enables at -4.6 and +4.0 ps in the session gained
  12.7 and 3.3 ps at sign-off, and enables at +6.5 and +14.1 ps lost 7.0
  and 32.0 ps, hence the threshold
* setup repair by sizing and flavour only (3 ps margin), with no
  buffering, buffer removal, pin swap or cloning
* only new and changed cells are legalized, every other cell held; a cell
  that the repair only gave another flavour of the same cell at its place
  counts as unchanged, so that it is held and its nets keep their wires
  (in trial e18 the AO21x1 ``_15560_``, made SLVT, was legalized two rows
  away and its 68 um net came back from the router 210 um long); a
  resized register first gets room at its place, by shifting the cells
  beside it in its row (below); a resized cell that legalization moves more
  than 5 um goes back to its place with room made the same way, or else one
  size smaller, or to its former master, after which it is held, and the
  other changed cells are legalized again around it, until none moves that
  far (at most twelve rounds); a new cell (hold cell, split buffer or one
  of the buffers above) that
  legalization moves more than 5 um goes back within 15 um of where the
  repair put it, with room made in the nearest row that has room straight
  above or below it, or else at the nearest spot along the rows within the
  same 15 um, tried in 1 um steps (``ECO_NEW_STEP_UM``), and the new cells
  still farther are listed. Room is made by shifting at most ten cells
  a side along the row into the nearest free sites, each by at most the
  width the cell grew; changed cells not yet held count as absent and are
  legalized again, and the former places of resized cells stay free for
  them. The west column channel's rows are about 95% full with free sites
  one or two at a time, so before this step a larger size there found no
  gap within 5 um and went back to its former master (13 cells in trial
  e12, 2 with room made in trial e15); the
  wires of each net on a changed cell are destroyed, the incremental route
  ends, and its guides are checked against the full route's: the full
  route left the router's grid over capacity in the west half, so the
  incremental route takes the nets it routes again round the full edges
  (trial e18: 212 of the 741 nets it routed again came out more than 25%
  plus 10 um longer, 103 of them over 100 um longer, and the detailed
  router followed them; the fill_ready output's net went from 137 to
  458 um of wire, out to the die's south edge on M7, probes on the base and
  e18 databases). A net whose new guides are more than 25% plus 10 um
  longer than its former ones (``ECO_GUIDE_GROWTH``,
  ``ECO_GUIDE_SLACK_UM``) gets the former guides back, if each of its pins
  lies within 6 um of them (``ECO_GUIDE_PIN_UM``); its own wire is gone,
  so its former tracks are free, and the detailed router joins a pin that
  moved a little to the guides. Then the detailed router routes those nets with the flow's router
  settings and seed, keeping every other net's wires; the detailed route
  runs in a session of its own (``flow/top/eco_route_drt.tcl``) from the
  global-route database, and where it stops on a pin without access
  (DRT-1231, on a net the repair did not touch) the pin is listed and make
  starts it again from that database with the listed pins' nets freed, at
  most four times; resumed in the same session instead, the route started
  from what the stopped one had left and ended at 1,812 and about 1,700
  violations (trials e7 and e8)
* where the route ends with violations, the signal nets named in the
  router's report, and from the second pass on the signal nets of the
  standard cells within 1.5 um of each violation, have their wires
  destroyed and the route runs again over the finished routes, at most
  three times (``flow/top/eco_route_fix.tcl``; trial e9 ended with two
  spacing violations, which rerouting the named nets alone brought back,
  trial e10)

The threshold-voltage ECO (``flow/top/eco_vt.tcl``) swaps cells between the
kit's flavours (SLVT, LVT, RVT):

* clock flavours for the port-register window
  (``flow/top/clock_flavours.tcl``): sign-off holds every register on a
  port path within 47.15 ps (5% of the period) of their mean clock arrival
  at every corner. A port register more than 40 ps after the mean at SS, or
  one whose data inputs miss the hold margin (a late clock takes its fill
  input's hold with it, since the input's minimum delay counts from the
  mean), counts as late; one more than 40 ps before the mean as early. The
  tree cell that drives a late register's clock pin becomes one flavour
  faster; where it has no faster flavour left, the cell above it is taken,
  and so on up the tree. An early register's own clock-pin driver becomes
  one flavour slower, and nothing above it: in a trial, slowing two levels
  above an early weight staging register moved 189 staging registers later,
  and their fill inputs' hold fell from -6.6 to -21.2 ps at SS. A cell
  changes only if no SRAM or tile is below it and every port register below
  it stays inside 40 ps after a 15 ps change the other way. Up to six
  rounds; the SDC is read again before the first (the reference register
  that the written SDC names was picked before routing), after each round
  and after each kind of flavour round below, and the SPEF after it, since
  port delays count from the mean, which moves, and a load that the SDC
  sets is timed wrongly until the SPEF is read again
* the SPEF of the database it reads (``eco_extract.tcl``'s, or the base
  variant's final SPEF with ``TOP_ECO_ROUTE=0``) is read at both corners; no
  extraction runs in this session, since the extractor re-encodes the nets'
  wires in the database it reads, and a database written after it streamed to
  a GDS without seven short M2 path segments (LVS ``gds/wires`` failed on the
  eighth routed run's ECO variant; with the SPEF read instead, it passes)
* on each path under the hold margin (5 ps), the data-path cell with the most
  setup slack becomes one flavour slower, if that slack is over 30 ps; a
  register may be swapped so only if each of its data inputs keeps 30 ps of
  setup slack too
* on each path under the setup margin (3 ps; sign-off read -0.065 ps on an
  output that the stage read at +0.1 ps in trial e9), the data-path cell with the
  most hold slack becomes one flavour faster, if that slack is over 10 ps
* slew, before the hold and setup rounds: the driver of a net over the
  320 ps limit at a load becomes the fastest flavour of its cell where that
  meets the limit and its output keeps the hold margin, and is then held
  from the rounds below (on trial e9's database 21 of 39 such nets met the
  limit so)
* one cell a path a round, up to six rounds, hold again at the end; clock
  tree cells and clock gates change only for the port-register window, and
  SRAMs and the tiles are never swapped

The flavours of a cell share footprint and pins, so no cell moves and no wire
changes: the routing is the detailed router's, and the stage takes about a
minute. It cannot add delay where a path has no cell left to slow, such as a
scan path from one register's output straight into the next one's scan
input, and it mends slew only where a faster flavour of the driver is
enough.

``make top-eco-reroute`` runs ``flow/top/eco.tcl``, the older repair ECO,
kept for trials:

* parasitics are extracted from the routed wires and read at both corners
* clock sinks whose edge is slower than 70 ps at SS get a buffer of their own,
  or their driver is sized up, since slew repair leaves clock nets alone
* ``repair_design``, then hold repair (10 ps margin, at most 20% more
  buffers) with each new chain of hold cells moved to its loads, then setup
  repair (5 ps margin)
* only new and resized cells are legalized, and every other cell stays where
  it was
* the base grid is kept, and the design is routed again whole with the
  flow's own global-route settings, router and seed

Routing only the touched nets was tried on the fifth run's database in two
ways: the router's incremental global route with the tree's non-default rules
taken off (without that, it had not ended after 25 minutes), and a full global
route over the kept wires. Both ran in a few minutes, but the detailed
router's first pass then counted 440,000 and 490,000 violations at 30% of the
die, where a full route counts about 18,000 after its whole first pass, and
both were stopped. So ``eco.tcl`` still routes everything again, which
costs a whole detailed route. ``eco_route.tcl`` differs in where its
incremental route starts: from the guides stored in the routed database
rather than a guide file or a new route, with only the touched nets' wires
destroyed. On the seventeenth run's database its detailed router counted
9,940 violations after its first pass (a full route: 14,297) and none at
the end, in 39 minutes at 6 threads, about as long as a full route.

Each ECO runs last because it needs the routed wires: it repairs on the
extraction of the real routes, which neither the tree stage nor global
routing has.

``make signoff`` runs ``top-eco`` after the final stage, and sign-off
(``-D top_final``), the abstract, the power sources, the routed picture, the
hand-off views and the project's checks read the ECO variant. ``TOP_ECO=0``
makes them read the base variant instead. On the eighth routed run the stage
took sign-off from setup -109.3 ps and hold -32.0 ps to -37.0 ps and -21.6 ps. The older repair ECO (``eco.tcl``) is never part of the chain: both of its
complete runs made setup worse than the routed base they started from:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS before, after (ps)
     - setup TNS before, after (ps)
     - hold WNS after (ps)
   * - on the second routed run
     - -263.2, -701.5
     - -3,929, -44,198
     - -45.9
   * - on the fourth routed run
     - -132.8, -348.0
     - -7,236, -5,024
     - -63.1

Figures are from the stage's own extraction. In both runs the repair chose
its cells while the nets it had made had no parasitics, and once routed the
hold cells or the port's driving cell drove long wires from the west pins.
The run records, with the tool's lines and the next steps, stay in ``runs/``
(neva_mac ECO on the routed top).
