Runs
====

One line for each run that decided something. Timing is at SS (setup) and FF
(hold) with 5% OCV and the specification's uncertainties. Overflow is global
routing overflow, DRC the router's violations. Area is the die area.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile trial synthesis, ROWS 4 and 3
     - mac_tile
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,186 and less (cells 16,940 and 13,010, generic script)
     - design review R8 in doc/design_review.rst
   * - tile, ABC delay script
     - mac_tile
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,980 cell area (38% SLVT), rejected
     - mac_tile_placement.rst
   * - tile, default script, LVT in synthesis
     - mac_tile
     - detailed placement
     - +32.4
     - 0
     - -0.5 (before the tree)
     - n/a
     - n/a
     - 5,263
     - mac_tile_placement.rst
   * - tile, routed, run 1, rebuilt tree
     - mac_tile
     - GDS, sign-off
     - +8.3
     - 0
     - +7.8
     - 0
     - 0
     - 5,263
     - mac_tile_route.rst
   * - tile, routed, run 2, scan port buffers
     - mac_tile
     - GDS, sign-off
     - +11.0
     - 0
     - +6.7
     - 0
     - 0
     - 5,263
     - mac_tile_route.rst
   * - tile, routed, run 3, hold margin 15 ps
     - mac_tile
     - GDS, sign-off
     - +15.3
     - 0
     - +13.1
     - 0
     - 0
     - 5,263
     - mac_tile_route.rst
   * - top, placement with the tile's final views
     - neva_mac
     - detailed placement
     - +3.4
     - 0
     - -27.9 (ideal clock, before hold repair)
     - n/a
     - n/a
     - see ``flow/top/die_area.tcl``
     - ``make top-timing`` (worst path res_ready to res_data)

   * - tile, rebuilt from a clean checkout by ``make signoff``
     - mac_tile
     - GDS, sign-off PASS (27 checks)
     - +16.4
     - 0
     - +12.2
     - 0
     - 0
     - 5,263
     - runs/signoff.csv
   * - top, placement with the fill gates beside the port
     - neva_mac
     - detailed placement
     - -1.5
     - -2.6
     - -25.6 (ideal clock, before hold repair)
     - n/a
     - n/a
     - 64,012
     - ``make top-timing``
   * - top, tree with early gates delayed and SRAMs a level up
     - neva_mac
     - clock tree and repair
     - +2.2
     - 0
     - +14.0 (placement parasitics)
     - n/a
     - n/a
     - 64,012
     - neva_mac_cts.rst
   * - top, global route, M6 and M7 unreduced
     - neva_mac
     - global route
     - not reported
     - not reported
     - not reported
     - 157
     - n/a
     - 64,012
     - neva_mac_route.rst

   * - top, detailed route (17 rounds) and first sign-off run
     - neva_mac
     - GDS, sign-off FAIL
     - -126.8
     - not read
     - -105.1
     - 157 (global)
     - 6
     - 64,012
     - neva_mac_route.rst
   * - top, second routed run (five-row stacks, tree buffers every 40 um,
       SRAMs by arrival) and its sign-off run
     - neva_mac
     - GDS, sign-off FAIL
     - -279.2
     - -8,103
     - -39.2
     - 52 (global)
     - 1
     - 64,012
     - neva_mac_route.rst
   * - top, ECO on the second routed run, routed again (not in the chain)
     - neva_mac
     - detailed route; final report stopped
     - -701.5 (own extraction)
     - -44,198
     - -45.9 (own extraction)
     - 121 (global)
     - 5
     - 64,012
     - neva_mac_eco.rst
   * - top, third routed run (grid at 0.564 um, hold cells at their loads), commit 553531a, 8 threads; equal in the clean-checkout run
     - neva_mac
     - sign-off (SIGNOFF FAIL: drc, lvs, record; 22 pass)
     - -62.9
     - -511.1
     - -82.4
     - 4
     - 5
     - 64,012
     - neva_mac_route.rst, make_signoff.rst
   * - top, fourth routed run (west pins clear of the stack pads), commit de018ef, 8 threads; its sign-off left out the tiles' power (no tile run in that build)
     - neva_mac
     - sign-off (SIGNOFF FAIL: routing and record on stale rows, levels; LVS, DRC pass)
     - -132.8
     - -8,375
     - -53.3
     - 9
     - 0
     - 64,012
     - neva_mac_route.rst
   * - top, ECO run 2 on the fourth routed run (hold chains at their loads, base grid kept), 8 threads
     - neva_mac
     - GDS (own extraction)
     - -348.0
     - -5,024
     - -63.1 (own extraction)
     - n/a
     - n/a
     - 64,012
     - neva_mac_eco.rst
   * - top, fifth routed run (built tree estimated on M3), commit 4cd3592, 7 threads
     - neva_mac
     - sign-off (SIGNOFF FAIL: routing, drc, lvs on stale rows, record; 22 pass)
     - -120.6
     - -17,140
     - -29.3
     - 4
     - 0
     - 64,012
     - neva_mac_route.rst
   * - top, west port trials p1 to p5 on the fifth run's synthesis, 4 threads (own STA)
     - neva_mac
     - global route
     - +58.5 to -65.5
     - n/a
     - -47.8 to -67.6
     - 16 to 76
     - n/a
     - 64,012
     - neva_mac_route.rst
   * - top, sixth routed run (west port stage, grid from the current), commit fdca5ca, 7 threads; stopped in detailed routing
     - neva_mac
     - detailed route, pass 13 (59 violations)
     - +8.5 (global route, own STA)
     - 0.0
     - -47.8 (global route, own STA)
     - 32
     - 59 after pass 13
     - 64,012
     - neva_mac_route.rst
   * - top, tree-stage trials A to E on the sixth run's placement, 4 threads (own STA)
     - neva_mac
     - tree stage
     - +0.4 to -8.2
     - n/a
     - +2.2 to -6.3
     - n/a
     - n/a
     - 64,012
     - neva_mac_cts.rst
   * - top, seventh routed run (5 ps hold margin, no early-leaf delays), commit 89e55dc, 12 threads; stopped in detailed routing
     - neva_mac
     - detailed route, pass 11 (100 violations after pass 10)
     - +12.1 (global route, own STA)
     - 0.0
     - -37.2 (global route, own STA)
     - 33
     - 100 after pass 10
     - 64,012
     - neva_mac_route.rst
   * - top, eighth routed run (result data logic beside its registers), commit 4c5e860, 8 threads to global route; uncapped detailed route stopped in pass 10
     - neva_mac
     - detailed route, pass 10 (48 violations after passes 8 and 9)
     - +60.5 (global route, own STA)
     - 0.0
     - -49.0 (global route, own STA)
     - 14
     - 48 after pass 9
     - 64,012
     - neva_mac_route.rst
   * - top, eighth routed run, detailed route again on 11 threads capped at eight passes, to GDS and sign-off
     - neva_mac
     - sign-off (SIGNOFF FAIL)
     - -109.3
     - -7,890
     - -32.0
     - 14
     - 48
     - 64,012
     - neva_mac_route.rst
   * - top, eighth routed run after the threshold-voltage ECO (760 swaps), sign-off of the ECO variant
     - neva_mac
     - sign-off (SIGNOFF FAIL)
     - -37.0
     - -668
     - -21.6
     - 14
     - 48
     - 64,012
     - neva_mac_route.rst
   * - release 1.0: ``make signoff`` in a clean clone of commit d526841, tile
     - mac_tile
     - sign-off (SIGNOFF PASS, also with ``--release``)
     - +16.4
     - 0
     - +12.2
     - 0
     - 0
     - 5,263
     - make_signoff.rst
   * - release 1.0, top: ninth routed run (result data logic by distance, ECO in the chain), 6 threads, sign-off of the ECO variant
     - neva_mac
     - sign-off (SIGNOFF FAIL)
     - -80.8
     - -484
     - -44.3
     - 8
     - 40
     - 64,012
     - make_signoff.rst, neva_mac_route.rst
   * - top, tenth routed run (pass-through pin buffers at the channel edges), commit a9ec12a from the release run's placement inputs, 6 threads, sign-off of the ECO variant
     - neva_mac
     - sign-off (SIGNOFF FAIL)
     - -43.4
     - -1,553
     - -12.4
     - 0
     - 13
     - 64,012
     - neva_mac_route.rst
   * - top, fan-out split trials A to D (commit d2dd15e is B), tenth run's placement inputs, 6 threads, own STA at global route
     - neva_mac
     - global route
     - +52.4 (B)
     - n/a
     - -47.8 (B; -70.9 at SS)
     - 34 (B)
     - n/a
     - 64,012
     - neva_mac_route.rst
   * - top, review-fix trials E to J (commit fc857d0 is I), same inputs and reading
     - neva_mac
     - global route
     - +54.5 (I)
     - n/a
     - -43.7 (I; -64.7 at SS)
     - 29 (I); about 1,000 in E and F
     - n/a
     - 64,012
     - neva_mac_route.rst
   * - top, clock tree net split, trial c (commit 41637ee, withdrawn), twelfth run's placement, 6 threads, own STA at global route
     - neva_mac
     - global route
     - -17.3 (one endpoint)
     - -17
     - -48.1 (-67.3 at SS)
     - 20
     - n/a
     - 64,012
     - neva_mac_route.rst
   * - top, twelfth routed run, make signoff from a clean clone of commit 2008a7f, 6 threads, sign-off of the ECO variant
     - neva_mac
     - sign-off (SIGNOFF FAIL)
     - -97.1
     - -2,179
     - -16.4 (-22.1 at SS)
     - 29
     - 213
     - 64,012
     - make_signoff.rst, neva_mac_route.rst
   * - top, thirteenth routed run (clock tree net split, commit 41637ee, withdrawn), twelfth run's placement, 6 threads, ECO variant
     - neva_mac
     - sign-off (SIGNOFF FAIL)
     - -70.6
     - -1,384
     - -29.6 (-9.8 at SS)
     - 20
     - 114
     - 64,012
     - neva_mac_route.rst
   * - top, fourteenth routed run (the tenth run's flow again, commit 2fb312e), twelfth run's global placement, 6 threads, ECO variant
     - neva_mac
     - sign-off (SIGNOFF OPEN, every failure pending)
     - -43.4
     - -1,553
     - -12.4 (-12.6 at SS)
     - 0
     - 13
     - 64,012
     - neva_mac_route.rst
   * - top, repair on global routes, trials t1 to t3 (t3 is the flow of the sixteenth run), fourteenth run's tree stage, 6 threads, estimate from the routes in memory
     - neva_mac
     - global route
     - -61.4 (t3, one fill bit; next -0.1)
     - -110
     - +3.6 (t3; +5.1 at SS)
     - 0 (t3); 9 and 7 with a full second route (t1, t2)
     - n/a
     - 64,012
     - neva_mac_route.rst
   * - top, fifteenth routed run (fourteenth run's global route, twenty router passes), 6 threads, ECO variant
     - neva_mac
     - sign-off (SIGNOFF FAIL: the LVS pending row has nothing under it)
     - -43.8
     - -1,538
     - -12.4 (-12.8 at SS)
     - 0
     - 2
     - 64,012
     - neva_mac_route.rst
   * - top, sixteenth routed run (repair on global routes, trial t3; twenty router passes), 6 threads, ECO variant
     - neva_mac
     - sign-off (SIGNOFF FAIL: as the fifteenth, and the record)
     - -69.2
     - -3,345
     - -6.0 (-2.4 at SS)
     - 0
     - 1
     - 64,012
     - neva_mac_route.rst
   * - top, seventeenth routed run (commit 61534d0: split and repair on global routes, twenty router passes), fourteenth run's tree stage, 6 threads, ECO variant
     - neva_mac
     - sign-off (SIGNOFF OPEN, 26 passed, once the routing and LVS rows were removed)
     - -22.7
     - -23
     - -7.6 (-5.1 at SS)
     - 0
     - 0
     - 64,012
     - neva_mac_route.rst
   * - top, repair ECO with an incremental route, trial e1 (repeaters for slew), on the seventeenth run's routed database, 6 threads
     - neva_mac
     - sign-off (SIGNOFF FAIL: slack, clocks, electrical, goals open; record)
     - -199.4
     - -3,490
     - -4.9
     - n/a
     - 0
     - 64,012
     - neva_mac_eco.rst
   * - top, repair ECO with an incremental route, trial e2 (drivers sized for slew), on the seventeenth run's routed database, 6 threads
     - neva_mac
     - sign-off (SIGNOFF FAIL: slack, clocks, electrical, goals open; record)
     - -89.5
     - -3,751
     - -2.1 (-0.9 at SS)
     - n/a
     - 0
     - 64,012
     - neva_mac_eco.rst
   * - top, eighteenth routed run (tree's rules put back and 15% slew margin on global routes, both taken out again), fourteenth run's tree stage, 6 threads, ECO variant (flavour swaps only)
     - neva_mac
     - sign-off (SIGNOFF FAIL: routing; slack, clocks, electrical, goals open)
     - -16.6
     - -58
     - -6.8 (-1.3 at SS)
     - 0
     - 2
     - 64,012
     - neva_mac_route.rst
   * - top, eighteenth routed run with the repair ECO with an incremental route (``TOP_ECO_ROUTE=1``, resumed after DRT-1231), 6 threads
     - neva_mac
     - sign-off (SIGNOFF FAIL: routing, LVS, record; slack, clocks, electrical, goals open)
     - -100.8
     - -2,221
     - -7.4 (-4.4 at SS)
     - 0
     - 3 (1 short)
     - 64,012
     - neva_mac_route.rst
   * - top, clock flavours for the port-register window, trial e5 (first version), threshold-voltage ECO on the seventeenth run's routed database, 6 threads
     - neva_mac
     - sign-off (SIGNOFF FAIL: clocks passes but its pending row stood, record; slack, electrical, goals open)
     - +0.9
     - 0
     - -8.9 (-10.7 at SS)
     - n/a
     - 0
     - 64,012
     - neva_mac_eco.rst
   * - top, clock flavours with the hold criterion and the SDC read again, trial e5c (commit a1a9b04's ``make top-eco``), on the seventeenth run's routed database, 1 thread
     - neva_mac
     - sign-off (SIGNOFF FAIL: clocks passes but its pending row stood; slack, electrical, goals open; the row is removed since)
     - -22.7
     - -23
     - -6.5 (-4.3 at SS)
     - n/a
     - 0
     - 64,012
     - neva_mac_eco.rst
   * - top, repair ECO with the guard and registers sized, trial e7 (commit f20e122, ``TOP_ECO_ROUTE=1``), on the seventeenth run's routed database, 8 threads
     - neva_mac
     - detailed route of the ECO (stopped after it)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,812 (636 shorts)
     - 64,012
     - neva_mac_eco.rst
   * - top, repair ECO with the guard, registers not sized, trial e8 (commit d74ddb3), on the seventeenth run's routed database, 8 threads
     - neva_mac
     - detailed route of the ECO, resumed in-session after DRT-1231 (stopped at pass 10)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,736 (pass 10)
     - 64,012
     - neva_mac_eco.rst
   * - top, repair ECO with the detailed route in a session of its own, trial e9 (``eco_route_drt.tcl`` of commit 6a18608 on e8's global-route database, then the flavour ECO), 8 threads; routed picture
     - neva_mac
     - sign-off (SIGNOFF FAIL: routing, record; slack, electrical, goals open)
     - -0.065 (output)
     - -0.065
     - -0.4 (+4.3 at SS)
     - n/a
     - 2 (spacing)
     - 64,012
     - neva_mac_eco.rst
   * - top, the step for violations left on trial e9's routed database, trial e10 (``eco_route_fix.tcl`` of commit b281e88), 8 threads
     - neva_mac
     - detailed route (stopped in its second pass)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2 (the same two)
     - 64,012
     - neva_mac_eco.rst
   * - top, repair stage alone with room made in the rows, trials e11 to e15 and e17's check (``eco_route.tcl`` on the seventeenth run's routed database), 7 or 8 threads
     - neva_mac
     - global route of the ECO
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64,012
     - neva_mac_eco.rst
   * - top, ``make top-eco`` of commit e3761b2 (room in the rows, splits, slew flavours), trial e16, 8 threads
     - neva_mac
     - detailed route of the ECO (stopped on DRT-1231, then by hand for e17)
     - n/a
     - n/a
     - n/a
     - n/a
     - 923 (pass 2)
     - 64,012
     - neva_mac_eco.rst
   * - top, ``make top-eco`` of commit b3a3a63 (register room), trial e17, 8 threads
     - neva_mac
     - sign-off (SIGNOFF FAIL: routing row stale, record; slack, electrical, goals open)
     - -119.0
     - -1,314
     - -5.2 (-2.6 at SS)
     - n/a
     - 0
     - 64,012
     - neva_mac_eco.rst
   * - top, ``make top-eco`` of commit 39019dc, trial e18, 8 threads
     - neva_mac
     - sign-off (see the record; slack, electrical, goals open)
     - -130.6
     - -390.3
     - -6.6 (-3.4 at SS)
     - n/a
     - 0
     - 64,012
     - neva_mac_eco.rst
   * - top, ``make top-eco`` of commit 3b52bcb (former guides for rerouted nets), trial e19, 8 threads; figures recorded in signoff.csv
     - neva_mac
     - sign-off (see the record; slack, electrical, goals open)
     - -6.2
     - -9.5
     - -7.0 (-5.4 at SS)
     - n/a
     - 0
     - 64,012
     - neva_mac_eco.rst
   * - top, second repair pass on trial e19 (``TOP_ECO_FIRST_PASS=2 TOP_ECO_PASSES=2``), trial e20, 8 threads
     - neva_mac
     - sign-off from a copy of the repository (lost against e19; see the record)
     - -10.2
     - -10.9
     - -6.4 (-4.0 at SS)
     - n/a
     - 0
     - 64,012
     - neva_mac_eco.rst
   * - top, trial e19's chain with a second hold repair after the setup repair, trial e21, 8 threads
     - neva_mac
     - repair stage, stopped (the second repair changed nothing; see the record)
     - -4.2 (estimate)
     - -4.2 (estimate)
     - +0.5 at FF (estimate)
     - n/a
     - n/a
     - 64,012
     - neva_mac_eco.rst
   * - top, trial e19's chain with the routed parasitics read again after each repair for nets with unchanged pins, trial e22, 8 threads
     - neva_mac
     - repair stage, stopped (hold -50.1 ps at FF in the session; see the record)
     - -16.3 (session)
     - -26.9 (session)
     - -50.1 (session)
     - n/a
     - n/a
     - 64,012
     - neva_mac_eco.rst
   * - top, ``make top-eco`` of commit 8776900 (hold cells at the pin, enable repeaters under 20 ps, register buffers in place of larger sizes), trial e23, 8 threads
     - neva_mac
     - sign-off from a copy of the repository (hold met; setup and slew lost against e19; see the record)
     - -41.8
     - -123.1
     - +5.5 (+5.3 at SS)
     - n/a
     - 0
     - 64,012
     - neva_mac_eco.rst
   * - top, ``make top-eco`` of commit a4880cf (register buffers only without room, enable repeaters under 10 ps), trial e24, 8 threads
     - neva_mac
     - detailed route, stopped at the end of the session in the third round for the violations left
     - +4.9 (session)
     - 0.0 (session)
     - +9.0 at FF (session)
     - n/a
     - 33 when stopped (2 after the first two rounds)
     - 64,012
     - neva_mac_eco.rst
   * - ``make signoff`` in a clean clone of commit 8776900 (tile and top, the top's ECO as in trial e23), 6 threads, ECO 8; routed picture
     - both
     - sign-off (tile SIGNOFF PASS; top: slack and electrical open)
     - -4.6
     - -4.6
     - met (every corner)
     - n/a
     - 0
     - 64,012
     - make_signoff.rst
   * - ``make signoff`` in a clean clone of commit 8ccfae9 on a new machine (ECO: new cells placed along the rows within 15 um), 6 threads, ECO 8; routed picture
     - both
     - sign-off (tile SIGNOFF PASS; top: slack and electrical open), own checks (flat timing fails on port paths)
     - -0.5
     - -0.5
     - +8.1
     - n/a
     - 0
     - 64,012
     - make_signoff.rst
   * - top, ``make top-eco`` of commit afc1f74 (split buffers sized, slew repeaters, enable repeaters under 5 ps) on the routed base of the clean run of 8ccfae9, trial e25, 8 threads
     - neva_mac
     - sign-off (electrical open; slack passes), flat timing (port paths fail)
     - +2.4
     - 0.0
     - +2.9
     - n/a
     - 0
     - 64,012
     - neva_mac_eco.rst
   * - top, ``make top-eco`` of commit 0497609 (new buffers sized to 192 ps, register buffers BUFx6f) on the same base, trial e26, 8 threads
     - neva_mac
     - sign-off (electrical open; slack passes), flat timing
     - +2.5
     - 0.0
     - +4.8
     - n/a
     - 0
     - 64,012
     - neva_mac_eco.rst

The tile's sign-off run (``signoff run signoff/mac_tile.toml``) reads 0 DRC
violations, LVS pass, 0.41% IR drop against 0.8%, and 11.3 mW on the
workload, and passes every check.
