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

The routed top of run top-21, 598.86 um x 95.58 um: eight tiles in one row,
the top's own cells in the centre, port, repeater and hold buffers in the
bands above and below the tiles.

**The block is not signed off.** The tile is signed off; the top is open on
one item, a `tool:` row of `signoff/pending` (below). The latest run is one
`make signoff SIGNOFF_RECORD=--record` in a fresh clone whose `build/`
started empty (runs tile-14 and top-21, `runs/clean_top21.rst`). It started
at `3f09311` and was moved on to `e678b5d` before any stage of the top
began; the two commits differ only in two files of the top's floorplan and
grid step, so every stage read the inputs of `e678b5d`, and `make
tile-final` run again from an empty `build/` at `e678b5d` gave the same
tile netlists, layout, views and arrival files (run tile-14r). It ends:

    rip_tile (build/signoff_tile): SIGNOFF PASS
    rip_tile_shift (build/signoff_tile_shift): SIGNOFF PASS
    rip_top (build/signoff_top): SIGNOFF OPEN
    rip_top_shift (build/signoff_top_shift): SIGNOFF OPEN
    project checks: PASS

Both top runs pass 29 items and leave only sdc open: sign-off 1.6d reads the
staggered-shift budgets of tiles 1 to 6, which count from the tile clock pin
plus the mean clock arrival of the tile's registers, as counted from the
mean arrival of the top's registers. `make shift-budgets` stands in for that
item and passes. Every other item passes at both levels in both workloads:
setup and hold in every mode at SS, TT and FF, slew, IR, routing, the DRC
deck and LVS. The project checks (scan shift, four-state reset, flat timing,
physical, clock skew, shift budgets) pass on the same databases.

## Targets and results

Figures from runs tile-14 and top-21 (the clean run above, sign-off 1.6d,
and the project checks in the same run); rows marked "(tile-11 / top-17v)"
were not read again and keep the figures of release 1.0 and run top-17v
(flow at `87a68fd`). TNS is 0 in every mode at every corner of both levels.
IR figures of earlier runs are in `runs/ir.rst`. The hand-off views
(`make handoff`) were rebuilt on the databases of this run. CI (`.ci/run`
from a clean clone with an empty HOME) was last run by hand on `9b939d2`
(run ci-10, 3 passed, 0 failed).

| target | requirement | rip_tile (tile-14) | rip_top (top-21) |
|---|---|---|---|
| setup, func and capture | 0.909 ns at SS and FF | +6.9 ps at SS, +55.8 ps at FF | +15.0 ps at SS, +162.0 ps at FF |
| hold, func and capture | 8 ps uncertainty | +3.6 ps at FF, +21.8 ps at SS | +1.3 ps func, +1.0 ps capture at FF; +24.2 ps at SS |
| setup, staggered shift | 3.636 ns phases, 100 ps uncertainty | +377.7 ps at SS | +3.8 ps at SS (`test_shift_phase`) |
| hold, staggered shift | 8 ps uncertainty | +3.6 ps at FF | +4.4 ps at FF |
| setup and hold, aligned shift | as above | pass | +3.8 ps at SS, +4.4 ps at FF |
| slew, capacitance, fanout | Liberty and SDC limits | pass | pass |
| skew within each clock, both levels | 100 ps | 33.0 ps (sign-off, tile alone) | clk 68.6 ps at SS, 46.5 ps at FF; shift clocks at most 47.5 ps; apb_clk 2.0 ps, test_wrck 0.4 ps (own check) |
| IR drop, functional workload | 3% at 1.25x power; 0.6% tile, 1.8% top | 0.215% (4.67 mW) | 1.330% (43.75 mW) |
| IR drop, staggered shift | as above | 0.277% (7.05 mW) | 1.327% (61.85 mW) |
| DRC, LVS | no class beyond a stock block's | 0, clean | 0, clean; 0 router violations |
| port throughput, event latency | 140.8 Gb/s, 8 cycles | 140.8 Gb/s, 8 | 140.8 Gb/s, 8 |
| scan shift on the final netlists | every chain, the WIR | pass, STAGGER set and clear, and capture | pass |
| four-state reset | no control output unknown | pass | pass |
| flat timing | every mode at SS and FF | | pass: setup +13.5 ps func, +3.8 ps shift at SS; hold +1.4 ps (capture) at FF |
| SLVT share | at most 32% of cells | 24.7% | 20.8% (block 24.2%) |
| hold buffers | under 8% of cell area | 6.70% | 3.42% (block 6.34%) |
| tile utilization, channels (tile-11 / top-17v for the tile; channels top-21) | 56%; channels at most 10 um | 56.1% placed, 63.0% routed | 1.62 um between tiles, 1.13 and 1.15 um to the centre |
| scan chains (tile-11 / top-17v) | balanced, at most 320 | 13 of 299 or 300 | 6 of 297 or 298 |
| mutants, coverage (tile-11 / top-17v) | 85% and 70%; 90% | 100%, 100%; lines 100%, branches 99.1% | 86.7%, 95%; lines 100%, branches 99.4% |

## What is closed and what is open

Closed: the specification, interface manual, review table, integration
notes and pin order (`doc/`), the RTL (frozen at `6ae7dce`), the reference
model and the top-level testbench, the constraints of every mode of both
levels, the flow of both levels to GDS with scan, clock gates, a designed
top clock structure and closure stages, the tile's sign-off in both
workloads (tile-14), and every item of the top's sign-off but one (top-21).
The top's sign-off through the tile's views and flat timing agree within
1.5 ps on the worst setup paths and 0.5 ps on the worst hold paths of run
top-21.

Open:

* The sdc check of the top (`rip_top:sdc` and `rip_top_shift:sdc`, `tool:`
  rows in `signoff/pending`): `[0.1877, 0.5275] ns` on link inputs and
  `[-0.2075, 0.1323] ns` on link outputs of tiles 1 to 6 at SS against
  `[0, 0.32]`, the same in every run since top-17. While it stands the top
  cannot print SIGNOFF PASS. `make shift-budgets` stands in and passes.
* The margins are thin: hold at FF +1.0 ps (capture) on `xbar0_req_ready[2]`
  into u_tile0, setup at SS +3.8 ps in both shift modes on the
  `test_shift_phase` output, and +3.6 ps of hold at FF inside the tile.
* The tile closure stage's hold repair stops with RSZ-0064 at -9.3 ps
  against its margined constraints, on `xbar_req_ready[2]` into
  `u_buffer.xbar_vc[1]`, which keeps 30.1 ps of its 40 ps hold margin; that
  path gives the top its thinnest hold (+1.0 ps at FF into u_tile0).
* The top closure stage's wider reroute rounds did not run in top-21 (its
  first detailed route was clean).
* The global route stage's routine that takes out buffers over 40 um out of
  their way took out 6 in run top-21; whether it gains anything was not
  measured.
* No release run (`--release`) was made of top-21 or tile-14; release 1.0
  stays the last.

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

A whole `make signoff` from a clean checkout took 3 h 6 min on the
15-core machine (runs tile-14 and top-21, `runs/clean_top21.rst`; 2 h 58 min
in run top-18): the tile's flow
runs on 14 threads and its closure stage routes only the changed nets. On
the earlier machine it took about nine hours. `build/` holds every result and may be a link to a cache folder. Make judges
stages by file dates, so a fresh checkout over a kept `build/` gets old dates
first (`git ls-files -z | xargs -0 touch -d 2026-01-01`) to resume from the
stages already built. Run records are in `runs/` (`runs/runs.csv` lists every
run).
