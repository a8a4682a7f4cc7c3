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

The layout is the top of the clean-checkout `make signoff` of commit
8ccfae9 (runs/make_signoff.rst, Commit 8ccfae9).

## Status

The tile is signed off; the top is not. In the clean-checkout
`make signoff` of commit 8ccfae9 the tile reads `SIGNOFF PASS mac_tile`
(27 checks, figures equal to runs/signoff.csv) and the top
`SIGNOFF OPEN neva_mac`:

- setup misses by 0.5 ps at SS on one of 12,665 endpoints (`fill_valid`
  into the activation clock gate's enable); TT, FF and the shift mode
  are met;
- hold is met at every corner (+9.3 / +10.4 / +8.1 ps at SS / TT / FF);
- 17 pins miss the 320 ps slew limit at SS, 4 at TT and 1 at FF;
  capacitance is met, and fanout has no limit in Liberty or the SDC;
- routing (no violation), LVS, DRC, static drop (2.08% against 2.2%),
  clocks, port budgets, the benches, coverage, mutants, equivalence and
  gate-level simulation pass.

The verdict is OPEN because each failing check had a row in the clone's
`signoff/pending`, which still described an earlier trial. The project's own
checks on that run pass, except flat timing, which reads setup -27.5 ps
at SS on the top's port paths because it counts the port budgets from
the mean clock arrival over the tiles' registers as well (see Open
items). The run exits with status 2 for that reason.

The current ECO (commit 0497609), run on that clean run's routed base
(trial e26, runs/neva_mac_eco.rst), meets setup (+2.5 ps at SS) and hold
(+4.8 ps at FF) at every mode and corner. Only `electrical` stays open
there: 4 slew pins at SS, 3 at TT and 1 at FF, on two nets. Sign-off of
its databases reads `SIGNOFF OPEN neva_mac` with 28 checks passed and
`electrical` open; `signoff/pending` and runs/signoff.csv describe this
trial. The current commit has had no clean-checkout run of its own.

Release 1.0 (commit d526841, tag `v1.0`) is the only release. Its top
reads `SIGNOFF FAIL` (setup -80.8 ps, hold -44.3 ps, 626 slew misses and
40 router violations; runs/make_signoff.rst, Release 1.0). The RTL is
frozen (see the specification, RTL freeze). The run table in
runs/README.rst lists every run since, with its record.

## Targets and results

Figures are from the clean-checkout `make signoff` of commit 8ccfae9
unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 943 ps | tile: setup +16.4 ps (SS), hold +12.2 ps (FF); top: setup -0.5 ps (SS), hold +8.1 ps (FF); top in trial e26: setup +2.5 ps, hold +4.8 ps | sign-off |
| placed timing at the trial netlist | WNS >= -47 ps | tile +32.4 ps; top -1.5 ps (hold at FF -25.6 ps before the tree) | runs/mac_tile_placement.rst, `make top-timing` (earlier runs) |
| throughput | <= 272 cycles per block | 272 | bench `workload`, sign-off `bench` |
| tile cells (ROWS = 4) | about 22,000 | 22,289 after synthesis | tile sign-off |
| tile utilization | 58% | 58.0% (scan netlist over core), 61.4% routed | tile sign-off |
| SLVT share | <= 28% of cells | tile 0.31% (72 of 23,593 cells), top 4.19% (1,037 of 24,740) | `make slvt-share` |
| static IR drop, tile share | <= 0.8% | 0.41% | tile sign-off |
| static IR drop, top share | <= 2.2% | 2.08% | top sign-off |
| sliced registers on slot | >= 95% | 99.7% (1,420 of 1,424, routed tile) | `make tile-slice-report` |
| DRC / LVS | clean | tile and top: 0 router violations, deck clean, LVS pass | sign-off |
| slew | <= 320 ps | tile met; top 17 pins over at SS, 4 at TT, 1 at FF; 4, 3 and 1 in trial e26 | sign-off `electrical` |
| port-register skew | <= 47.15 ps | top 45.1 ps | sign-off `clocks` |
| power (workload, TT) | none | tile 11.3 mW, top 198.9 mW | sign-off |
| flat timing across the tile boundary | >= 0 | setup +77.8 ps into and +434.0 ps out of the tiles (SS), hold +41.0 ps into and +15.9 ps out of them (FF); top-level port paths setup -27.5 ps at SS (-24.2 ps in trial e26) | `make flat-timing` |
| scan flush | every chain | tile 2 chains (1,738 shift cycles), top 16 chains (2,408), 0 mismatches | `make scan-flush` |
| reset crossing | every register | 111 checks over two resets of 4 edges pass | `make reset-xcheck` |
| mutants caught | 85% and 70% | top 30 of 30, control 20 of 20; tile 30 of 30, control 20 of 20 (four of the tile's control mutants only by the tile's own bench) | sign-off `mutants` |
| RTL coverage | 90% lines and branches | top 100% lines, 99.6% branches; tile 100% and 100% | sign-off `coverage` |
| die area | 64,012.04 um2 | 64,012.03 um2 (302.4 x 211.68 um) | sign-off `goals` |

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
The top's function checks run one sign-off job at a time, because with
four the command once failed to start a mutant's bench (`Text file busy`)
on a loaded machine; CI took about 15 minutes so.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds every level to GDS, runs sign-off on each and the own checks (hours) |
| `make handoff` | after `make signoff`: writes the tile's Liberty and both LEFs again, gathers GDS, netlists, SPEF, SDC and the slicing report into `build/handoff`, checks them against the sign-off runs and writes a manifest |
| `make model` | runs the Murphi models (about 10 minutes on 4 threads, outside CI) |
| `make tile-sim`, `make bench` | the tile unit testbench, and the top-level testbench outside sign-off |
| `make flat-timing` | flat timing of both levels' sign-off netlists and parasitics |

## Open items

Every item that is not met stands in `signoff/pending` with its figure
and reason. The larger ones:

- Slew, on two nets in trial e26: the header clock gate's scan-enable
  pin, 541 ps at SS and 498 ps at FF behind a BUFx6f split buffer whose
  group spreads across the west half, so its wire sets it; and the 15
  sinks of the `weight_half` register over 125 um (design review R5).
  The ECO sizes its new buffers from the placement estimate, which reads
  long nets in the west half too fast, now with a 40% margin (design
  review R11).
- Setup on the clock-gate enables has little margin (+3.2 and +4.7 ps in
  trial e26's closing report). The gates sit at the root of their gated
  trees in the west column channel, with their clock pins about 220 ps
  ahead of the port registers' mean from which the input delay counts,
  and the fill decoder's enables reach them over about 104 um from the
  spine. An enable repeater sized from the estimate has both helped
  (-4.6 to +8.1 ps) and hurt (+6.5 to -0.5 ps, +14.1 to -17.9 ps) once
  routed.
- Flat timing counts the port budgets from the mean clock arrival over
  every register, the tiles' included, where sign-off counts from the
  top's port registers, so its port paths read about 27 ps worse.
- The ECO's detailed route stops on scan-enable pins without access
  (DRT-1231) and is started again from the global-route database, twice
  in the clean run, which costs about 40 minutes.
- The tile's four control mutants in `psum_valid` and `step_last_q` are
  caught only by the tile's own bench, which sign-off runs as an extra
  bench and which does not count at a release. Assertions in the tile's
  RTL would close this, a change to the frozen design that has not been
  made.
- The `cells` figures in the limits (44,000 for the tile, 28,000 for the
  top) are ceilings of twice each level's estimate, since synthesis
  settings alone move a count by about half. The planned sizes stay the
  requirements' estimates of 22,000 and 14,000, and the synthesized
  counts are reported against them.
- Design review items H12, R1 to R7, R9, R11 and K3 to K8 of the ECO
  stage remain open (design review).
