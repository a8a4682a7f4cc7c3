# Neva-MAC

Neva-MAC is the AN-coded INT8 multiply-accumulate array of an ASIL-D
inference accelerator's safety engine, on ASAP7 at 943 ps (1.06 GHz). The top
codes every activation as 63·a, so every product and partial sum is a multiple
of 63. Eight hardened tiles of 4 x 4 MAC units (`mac_tile`, placed as
`u_tile0` to `u_tile7`) compute a 4 x 32 output block every 272 cycles, each
tile column checks its drained psums mod 63, and the sequencer reruns a
flagged chunk from its old psums. The top (`neva_mac`) holds 14 SRAM macros,
the fill decoder, coder, sequencer, result unit and a 513-flop pass-through
stage for the vector unit's return bus.

<img src="runs/neva_mac_routed.png" width="480" alt="neva_mac routed: eight tiles around the SRAM spine">

The layout is the top of the clean-checkout `make signoff` of commit 8776900
(runs/make_signoff.rst, Commit 8776900).

**Release 1.0 (commit d526841, tag `v1.0`): the top is not signed off.**
`make signoff` ran once in a clean clone of the release commit
(runs/make_signoff.rst, Release 1.0). The tile reads `SIGNOFF PASS mac_tile`
(28 checks) and rebuilt to its recorded figures. The top, its ninth routed
run with the threshold-voltage ECO, reads `SIGNOFF FAIL` (22 checks pass):
setup -80.8 ps at SS on `fill_data` into `fill_ready`, hold -44.3 ps at FF
and -36.0 ps at SS into port registers, 626 slew misses, port-register skew
93.8 ps, clock slew 64.6 ps on 6 pins, and a detailed route capped at eight
passes that left 40 violations and 5 shorts in the west row channel, so
routing, LVS and DRC fail too. Static drop passes (VDD 1.91% against 2.2%).
Every failing check of the top has a row in `signoff/pending`. The die-area goal
fails by 0.03 um2 because the limit rounds the frozen outline (302.4 x
211.68 um) down to 64,012 um2; that row says so. `signoff run --release`
reads PASS for the tile and FAIL for the top. `make handoff` failed its own
check at the release commit, which looked for the top's base variant; from
commit 53963ad it builds all 30 views from the release databases and the
check passes. The RTL is frozen (see the
specification, RTL freeze).

Since the release, the pass-through pin buffers sit at the row channel's
edges (commit a9ec12a). Its flow, run from the release run's placement inputs
(tenth routed run, runs/neva_mac_route.rst, Pass-through buffers at the
channel edge), signs off at setup -43.4 ps, hold -12.6 ps, 459 slew misses,
port-register skew 63.8 ps and 13 router violations with 1 short, and clock
slew and the deck now pass; the top still reads `SIGNOFF FAIL`.
It is not part of the release.

A second clean-checkout `make signoff`, of commit 2008a7f (twelfth routed
run, runs/make_signoff.rst), carried a split of long high-fan-out nets, a
20% slew margin and a port hold derate on top of that flow. The tile signed
off again and rebuilt exactly; the top read setup -97.1 ps, hold -22.1 ps
and 213 router violations, most of them in the west column channel between
tiles 2 and 3, where the split buffers crowded the result buffer. These
changes are withdrawn (commit 2fb312e), so the flow is the tenth run's
again, and no release was made from that run. Run again from that build's
global placement, the restored flow signed off figure for figure as the
tenth run (fourteenth routed run: `SIGNOFF OPEN`, every failing check in
`signoff/pending`, the record check equal). A split of late clock tree
nets was routed too (thirteenth run) and withdrawn after its review.

The current flow repairs once more on the global routes, after splitting
the longest nets of many sinks by location (11 nets, 30 buffers, most of
them the result buffer's select nets), and lets the detailed router run
twenty passes instead of eight (commit 61534d0; doc/flow.rst, Repair on the top). Its
seventeenth routed run, from the fourteenth run's tree stage
(runs/neva_mac_route.rst, Seventeenth routed run), signs off with setup
-22.7 ps on one endpoint, hold -7.6 ps at FF on 15 endpoints, 366 slew
misses at SS, port-register skew 57.8 ps (179 registers outside the 47 ps
window), no router violation, LVS and the deck clean, and static drop
1.91% / 2.07%: `SIGNOFF OPEN`, with every failing check in
`signoff/pending` at the time. It is not a clean-checkout run and not part
of the release; `signoff/pending` now describes it with the current ECO
(below).

Two later attempts did not beat it, and are kept as trials
(runs/neva_mac_eco.rst, runs/neva_mac_route.rst, Eighteenth routed run):
a repair ECO on the routed top that routes only the nets it changes
(`flow/top/eco_route.tcl`, run by `make top-eco TOP_ECO_ROUTE=1`; on the
seventeenth run's database it took the SS slew misses from 366 to 168 pins
and hold to -2.1 ps, but setup to -89.5 ps, because an upsized buffer of
the result buffer was legalized 81.5 um away), and the tree's non-default
rules put back after the repair on global routes with a 15% slew margin
(eighteenth routed run: setup -16.6 ps, but port-register skew 74.2 ps and
2 router violations). Both global-route changes are out again, so the
current flow routes the top as commit 61534d0 did; `make top-eco` then ran
the threshold-voltage ECO alone by default (the repair ECO is in its chain
again since, below).

Since commit a1a9b04 that ECO first changes the flavour of clock tree
cells above port registers outside the window (`flow/top/clock_flavours.tcl`;
footprint, pins and wires stay), then mends setup and hold by flavour as
before. On the seventeenth run's routed database (trial e5c,
runs/neva_mac_eco.rst, Clock flavours for the port-register window) the
port-register skew is met at every corner (44.4, 40.5 and 45.3 ps at SS,
TT and FF against 47.15 ps; it was 57.8 ps at SS), hold misses by 4.3 ps at
SS and 6.5 ps at FF on 2 and 6 endpoints (was 5.1 and 7.6 ps on 5 and 15),
setup by 22.7 ps on the same one endpoint, and slew by 366 pins at SS as
before. The routed repair ECO sends a cell that legalization moved over
5 um back to its place (design review H4), and runs its detailed route in
a session of its own, started again from the global-route database after a
stop on a pin without access. With it in the chain (trial e9, run from an
earlier trial's global-route database) the seventeenth run's database
signed off with setup -0.065 ps on one output, hold -0.4 ps at FF, 168 slew
misses at SS and 2 router spacing violations. Since commit e3761b2 the
repair stage makes room for a resized or new cell by shifting the cells
beside it in its row, splits the result buffer's load-enable net, sizes
registers whose nets reach over 40 um, and the flavour ECO makes the
drivers of nets over the slew limit their fastest flavour where that meets
it (runs/neva_mac_eco.rst, Room in the row). `make top-eco` of commit
39019dc on the seventeenth run's database (trial e18, eight threads, from
a clean start of the stage) routes without a violation and leaves 64 slew
misses at SS (37 at TT, 26 at FF), but setup misses by 130.6 ps at SS on
five fill decoder endpoints, output setup by 65.0 ps on `fill_ready`, and
hold by 3.4 / 4.2 / 6.6 ps at SS / TT / FF on one fill input:
`SIGNOFF OPEN`. The stage read setup -4.2 ps before its route; the nets
on those paths came out of the route slower than their estimate: the
incremental global route took the nets it routed again round the full
grid of the west half (212 of 741 over 25% plus 10 um longer). Since commit
3b52bcb such a net gets its former guides back, and a cell that only
changed flavour keeps its place and wires (runs/neva_mac_eco.rst, Former
guides for rerouted nets). `make top-eco` of commit 3b52bcb on the
seventeenth run's database (trial e19, eight threads, one repair pass)
routes without a violation and leaves setup -6.2 ps at SS on two
clock-gate enables fed by `fill_valid` (TT met), hold -5.4 / -5.8 /
-7.0 ps at SS / TT / FF on `fill_data[386]` and 12 slew misses at SS
(6 at TT, 4 at FF), all on nets driven by registers: `SIGNOFF OPEN`
(slack, electrical and goals open), every miss in `signoff/pending`, and
its figures recorded in runs/signoff.csv. A second repair pass on e19's
routed database (trial e20) did worse and is off by default.
Since commit 8776900 the repair stage puts hold cells at the pins of
endpoints whose slack its hold repair had read from the placement
estimate (design review R10), and a repeater halfway along a long
clock-gate enable; `make top-eco` of that commit (trial e23) met hold at
every corner (+5.3 / +9.1 / +5.5 ps at SS / TT / FF), but lost setup
(-41.8 ps) and slew (40 pins at SS) to buffers it had put on registers'
nets in place of larger sizes. Commit a4880cf keeps the hold cells, sizes
registers as before and gives a buffer only to a register that finds no
room for its larger size, and adds an enable repeater only under 10 ps
(trial e24, runs/neva_mac_eco.rst, Hold cells at the pin, enable
repeaters and register buffers). runs/signoff.csv still holds e19's
figures. A clean-checkout `make signoff` of commit 8776900 signed off
the tile (`SIGNOFF PASS mac_tile`) and left the top, on a base database
of its own, at setup -4.6 ps on one clock-gate enable with hold met at
every corner and 26 slew misses at SS (runs/make_signoff.rst, Commit
8776900); it was stopped before the top's scan flush and flat timing had
finished. Trial e24 (commit a4880cf) was stopped in its detailed route,
so that commit has no sign-off figures.
Apart from that run, none of these is a clean-checkout run or part of the
release.

## Targets and results

Figures are from the release run (commit d526841) unless the row says
otherwise.

| target | limit | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 943 ps | tile: setup +16.4 ps (SS), hold +12.2 ps (FF); top: setup -80.8 ps (SS), hold -44.3 ps (FF) | release run, runs/make_signoff.rst |
| placed timing at the trial netlist | WNS >= -47 ps | tile +32.4 ps; top -1.5 ps (hold at FF -25.6 ps before the tree) | runs/mac_tile_placement.rst, `make top-timing` (earlier runs) |
| throughput | <= 272 cycles per block | 272 | bench `workload`, signoff `bench` |
| tile cells (ROWS = 4) | about 22,000 | 22,289 after synthesis | tile sign-off |
| tile utilization | 58% | 58.0% (scan netlist over core), 61.4% routed | tile sign-off |
| SLVT share | <= 28% of cells | tile 0.3% (72 of 23,593 cells), top 3.3% (787 of 23,786); top 4.22% (1,020 of 24,192) on trial e5c, 4.25% (1,049 of 24,663) on trial e9, 4.24% (1,046 of 24,669) on trial e18, 4.14% (1,021 of 24,669) on trial e19 | `make slvt-share` |
| static IR drop, tile share | <= 0.8% | 0.41% | tile sign-off |
| sliced registers on slot | >= 95% | 99.7% (1,420 of 1,424, routed tile) | `make tile-slice-report` |
| tile DRC / LVS | clean | 0 violations / pass | tile sign-off |
| tile power (workload, TT) | none | 11.3 mW | tile sign-off |
| top global route overflow | 0 | 8 gcells after 10 rounds, left to the detailed router; 0 since commit a9ec12a (trial) | runs/neva_mac_route.rst |
| top DRC / LVS | clean | 40 router violations and 5 LVS shorts in the west row channel, 4 deck markers at them; 13 router violations since commit a9ec12a (trial); no violation, LVS and deck clean in the seventeenth routed run; 2 spacing violations, LVS and deck clean, with the repair ECO on it (trial e9); no violation, LVS and deck clean with `make top-eco` of commit 39019dc (trial e18) and of commit 3b52bcb (trial e19) | runs/neva_mac_route.rst, runs/neva_mac_eco.rst |
| static IR drop, top share | <= 2.2% | VDD 1.91%; VDD 1.91% and VSS 2.07% in the seventeenth routed run | top sign-off |
| top power (workload, TT) | none | 198.8 mW | top sign-off |
| flat timing across the tile boundary | >= 0 | setup +63.6 ps into the tiles (SS); hold +44.1 ps into and -0.5 ps out of them (FF); top-level paths fail as in sign-off, hold -71.7 ps at SS. Seventeenth routed run: setup +76.7 ps into the tiles (SS), hold +40.1 ps into and +13.5 ps out of them (FF); top-level port paths fail (setup -41.2 ps, hold -52.4 ps at SS, -12.1 ps at FF). Trial e5c: setup +76.4 ps into the tiles (SS), hold +40.1 ps into and +13.5 ps out of them (FF); top-level port paths fail (setup -22.7 ps, hold -10.6 ps at SS, -9.9 ps at FF). Trial e9: setup +76.0 ps into the tiles (SS), hold +40.4 ps into and +16.4 ps out of them (FF); top-level port paths fail (setup -5.6 ps, hold -2.2 ps at SS, -4.0 ps at FF). Trial e18: setup +78.2 ps into the tiles (SS), hold +40.0 ps into and +16.8 ps out of them (FF); top-level paths fail (setup -130.6 ps, hold -10.1 ps at SS, -9.5 ps at FF). Trial e19: setup +77.6 ps into the tiles (SS), hold +40.1 ps into and +16.8 ps out of them (FF); top-level paths fail (setup -0.2 ps, hold -9.9 ps at SS, -9.6 ps at FF) | `make flat-timing` |
| scan flush | every chain | tile 2 chains, top 16 chains (2,408 shift cycles), 0 mismatches; top again on trials e5c, e9, e18 and e19, 0 mismatches | `make scan-flush` |
| mutants caught | 85% and 70% | top 30 of 30, control 20 of 20; tile 30 of 30, control 20 of 20 (four of the tile's control mutants only by the tile's own bench) | signoff `mutants` |
| `make signoff` from a clean checkout | every level signed off | release run: tile SIGNOFF PASS, top SIGNOFF FAIL; commit 8776900: tile SIGNOFF PASS, top setup -4.6 ps on one clock-gate enable, hold met, 26 slew and 1 capacitance miss at SS (slack and electrical open) | runs/make_signoff.rst |
| RTL coverage | 90% lines and branches | top 100% lines, 99.6% branches; tile 100% and 100% | signoff `coverage` |

Figures of the SRAM macros rest on their typical-only views and are
estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, tile unit testbench, macro and clock-gate models |
| `model/` | Python reference model, Murphi models of the fill and replay protocol |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | project checks that sign-off does not make |
| `signoff/` | sign-off configuration per level, locked limits, pending items |
| `doc/` | specification, interface, tile boundary, protocol, flow and ECO stage, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/` | directed cases from the reference model, bad inputs for the own checks |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys (with `read_slang`), Verilator, Icarus Verilog and KLayout. `make model`
also needs the Debian package `rumur`, which it installs when missing. Only
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Test

```
make test
```

runs the CI set: `signoff run --only lock,design,bench,coverage,mutants` on
the top, the tile flow from RTL through global placement with its constraint,
supply and floorplan checks, the top's synthesis, `signoff run --early` on
both levels, the tile unit testbench, the four-state reset simulation and the
bad-input runs of the own checks. It ends with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds every level to GDS, runs sign-off on each and the own checks (hours) |
| `make handoff` | after `make signoff`: writes the tile's Liberty and both LEFs again, gathers GDS, netlists, SPEF, SDC and the slicing report into `build/handoff`, checks them against the sign-off runs and writes a manifest |
| `make model` | runs the Murphi models (about 10 minutes on 4 threads, outside CI) |
| `make tile-sim`, `make bench` | the tile unit testbench, and the top-level testbench outside sign-off |
| `make flat-timing` | flat timing of both levels' sign-off netlists and parasitics |

## Open items

Every item that is not met stands in `signoff/pending` or `tb/pending` with
its figure and reason. The larger ones:

- The top misses timing after routing. With `make top-eco` of commit
  3b52bcb on the seventeenth routed run (trial e19), setup misses by
  6.2 ps at SS on two endpoints: `fill_valid`, from its input buffer at the
  west edge 113 um away, into the clock-gate enables of the weight gate of
  `g_weight_stage[0]` and of the activation gate, whose clock pins arrive
  about 220 ps before the port registers' mean from which the input delay
  counts. Hold misses by up to 7.0 ps at FF on `fill_data[386]` into its
  weight staging register, driven by its port buffer with no hold cell,
  under the RVT staging-tree cell of design review K6; the repair stage's
  hold repair counted it met, its timer having fallen back to the
  placement estimate for that net (design review R10). The chain of commit
  39019dc (trial e18) had missed setup by 130.6 ps on nets its incremental
  route took round the full grid (design review R8). With hold cells at
  the pins that the hold repair misread and repeaters on the enables
  (commit 8776900, trial e23), hold is met at every corner and the two
  enables pass (+8.1 and +7.3 ps), but the enable of the other weight gate
  lost 32 ps to its repeater and `weight_half`'s new buffer cost 41.8 ps on
  the east write registers; trial e24 (commit a4880cf) is the chain
  without those two.
- Slew: 12 pins over 320 ps at SS with `make top-eco` (trial e19; 64 in
  trial e18, 168 in trial e9), all on nets driven by registers: the psum
  buffer's read registers in the spine, which found no room for a larger
  size, `weight_half`'s net (its register is the largest size, and a split
  of its net cost 118 ps of setup in trial e17), and scan inputs of the
  weight and psum buffers. The repair stage makes room in the row for
  larger sizes, which took the INVx1 pins from 73 (e9) to 31 (e18) and 0
  (e19), and splits the load-enable net (64 pins in trial e9). A buffer
  beside each psum read register for its far sink met the limit in trial
  e23; the same buffer on `weight_half`, sized from the estimate, read
  576 ps once routed, and one in the west column channel found no room and
  went 71.6 um away.
  366 pins over 320 ps at SS in the seventeenth run (459 before the
  split). Read with the flow's own extraction, about half of the pins over
  lie on nets of two to four sinks in and beside the west column channel:
  the result buffer's registers drive their own 55 um of wire to their
  `res_data` port buffers at the west edge and their load-or-hold muxes.
  The rest are on three load-or-hold nets of 34 to 58 sinks below the
  split's threshold and on short nets in the spine. The estimate on global
  routes reads these wires too well, as it did the select nets. Sizing
  the drivers up on the routed database (trial e2) took the misses at SS
  to 168 pins, and a 15% margin on global routes (eighteenth run) to 329.
  Sized as well, the result buffer's registers left the west column
  channel unroutable (trial e7, 1,812 router violations).
- Port-register skew: met since commit a1a9b04 by the clock-flavour step
  of `make top-eco` (trial e5c: 44.4, 40.5 and 45.3 ps at SS, TT and FF
  against 47.15 ps), with 1.8 ps to spare at FF; the step judges the window
  at SS only (design review K3). The tree itself, as the seventeenth run
  routes it, puts 179 of 2,692 port registers outside the window at SS
  (57.8 ps): the result buffer's registers, on leaves at the far end of one
  tree net that runs about 100 um down the west column channel (146 to
  162 ps of input slew at those leaves, about 55 ps of leaf delay against
  33 to 41 ps elsewhere), the replay counters on the same net, and the fill
  decoder's header registers on a gated tree that starts 7 to 14 ps late;
  one weight staging register hangs straight on an upper net of its gated
  tree and sits 52 ps early. Splitting the long tree nets (thirteenth run),
  a clock trunk designed from the floorplan (runs/neva_mac_cts.rst), a
  branch of its own for the channel's far leaves (by hand at the tree
  stage) and the root nets' double spacing put back (eighteenth run) each
  did worse; the flavour step mends it on the routed database instead.
- Routing: `make top-eco` routes without a violation (trials e17, e18 and
  e19, 0 after six to eight passes); its detailed route stops once on the scan
  input `u_act_buffer.data[10]/SI` without access (DRT-1231) and starts
  again from the global-route database, which costs about 20 minutes. The
  previous chain left 2 spacing violations (trial e9).
  With twenty router passes the main flow routes without a
  violation (seventeenth run); the tenth and fourteenth runs, capped at
  eight passes, left 13 violations and 1 LVS short in the west column
  channel between tiles 2 and 3 (6.48 um wide), where the result buffer's
  registers and load-or-hold logic stand and the psum read data from the
  spine come down. The fill gates are not placed by script yet (design
  review, C1).
- The tile's four control mutants in `psum_valid` and `step_last_q` are caught
  only by the tile's own bench, which sign-off runs as an extra bench and
  which does not count at a release. Checks bound into each tile instance from
  the top bench caught all four, but sign-off's design check refuses a bench
  that reaches inside the design (`bench/inside`), so they were taken out.
  What is left is assertions in the tile's RTL, a change to the frozen design
  that has not been made.
- The `cells` figures in the limits (44,000 for the tile, 28,000 for the
  top) are ceilings of twice each level's estimate, since synthesis settings
  alone move a count by about half. The planned sizes stay the requirements'
  estimates of 22,000 and 14,000, and the synthesized counts are reported
  against them.
