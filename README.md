# Coimbrite-RIP

Coimbrite-RIP is one eight-port input group of a 64-port dragonfly switch with
contention-counter adaptive routing, built in ASAP7 for 1.1 GHz at SS
(0.63 V, 100 C). Each of its eight tiles (`rip_tile`, hardened once and placed
eight times) takes 128-bit flits from a PCS link, checks their CRC-32, buffers
them in four VCs of three flits, routes each packet to a minimal or a
nonminimal output from chip-wide contention counts, and requests the crossbar
per VC. The top level (`rip_top`) holds the 64 contention counters and the
counter exchange with the other groups, the APB configuration interface, the
clock control and the IEEE 1500-style test access, between the fourth and the
fifth tile.

![routed rip_top](runs/rip_top_route.png)

The routed top of run top-21 (release 1.0), 598.86 um x 95.58 um: eight
tiles in one row, the top's own cells in the centre, port, repeater and hold
buffers in the bands above and below the tiles. Change 1 moved no cell.

**The block is not signed off.** Release 1.1 is release 1.0 with change 1,
the tile register `CONTROL` (bit `MINIMAL_ONLY` holds a tile to minimal
routes), made by ECO stages on release 1.0's final databases
(`doc/spec.rst`, section Releases). Both changed levels are open only on
`tool:` rows of `signoff/pending` (the top's levels item through the
tile's), and the project checks pass. Figures below
come from runs tile-15 and top-22 at `a879d42`, and from the release runs,
the syndrome check and the hand-off at `7a52284` (`runs/change1.rst`).

## Releases

| release | commit | ID | tile | top |
|---|---|---|---|---|
| 1.0 | `d0ba549` | 0x52495001 | SIGNOFF PASS in both workloads (tile-14) | SIGNOFF OPEN on sdc in both workloads (top-21) |
| 1.1 | `7a52284` (databases built at `a879d42`) | 0x52495002 | SIGNOFF OPEN on equiv in both workloads; `--release`: SIGNOFF FAIL, failed: equiv | SIGNOFF OPEN on sdc and levels in both workloads; `--release`: SIGNOFF FAIL, failed: sdc, levels |

A release of the top prints SIGNOFF FAIL while the sdc `tool:` rows stand.
The rows of release 1.1:

* `rip_top_change1:sdc` and `rip_top_change1_shift:sdc`, the same readings
  as release 1.0's: sign-off 1.6d reads the staggered-shift budgets of tiles
  1 to 6, which count from the tile clock pin plus the mean clock arrival
  of the tile's registers, as counted from the mean arrival of the top's
  registers (`[0.1877, 0.5275] ns` on link inputs against `[0, 0.32]`).
  `make shift-budgets` stands in and passes.
* `rip_tile_change1:equiv:registers` and its shift twin: the equiv check
  leaves the 32 CRC syndrome registers undecided against the patched RTL
  synthesised alone (parity trees that ABC decomposed differently; the
  SAT sweep stops at 100 conflicts) and proves the other 3,861.
  `make equiv-syndrome-change1` proves those 32 with global BDDs and stands
  in. The top's levels item is open because the tile's report is.

## Targets and results

Release 1.1, sign-off 1.6d (runs tile-15 and top-22), and the project
checks on the changed databases in the same run. TNS is 0 in every mode at
every corner of both levels. Rows marked "(1.0)" were not read again and
keep release 1.0's figures (runs tile-11 and top-17v, `runs/runs.csv`).

| target | requirement | rip_tile (tile-15) | rip_top (top-22) |
|---|---|---|---|
| setup, func and capture | 0.909 ns at SS and FF | +6.9 ps at SS, +55.8 ps at FF | +15.0 ps at SS, +162.3 ps at FF |
| hold, func and capture | 8 ps uncertainty | +4.0 ps at FF, +21.5 ps at SS | +1.2 ps func, +0.9 ps capture at FF; +24.2 ps at SS |
| setup, staggered and aligned shift | 3.636 ns phases, 100 ps uncertainty | +377.8 ps at SS | +3.8 ps at SS (`test_shift_phase`) |
| hold, staggered and aligned shift | 8 ps uncertainty | +4.0 ps at FF | +4.4 ps at FF |
| slew, capacitance, fanout | Liberty and SDC limits | pass | pass |
| skew within each clock | 100 ps | 33.0 ps | clk 68.8 ps at SS, 46.4 ps at FF; shift clocks at most 47.5 ps (own check) |
| IR drop, functional workload | 3% at 1.25x power; 0.6% tile, 1.8% top | 0.215% (4.68 mW) | 1.330% (43.76 mW) |
| IR drop, staggered shift | as above | 0.277% (7.06 mW) | 1.327% (61.87 mW) |
| DRC, LVS | no class beyond a stock block's | 0, clean | 0, clean; 0 router violations |
| port throughput, event latency | 140.8 Gb/s, 8 cycles | 140.8 Gb/s, 8 | 140.8 Gb/s, 8 |
| scan shift on the final netlists | every chain, the WIR | pass, staggered, aligned and capture | pass |
| four-state reset | no control output unknown | pass | pass |
| flat timing | every mode at SS and FF | | pass: setup +13.5 ps func and capture, +3.8 ps shift at SS; hold +1.4 ps (capture) at FF |
| SLVT share | at most 32% of cells | 24.6% | 20.8% (block 24.2%) |
| hold buffers | under 8% of cell area | 6.71% | 3.42% (block 6.35%) |
| utilization, channels | 56%; channels at most 10 um | 63.8% routed; 56.1% placed (1.0) | 1.62 um between tiles, 1.13 and 1.15 um to the centre |
| scan chains | balanced, at most 320 | 6 of 300, 7 of 299 | 6 of 297 or 298 |
| mutants, coverage | 85% and 70%; 90% | 100%, 100%; lines 100%, branches 99.1% | 86.7%, 95%; lines 100%, branches 99.5% |
| change 1 | cells added at most 60 (tile), 30 (top); none moved | 29 added, 0 moved or removed, 580 nets rerouted | 4 added, 0 moved or removed, 65 nets rerouted |

## What is closed and what is open

Closed: the specification, interface manual, review table (change 1 in
rows 35 to 44), integration notes and pin order (`doc/`); the RTL of
release 1.0 and the change's patches in `eco/`; the model and testbench;
the constraints of every mode; the flow of both levels to GDS, and change
1's ECO stage at each level; every sign-off item of both changed levels
but the `tool:` rows above; the project checks on the changed databases;
the hand-off views with an early (hold) and a late (setup) timing model
for every mode and corner, both judged by the model check; CI (`.ci/run`
from a fresh clone with an empty HOME, run ci-11 at `e8ae36c`: 4 passed).

Open:

* The `tool:` rows above. While they stand the changed tile prints SIGNOFF
  OPEN and no release run of either level can pass.
* The margins are thin: hold at FF +0.9 ps (capture) on
  `xbar0_req_ready[2]` into u_tile0, setup at SS +3.8 ps in both shift
  modes on `test_shift_phase`, and +4.0 ps of hold at FF inside the tile.
* Release 1.1 was built from an empty `build/` in two invocations, `make
  tile-final` at `0df8e18` and `make signoff` at `a879d42`, which differ in
  no input of release 1.0's tile, not in one `make signoff` at one commit.
* Release 1.0's own sign-off (`make signoff-1.0`) was not run again on the
  databases that release 1.1's run built; its figures are those of runs
  tile-14 and top-21.

## Using it

The project needs the machine's tools: the `signoff` command (the project's
sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with its
ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants of both levels, the tile through placement, the floorplan check with its failing case, the early sign-off of both levels, and lock, design and bench of both levels of change 1 on the patched copy |
| `make signoff` | release 1.1: release 1.0's databases of both levels, change 1's ECO stage on each, `signoff run` of both changed levels in the functional and the staggered-shift workload, the project checks on the changed databases, and each verdict |
| `make signoff-1.0` | release 1.0: both levels to GDS, their sign-off in both workloads, the project checks |
| `make change1-tile`, `make change1-top` | change 1's ECO stage on a level's release 1.0 database, with its final report, GDS and (tile) views |
| `make tile-final`, `make top-final` | a level to its release 1.0 database (the closure stage is the last) |
| `make handoff`, `make handoff-check`, `make pin-list` | the hand-off views of release 1.1 in `build/handoff` with a manifest, the check of the late and early timing models, and `doc/pin_list.csv` (the `HANDOFF_*` variables select other databases) |
| `signoff run signoff/rip_tile_change1.toml --release`, the same for `rip_top_change1.toml` | the release runs of release 1.1, after `make signoff` (give each its own `--out`); `rip_tile.toml` and `rip_top.toml` for release 1.0 |
| `make checks-change1`, `make equiv-syndrome-change1` | the project checks on the changed databases, and the stand-in for the tile's open equiv item |
| `make tile-final-image`, `make top-final-image` | the layout pictures in `runs/` |
| `make checks CHECK_STAGE=6_final ...` | the project checks (`tests/README.rst`) |
| `make tile-check`, `make tile-early`, `make top-early` | floorplan targets and early sign-off |

Release 1.1's `make signoff` took 3 h 27 min on the 15-core machine, from
an empty `build/` (runs tile-15 and top-22, `runs/change1.rst`, where its
two invocations are described). `build/` holds every
result and may be a link to a cache folder. Run records are in `runs/`
(`runs/runs.csv` lists every run).
