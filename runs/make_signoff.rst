make signoff from a clean checkout
==================================

``make signoff`` ran in a fresh clone of commit b0a9cf2, with an empty build
folder. It rebuilt the tile from RTL to GDS, wrote its views one corner a
session, and ran the sign-off command on it:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 54 s
   PASS  lvs          7 of 7 items passed, 94 s
   PASS  drc          3 of 3 items passed, 545 s
   PASS  gatesim      24 of 24 items passed, 549 s
   PASS  mutants      2 of 2 items passed, 579 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The record check compared the run's figures with ``runs/signoff.csv`` and
found them equal, so the tile rebuilds exactly.

The top was rebuilt through its clock tree. Its global-route stage then
stopped (EST-0005) after antenna repair, which commit e5236ff turned off, so
the top had no sign-off run in this pass. The project's checks then ran on
the last database of each level (the tile's 6_final, the top's 4_cts):

.. code-block:: text

   SLICE REPORT PASS            (1,422 of 1,424 sliced registers within one row, 99.9%)
   tile floorplan check         every item ok, 2 chains of 860 flops
   44 passed, 0 failed          (top floorplan check)
   SLVT SHARE PASS: 0.31% SLVT (72 of 23593 cells), at most 28%
   SLVT SHARE PASS: 3.21% SLVT (814 of 25388 cells), at most 28%
   RESET XCHECK PASS: 111 checks over two resets of 4 edges

The run was stopped during the tile's scan flush, to give the machine to the
top's detailed route, so the scan flush and flat timing have no verdict from
this pass. A second pass of the same commit with the antenna fix was stopped
in the top's first detailed-route round for the same reason.

Second pass, commit e5c9527
---------------------------

``make signoff TOP_CORES=5`` ran again in a fresh clone with an empty build
folder, on five cores beside the other runs. The tile rebuilt to GDS and
passed again (``SIGNOFF PASS mac_tile``, 27 checks), and its ``record`` check
found the figures equal to ``runs/signoff.csv``. The top was rebuilt through
synthesis, floorplan, placement, clock tree and global route, and was stopped
in its detailed route: the ECO stage that the chain then held had been found
to crash the detailed router on the working build, and the commits after it
changed the grid script and took the ECO out of the chain. So the top has no
sign-off verdict from a clean checkout yet, and the project's checks did not
run in this pass.

Third pass, commit 553531a
--------------------------

``make signoff TOP_CORES=7`` ran in a fresh clone with an empty build folder
and went through to the end (09:17 to 11:42 UTC, on seven cores beside other
runs). It rebuilt both levels to GDS and ran the sign-off command and the
project's checks on each. The tile:

.. code-block:: text

   SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its ``record`` check found the figures equal to ``runs/signoff.csv`` again.
The top (third routed run; the same clock-tree database, byte for byte, as
the working build's run on eight cores):

.. code-block:: text

   FAIL  drc          M6.AUX.3 twice at (0.54, 131.36) and (0.59, 131.36) um
   FAIL  lvs          1 short: VSS to fill_data[409] to res_data[152]
   FAIL  record       setup, hold and wire length moved from the second run's record
   SIGNOFF FAIL neva_mac (not signed off): 22 passed; failed: drc, lvs, record;
     open: routing, ir, slack, clocks, electrical
   figures: cell_area_um2=3762.4 wire_length_um=5.6642e+05 power_mw=198.17
     setup_slack_ns=-0.062922 hold_slack_ns=-0.082363 timed_endpoints=26986

The DRC and LVS failures are the two M6 shorts at the west edge described in
``runs/neva_mac_route.rst``; they now have pending rows. The record was renewed
afterwards from the working build of the same run (``--only slack,routing
--record``). The project's checks in the same pass:

.. code-block:: text

   SLICE REPORT PASS                  (1,422 of 1,424 sliced registers within one row, 99.9%)
   tile floorplan check               every item ok
   44 passed, 0 failed                (top floorplan check)
   SLVT SHARE PASS: 0.31% SLVT (72 of 23593 cells), at most 28%
   SLVT SHARE PASS: 3.77% SLVT (960 of 25455 cells), at most 28%
   RESET XCHECK PASS: 111 checks over two resets of 4 edges
   SCAN FLUSH PASS: 2 chains, 1738 shift cycles at 5.0 ns
   SCAN FLUSH PASS: 16 chains, 2408 shift cycles at 5.0 ns
   FLAT TIMING FAIL: 0 of 4 mode and corner runs passed
     func SS: setup WNS -62.9 ps, hold WNS -102.8 ps; func FF: hold WNS -92.1 ps

Flat timing fails on top-level paths only; across the tile boundary it reads
setup +143.3 ps into and +538.6 ps out of the tiles at SS, and hold +13.6 ps
into and +23.0 ps out of them at FF. So ``make signoff`` now takes every level
from a clean checkout to a verdict: the tile is signed off, the top is not.

Release 1.0, commit d526841
---------------------------

``make signoff`` ran once in a fresh clone of commit d526841 with an empty
build folder, on eight cores (08:40 to 11:46 UTC, the top's flow on six
threads, its detailed route 83 minutes). The tile:

.. code-block:: text

   SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its ``record`` check found the figures equal to ``runs/signoff.csv``, so the
tile rebuilt exactly once more. The top (ninth routed run, ECO variant;
record "neva_mac routing", Ninth routed run):

.. code-block:: text

   OPEN  electrical   slew: 626 pins over 320 ps at SS, worst 610 ps at output1814/A (err_flag)
   OPEN  slack        setup -80.8 ps at SS (fill_data[1] to fill_ready), 59 endpoints;
                      hold -44.3 ps at FF (232 endpoints), -36.0 ps at SS
   OPEN  lvs          5 shorts
   OPEN  routing      27 items in 8 rules, 6 shorts, all in the west row channel but one
   OPEN  clocks       port skew 93.8 ps at SS (657 of 2,692 port registers over 47 ps);
                      clock slew 64.6 ps at TT on 6 pins
   OPEN  drc          4 markers (M4.AUX.3) at the router's shorts
   OPEN  goals        die area 64,012.03 um2 against 64,012 (limit misstated)
   FAIL  record       setup -80.8 ps, recorded as -109.3 ps
   SIGNOFF FAIL neva_mac (not signed off): 22 passed; failed: record;
     open: routing, drc, lvs, slack, clocks, electrical, goals;
     not applicable: frozen, antenna, rebuilt, faults

Static drop passed (VDD 1.91%), as did bench, coverage, mutants, gate-level
simulation, equivalence, crossings, LVS's wire and cell items and the levels
check, which found the tile's run signed off. The project's checks in the
same pass:

.. code-block:: text

   SLICE REPORT PASS
   CHECK PASS                          (tile floorplan)
   44 passed, 0 failed                 (top floorplan check)
   SLVT SHARE PASS: 0.31% SLVT (72 of 23593 cells), at most 28%
   SLVT SHARE PASS: 3.31% SLVT (787 of 23786 cells), at most 28%
   RESET XCHECK PASS: 111 checks over two resets of 4 edges
   SCAN FLUSH PASS: 2 chains, 1738 shift cycles at 5.0 ns
   SCAN FLUSH PASS: 16 chains, 2408 shift cycles at 5.0 ns
   FLAT TIMING FAIL: 0 of 4 mode and corner runs passed
     func SS: setup WNS -37.0 ps, hold WNS -71.7 ps; func FF: hold WNS -62.6 ps

Flat timing fails on top-level paths. Across the tile boundary it reads setup
+63.6 ps into and +452.0 ps out of the tiles at SS, and hold +44.1 ps into
and -0.5 ps out of them at FF. ``make signoff`` exited with status 2, because
flat timing failed.

Then ``signoff run signoff/NAME.toml --release`` ran on each level in the
same clone (the top with ``-D top_final`` on the ECO variant, as ``make
signoff`` judged it):

.. code-block:: text

   SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL neva_mac (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks,
     electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

At a release the pending rows do not count, so the top's open checks fail.
The tile's mutant check still passes there: without its own bench, which
sign-off runs as an extra bench and does not count at a release, the top
bench catches 30 of 30 mutants and 16 of 20 control mutants (80% against
70%). The four survivors are ``psum_valid``, ``step_last_q``,
``align_valid`` and ``leave_valid`` stuck at 1, which the top never shows
at its ports.

``make handoff`` in the clone then failed its check:

.. code-block:: text

   MISS  build/top/results/asap7/neva_mac/base/6_final.odb is not among the recorded inputs of the neva_mac sign-off run
   MISS  neva_mac.gds differs from build/top/results/asap7/neva_mac/base/6_final.gds (signoff/neva_mac.toml [files] gds)
   HANDOFF CHECK FAIL: 2 misses

The check took the top's final database from the configuration's default
variant (base), while ``make signoff`` had judged the ECO variant. Every
other view matched its sign-off run. Commit 53963ad passes the variant from
make to the check, and the configuration's default is now the ECO variant
(commit 1945363).

With that fix, ``make handoff`` ran from a clean clone of commit 53963ad whose
``build`` folder was the release clone's, so that it read the release run's
databases and sign-off runs unchanged:

.. code-block:: text

   HANDOFF CHECK PASS: the views are those of the databases and tile views that sign-off read
   HANDOFF MANIFEST: 30 files in build/handoff/MANIFEST.tsv, commit 53963ad2d32c1358be9e6a71ef13e4558e6187f7

The manifest names commit 53963ad, the checkout that ran the hand-off. The
databases behind it were built at d526841, and the two commits differ in the
flow only by the placement of the pass-through pin buffers, which the
hand-off does not run.

Clean checkout of commit 2008a7f (twelfth routed run)
-----------------------------------------------------

``make signoff`` ran once more in a fresh clone, of commit 2008a7f, with an
empty build folder, on eight cores (from 15:48 UTC; the top's flow on six
threads, its detailed route 83 minutes). A run of commit d2dd15e, started
earlier for the same purpose, had been cut off in the top's detailed route
when its machine was replaced, and left nothing. The tile:

.. code-block:: text

   SIGNOFF PASS mac_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The ``lock`` check had no locked limits beside the clone to compare, so it
did not apply; its ``record`` check found the figures equal to
``runs/signoff.csv``, so the tile rebuilt exactly once more. The top
(twelfth routed run, ECO variant; record "neva_mac routing", Twelfth routed
run):

.. code-block:: text

   OPEN  routing      213 router violations in 19 rules, 38 shorts, most at x = 55 to 60 um, y = 50 to 55 um
   FAIL  drc          15 markers in 5 rules at the router's violations
   OPEN  lvs          23 shorts
   OPEN  slack        setup -97.1 ps at SS (res_ready to skid_data[64]), 65 endpoints;
                      hold -22.1 ps at SS, -16.4 ps at FF (pt_in_data[79] into its pass-through register)
   OPEN  clocks       port skew 63.5 ps at SS (246 of 2,692 port registers over 47 ps); clock slew 70.2 ps at TT on 1 pin
   OPEN  electrical   346 pins over 320 ps of slew at SS
   OPEN  goals        die area 64,012.03 um2 against 64,012 (limit misstated)
   FAIL  record       setup, cell area and wire moved from the tenth run's record
   SIGNOFF FAIL neva_mac (not signed off): 21 passed; failed: drc, record;
     open: routing, lvs, slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults

Static drop passed (VDD 1.91%, VSS 2.18% against 2.2%), as did bench,
coverage, mutants, gate-level simulation, equivalence, crossings and the
levels check. The project's checks in the same pass:

.. code-block:: text

   SLICE REPORT PASS
   CHECK PASS                          (tile floorplan)
   44 passed, 0 failed                 (top floorplan check)
   SLVT SHARE PASS: 0.31% SLVT (72 of 23593 cells), at most 28%
   SLVT SHARE PASS: 4.19% SLVT (1025 of 24482 cells), at most 28%
   RESET XCHECK PASS: 111 checks over two resets of 4 edges
   SCAN FLUSH PASS: 2 chains, 1738 shift cycles at 5.0 ns        (tile)
   SCAN FLUSH PASS: 16 chains, 2408 shift cycles at 5.0 ns       (top)
   FLAT func  SS  setup WNS -55.0 TNS -774.7  hold WNS -57.0 TNS -9858.2
                  into tile setup 64.5 hold 101.1  out of tile setup 445.1 hold 14.6
   FLAT TIMING FAIL: func SS: setup WNS -55.0 ps, hold WNS -57.0 ps
   FLAT func  FF  setup WNS 45.8 TNS 0.0  hold WNS -31.0 TNS -2866.4
                  into tile setup 207.4 hold 37.9  out of tile setup 709.6 hold 2.1
   FLAT TIMING FAIL: 0 of 4 mode and corner runs passed (shift: hold -57.0 ps at SS, -31.0 ps at FF)

Flat timing fails on top-level paths, as sign-off does; across the tile
boundary it keeps margin at every corner (hold +2.1 ps out of the tiles at
FF). ``make signoff`` exited with status 2, because flat timing failed. The
top came out worse than release 1.0 in setup and routing, so no release was
made from this run: ``signoff run --release`` and ``make handoff`` were not
run on it, and release 1.0 stands. The cause and the withdrawal of its
changes are in the record "neva_mac routing", Twelfth routed run.

Commit 8776900
--------------

``make signoff`` ran in a fresh clone of commit 8776900 with an empty build
folder (from 22:17 UTC, on seven cores beside a trial; the top's flow on
six threads, its ECO on eight). The tile:

.. code-block:: text

   SIGNOFF PASS mac_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Its ``record`` check found the figures equal to ``runs/signoff.csv``. The
lock item reads N/A in a clone outside the working folder. The top's base
flow did not give the seventeenth routed run's database (a different
``5_route.odb``; its repair stage started from setup -63.1 ps and hold
-11.2 / -7.6 ps at SS / FF, against -75.6, -9.1 and -5.8 ps there). Its
``make top-eco`` (the chain of trial e23: hold cells at 46 pins, three
enable repeaters, six register buffers) routed to 0 violations after two
stops on pins without access (DRT-1231) and read setup -4.3 ps, hold
+5.7 ps and 26 slew misses in its flavour ECO. Sign-off of the top:

.. code-block:: text

   OPEN  slack        setup -4.6 ps at SS, fill_valid into the weight gate of g_weight_stage[1]
                      (1 of 12,665 endpoints); hold met at every corner
   OPEN  electrical   slew 26 pins at SS (worst res_data[125]/SI 612 ps, hold12668/Y 605 ps),
                      10 at TT; capacitance 1 pin (hold12668/Y 25.7 fF against 23.04 fF)
   OPEN  goals        die area 64,012.03 um2 against 64,012 (limit misstated, pending)
   PASS  routing, lvs, drc, ir, clocks, bench, coverage, equiv, gatesim, mutants and the rest
   SIGNOFF OPEN neva_mac (not signed off): 26 passed; open: slack, electrical, goals;
     not applicable: lock, frozen, antenna, rebuilt, faults

The open items are those of the pending rows, which describe trial e19;
the figures differ (e19: setup -6.2 ps on two enables, hold -7.0 ps, 12
slew pins). The worst slew pins are the scan input of
``res_data[125]`` and ``hold12668``, a hold cell that legalization took
57.8 um from where the repair put it (FLW 809; design review R11).

The project's checks in the same pass:

.. code-block:: text

   SLICE REPORT PASS
   CHECK PASS                          (tile floorplan)
   44 passed, 0 failed                 (top floorplan check)
   SLVT SHARE PASS: 0.31% SLVT (72 of 23593 cells), at most 28%
   SLVT SHARE PASS: 4.26% SLVT (1053 of 24744 cells), at most 28%
   RESET XCHECK PASS: 111 checks over two resets of 4 edges
   SCAN FLUSH PASS: 2 chains, 1738 shift cycles at 5.0 ns        (tile)

The run was stopped at the end of the session during the top's scan
flush, so the top's scan flush and flat timing have no verdict from this
pass, and ``make signoff`` no exit status. No release was made from it.

Commit 8ccfae9
--------------

``make signoff`` ran in a fresh clone with an empty build folder on a
new machine, on eight cores (the tile on eight threads, the top's flow on
six, its ECO on eight). The clone was made at commit 241fd47 and moved to
commit 8ccfae9 while the tile was being built, before the top's flow
started; the two commits differ in documents and in the top's ECO stage
only. The tile:

.. code-block:: text

   SIGNOFF PASS mac_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Its ``record`` check found the figures equal to ``runs/signoff.csv``, so
the tile rebuilds exactly on this machine. The top's base flow ended its
detailed route with one end-of-line violation on M4 between two psum
buffer data nets at (188.5, 166.4) um, which the ECO's route cleared. Its
``make top-eco`` gave 46 pins a hold cell, two clock-gate enables a
repeater and the three psum read registers without room a buffer beside
them. The new cells that legalization took over 5 um went back within
13.4 um of where the repair put them (26 of 549; 57.8 um in the run of
commit 8776900). The detailed route stopped twice on scan-enable pins
without access (DRT-1231) and, started a third time, ended with no
violation. Sign-off of the top:

.. code-block:: text

   OPEN  slack        setup -0.5 ps at SS, fill_valid into the activation gate's enable
                      (1 of 12,665 endpoints); hold met at every corner (+9.3 / +10.4 / +8.1 ps)
   OPEN  electrical   slew 17 pins at SS (worst u_header_gate/u_icg/SE 428 ps), 4 at TT, 1 at FF;
                      capacitance met
   OPEN  goals        die area 64,012.03 um2 against the limit of 64,012 that the clone held
   PASS  routing, lvs, drc, ir (2.08%), clocks, bench, coverage, equiv, gatesim, mutants and the rest
   SIGNOFF OPEN neva_mac (not signed off): 26 passed; open: slack, electrical, goals;
     not applicable: lock, frozen, antenna, rebuilt, faults

Every failing item was in ``signoff/pending`` of the clone, which still
described trial e19. The goal failed because the clone held the limit
before it was corrected to 64,012.04 um2. Sign-off of the same databases
from the working folder, with the corrected limit, the pending rows keyed
by item and ``--record``, reads:

.. code-block:: text

   PASS  lock, goals and 25 more
   OPEN  slack        setup/func/SS -0.5 ps
   OPEN  electrical   slew/func/SS and slew/shift/SS 17 pins, slew/func/TT and slew/shift/TT 4,
                      slew/func/FF and slew/shift/FF 1
   SIGNOFF OPEN neva_mac (not signed off): 27 passed; open: slack, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those in ``runs/signoff.csv``. The project's checks in the
same pass:

.. code-block:: text

   SLICE REPORT PASS
   CHECK PASS                          (tile floorplan)
   44 passed, 0 failed                 (top floorplan check)
   SLVT SHARE PASS: 0.31% SLVT (72 of 23593 cells), at most 28%
   SLVT SHARE PASS: 4.19% SLVT (1037 of 24740 cells), at most 28%
   RESET XCHECK PASS: 111 checks over two resets of 4 edges
   SCAN FLUSH PASS: 2 chains, 1738 shift cycles at 5.0 ns        (tile)
   SCAN FLUSH PASS: 16 chains, 2408 shift cycles at 5.0 ns       (top)
   FLAT TIMING FAIL: func SS: setup WNS -27.5 ps
   FLAT TIMING PASS: func FF, shift SS, shift FF

Flat timing misses on the top's port paths (``fill_valid`` into the
activation gate's enable, ``res_ready`` into the result buffer), where the
flat run counts the port budgets from the mean clock arrival over the
tiles' registers as well as the top's; across the tile boundary it reads
setup +77.8 ps into and +434.0 ps out of the tiles at SS, and hold
+41.0 ps into and +15.9 ps out of them at FF. ``make signoff`` therefore
exited with status 2, after 2 h 51 min (09:13 to 12:04 UTC). No release
was made from this run.
