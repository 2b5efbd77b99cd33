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

The routed top of run top-16, 598.86 um x 95.58 um: eight tiles in one row,
the top's own cells in the centre, port, repeater and hold buffers in the
bands above and below the tiles.

**The block is not signed off.** Release 1.0 is the flow at commit `beb541d`,
built by one clean `make signoff` (started at `fed8e61`, resumed at
`a2c17f0` and `697e267`, `runs/clean_run.rst`). The tile signs off in both
workloads (`SIGNOFF PASS rip_tile` and `rip_tile_shift`, run tile-11) and its
release run passes (`SIGNOFF PASS rip_tile: 28 passed`). The top's sign-off
(run top-16) ended FAIL in both workloads only on its two electrical pending
rows, which had nothing left under them and were removed after the run, and
OPEN on slack and sdc; its release
run fails on the same two items (`SIGNOFF FAIL rip_top: 28 passed; failed:
slack, sdc`). Slack
misses by 5.9 ps (setup) and 0.6 ps (hold) on two staggered-shift paths; sdc
is a fault of the command on the staggered-shift budgets, with `make
shift-budgets` in its place. `signoff/pending` gives every open item with
its figure.

## Targets and results

Every figure comes from the clean `make signoff`: the tile of run tile-11
(flow at `a2c17f0`) and the top of run top-16 (flow at `697e267`, whose
stages before the top's closure stage are those of `a2c17f0`), sign-off
1.6d, and the project checks on the same databases. WNS and worst hold are
sign-off's, and TNS sums the endpoints that miss. IR figures are in
`runs/ir.rst`. The hand-off views were built from the same databases
(`make handoff`, 18 files). Their timing model agrees with the block within
0.31 ps in func at SS and TT; the FF and staggered-shift models were not yet
compared (`runs/clean_run.rst`). CI
(`.ci/run` from a clean clone with an empty HOME) passed on `6dd8657` (run
ci-9, 3 passed, 0 failed).

| target | requirement | rip_tile (tile-11) | rip_top (top-16) |
|---|---|---|---|
| setup, func and capture | 0.909 ns at SS and FF | +6.8 ps at SS, +55.9 ps at FF | +5.3 ps at SS, +163.2 ps at FF |
| hold, func and capture | 8 ps uncertainty | +0.8 ps at FF, +15.8 ps at SS | +4.6 ps at FF |
| setup, staggered shift | 3.636 ns phases, 100 ps uncertainty | +378.2 ps at SS | -5.9 ps at SS (1 endpoint, TNS -5.9 ps), core reset to u_tile1 |
| hold, staggered shift | 8 ps uncertainty | pass | -0.6 ps at FF (1 endpoint), clock control |
| setup and hold, aligned shift | as above | pass | +54.4 ps at SS, +6.5 ps at FF |
| slew, capacitance, fanout | Liberty and SDC limits | pass | pass |
| skew within each clock, both levels | 100 ps | 34.5 ps (sign-off, tile alone) | clk 75.5 ps at SS, 50.1 ps at FF; shift clocks at most 42.1 ps; apb_clk 1.7 ps, test_wrck 0.3 ps (own check) |
| IR drop, functional workload | 3% at 1.25x power; 0.6% tile, 1.8% top | 0.198% (4.49 mW) | top 1.602% VDD, 1.361% VSS; block 2.002% at 1.25x (42.32 mW) |
| IR drop, staggered shift | as above | 0.227% (6.88 mW) | top 1.556% VDD, 1.438% VSS; block 1.945% at 1.25x (60.45 mW) |
| DRC, LVS | no class beyond a stock block's | 0, clean | 0, clean; no router violation |
| port throughput, event latency | 140.8 Gb/s, 8 cycles | 140.8 Gb/s, 8 | 140.8 Gb/s, 8 |
| scan shift on the final netlists | every chain, the WIR | pass, STAGGER set and clear, and capture | pass |
| four-state reset | no control output unknown | pass | pass |
| flat timing | every mode at SS and FF | | pass in func, capture and aligned shift (func +8.1 ps setup, +0.8 ps hold); staggered shift -27.5 ps setup, -2.1 ps hold |
| SLVT share | at most 32% of cells | 25.3% | 20.9% (block 24.7%) |
| hold buffers | under 8% of cell area | 5.63% | 3.56% (block 5.39%) |
| tile utilization, channels | 56%; channels at most 10 um | 56.1% placed, 63.0% routed | 1.62 um between tiles, 1.13 and 1.15 um to the centre |
| scan chains | balanced, at most 320 | 13 of 299 or 300 | 6 of 297 or 298 |
| mutants, coverage | 85% and 70%; 90% | 100%, 100%; lines 100%, branches 99.1% | 86.7%, 95%; lines 100%, branches 99.4% |

## What is closed and what is open

Closed: the specification, interface manual, review table, integration
notes and pin order (`doc/`), the RTL (frozen at `6ae7dce`), the reference
model and the top-level testbench, the constraints of every mode of both
levels, the flow of both levels to GDS with scan, clock gates, a designed
top clock structure and closure stages, the tile's sign-off and release in
both workloads, the top's func and capture timing, its electrical, IR, DRC
and LVS, the hand-off views (`make handoff`), and the project checks of
`tests/README.rst` except flat timing in staggered shift.

Open, with their figures in `signoff/pending`:

* Top slack in staggered shift (run top-16): setup -5.9 ps at SS on the core
  reset to u_tile1, where one BUFx12 drives the reset pins of three tiles over
  162 um, and hold -0.6 ps at FF from `u_clkctl.phase_pulse[2]` to
  `gate_enable[3]`. The top's closure stage repairs against func alone,
  which times neither path. The fix (a driver of its own for u_tile1's reset
  and one hold buffer per gate enable input) is described in
  `runs/clean_run.rst` and has not been run to a result.
* Flat timing in staggered shift: the same reset path reads -27.5 ps, since
  the tile's view takes every input at 25 ps of slew and u_tile1's reset pin
  sees 192 ps, and the crossbar ready inputs of u_tile1 and u_tile2 miss hold
  at FF by 2.1 and 0.3 ps, where sign-off reads +2.1 ps through the view.
* The sdc check reads the staggered-shift budgets of tiles 1 to 6, which
  count from the tile clock pin plus the view's insertion, as counted from
  the mean arrival (a fault of the command, signoff 1.6d). `make
  shift-budgets` stands in and passes.
* `make handoff-check` on the final views: func at SS and TT pass (0.31 ps at
  most), func at FF and the three staggered-shift models were not compared.
* The tile's closure stage, like the top's before `697e267`, sets no dont-use
  list, so its hold repair used 175 `HB4xp67` cells, which the flow's list
  bars. The tile signs off with them (DRC 0, LVS clean), and the list is to
  be set there with the next tile run.

## Using it

The project needs the machine's tools: the `signoff` command (the project's
sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with its
ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants of both levels, the tile through placement, the floorplan check with its failing case, and the early sign-off of both levels |
| `make signoff` | both levels to GDS with their closure stages, `signoff run` of both levels in the functional and the staggered-shift workload, the project checks, and each verdict |
| `make tile-final`, `make top-final` | a level to its final database (the closure stage is the last) |
| `make handoff`, `make handoff-check`, `make pin-list` | the hand-off views in `build/handoff` with a manifest, the check of the timing model, and `doc/pin_list.csv` from the final database |
| `signoff run signoff/rip_tile.toml --release`, the same for `rip_top.toml` | the release runs, after `make signoff` (give each its own `--out`) |
| `make tile-final-image`, `make top-final-image` | the layout pictures in `runs/` |
| `make checks CHECK_STAGE=6_final ...` | the project checks (`tests/README.rst`) |
| `make tile-check`, `make tile-early`, `make top-early` | floorplan targets and early sign-off |

A whole `make signoff` from a clean checkout takes about nine hours on a
15-core machine, most of it in the tile's detailed route (153 minutes on 8
threads), the tile's closure stage (93 minutes of routing on 14) and the
top's sign-off (87 minutes). `build/` holds every result and may be a link to a cache folder. Make judges
stages by file dates, so a fresh checkout over a kept `build/` gets old dates
first (`git ls-files -z | xargs -0 touch -d 2026-01-01`) to resume from the
stages already built. Run records are in `runs/` (`runs/runs.csv` lists every
run).
