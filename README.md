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

The routed top of run top-20, 598.86 um x 95.58 um: eight tiles in one row,
the top's own cells in the centre, port, repeater and hold buffers in the
bands above and below the tiles.

**The block is not signed off.** The latest run is `make signoff` at
`2571244` on a new machine whose `build/` started empty (runs tile-13 and
top-20, `runs/closure_top20.rst`). Its earlier stages were built in the same
session at commits whose only differences touch later stages, so it is not
one `make signoff` from a clean checkout. It ends:

    rip_tile (build/signoff_tile): SIGNOFF PASS
    rip_tile_shift (build/signoff_tile_shift): SIGNOFF PASS
    rip_top (build/signoff_top): SIGNOFF FAIL
    rip_top_shift (build/signoff_top_shift): SIGNOFF FAIL
    project checks: FAIL

The top now meets setup in every mode at SS, TT and FF (func +2.6 ps at SS,
`test_shift_phase` met), since the tile's closure stage gives the crossbar
ready inputs 45 ps of setup and 40 ps of hold margin and the top's closure
stage trims tile clocks in half steps. It fails on one router violation
(M5 spacing between VSS and `xchg_delta_in[416]` at the south edge) and one
pin over the slew limit (`wire7113/A`, 0.338 ns at SS against 0.32), with
hold at FF open at -1.1 ps (func) and -1.4 ps (capture) on the link inputs
of u_tile0, and the sdc `tool:` row open. Flat timing fails on the same hold
paths (-0.9 ps func, -1.2 ps capture, -0.8 ps aligned shift at FF). IR, DRC
deck, LVS, skew, scan, reset, physical and shift budgets pass at both
levels.

## Targets and results

The tile's figures come from run tile-13 and the top's from run top-20
(`make signoff` at `2571244`, sign-off 1.6d, and the project checks on the
same databases); rows marked "(tile-11 / top-17v)" were not read again in
this run and keep the figures of release 1.0 and run top-17v (flow at
`87a68fd`). IR figures of earlier runs are in `runs/ir.rst`. The hand-off
views (`make handoff`) were last built at `bfa2c2d` on the top-17v databases
and were not rebuilt for tile-13. CI (`.ci/run` from a clean clone with an
empty HOME) was last run by hand on `6dd8657` (run ci-9, 3 passed, 0 failed).

| target | requirement | rip_tile (tile-13) | rip_top (top-20) |
|---|---|---|---|
| setup, func and capture | 0.909 ns at SS and FF | +6.9 ps at SS, +55.8 ps at FF | +2.6 ps at SS, +161.4 ps at FF |
| hold, func and capture | 8 ps uncertainty | +0.6 ps at FF, +16.7 ps at SS | **-1.1 ps func, -1.4 ps capture at FF** (TNS -2.8 and -4.1 ps), +26.9 ps at SS |
| setup, staggered shift | 3.636 ns phases, 100 ps uncertainty | +378.2 ps at SS | +26.7 ps at SS |
| hold, staggered shift | 8 ps uncertainty | +0.6 ps at FF | +8.4 ps at FF |
| setup and hold, aligned shift | as above | pass | +88.0 ps at SS, +8.4 ps at FF |
| slew, capacitance, fanout | Liberty and SDC limits | pass | **1 pin over: wire7113/A 0.338 ns at SS** |
| skew within each clock, both levels | 100 ps | pass (sign-off, tile alone) | clk 77.6 ps at SS, 52.4 ps at FF; shift clocks at most 71.1 ps; apb_clk 1.9 ps, test_wrck 0.2 ps (own check) |
| IR drop, functional workload | 3% at 1.25x power; 0.6% tile, 1.8% top | 0.199% (4.59 mW) | top 1.550% (43.10 mW) |
| IR drop, staggered shift | as above | 0.256% (6.96 mW) | top 1.587% (61.12 mW) |
| DRC, LVS | no class beyond a stock block's | 0, clean | deck 0, LVS pass; **1 router violation (M5 spacing)** |
| port throughput, event latency | 140.8 Gb/s, 8 cycles | 140.8 Gb/s, 8 | 140.8 Gb/s, 8 |
| scan shift on the final netlists | every chain, the WIR | pass, STAGGER set and clear, and capture | pass |
| four-state reset | no control output unknown | pass | pass |
| flat timing | every mode at SS and FF | | **fail: hold -0.9 ps func, -1.2 ps capture, -0.8 ps aligned shift at FF**; setup +1.1 ps func at SS, +24.5 ps staggered shift |
| SLVT share | at most 32% of cells | 25.1% | 20.8% (block 24.6%) |
| hold buffers | under 8% of cell area | 5.87% | 3.48% (block 5.61%) |
| tile utilization, channels (tile-11 / top-17v for the tile; channels top-20) | 56%; channels at most 10 um | 56.1% placed, 63.0% routed | 1.62 um between tiles, 1.13 and 1.15 um to the centre |
| scan chains (tile-11 / top-17v) | balanced, at most 320 | 13 of 299 or 300 | 6 of 297 or 298 |
| mutants, coverage (tile-11 / top-17v) | 85% and 70%; 90% | 100%, 100%; lines 100%, branches 99.1% | 86.7%, 95%; lines 100%, branches 99.4% |

## What is closed and what is open

Closed: the specification, interface manual, review table, integration
notes and pin order (`doc/`), the RTL (frozen at `6ae7dce`), the reference
model and the top-level testbench, the constraints of every mode of both
levels, the flow of both levels to GDS with scan, clock gates, a designed
top clock structure and closure stages, and the tile's sign-off in both
workloads (tile-13). At the top, run top-20 meets setup in every mode at SS,
TT and FF, and IR, the DRC deck and LVS pass; scan shift, four-state reset,
physical, clock skew and shift budgets pass on its databases. The top's
sign-off through the tile's views and flat timing agree within 1.5 ps on the
worst paths of run top-20 (func setup +2.6 against +1.1 ps at SS, hold at FF
-1.1 against -0.9 ps).

Open:

* The top of run top-20 fails sign-off on one router violation left by the
  closure stage's reroute at the south-edge exchange ports (M5 spacing
  between VSS and `xchg_delta_in[416]`; the router's own report also shows
  an M6 short between `xchg_delta_in[415]` and `[417]`), and on one pin over
  the slew limit, `wire7113/A` (0.338 ns at SS). Rows in `signoff/pending`
  (`rip_top:routing`, `rip_top:electrical` and their shift twins) name them;
  neither cause was mended.
* Hold at FF on the link inputs of u_tile0: -1.1 ps in func, -1.4 ps in
  capture (sign-off), -0.9, -1.2 and -0.8 ps in func, capture and aligned
  shift (flat timing). u_tile0 gets no clock trim and its link inputs keep
  the tile's 25 ps hold margin (`rip_top:slack`).
* The sdc check of the top reads the staggered-shift budgets of tiles 1 to 6,
  which count from the tile clock pin plus the mean clock arrival of the
  tile's registers, as counted from the mean arrival of the top's registers
  (`[0.1877, 0.5275] ns` at SS against `[0, 0.32]`, signoff 1.6d, again in
  run top-20). It is a `tool:` row in `signoff/pending`, and
  `make shift-budgets` stands in and passes.
* The global route stage's routine that takes out buffers over 40 um out of
  their way took out 21 repair buffers in run top-20, and the closure stage
  put 18 back; whether it gains anything was not measured.
* The hand-off views were not rebuilt for tile-13, no release run was made,
  and CI was last run by hand as ci-9 on `6dd8657`.
* `make signoff` has not been run whole from a clean checkout at the current
  commit; run top-20 was built in steps over four commits
  (`runs/closure_top20.rst`).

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

A whole `make signoff` from a clean checkout took 2 h 58 min on the
15-core machine of run top-18 (`runs/clean_signoff.rst`): the tile's flow
runs on 14 threads and its closure stage routes only the changed nets. On
the earlier machine it took about nine hours. `build/` holds every result and may be a link to a cache folder. Make judges
stages by file dates, so a fresh checkout over a kept `build/` gets old dates
first (`git ls-files -z | xargs -0 touch -d 2026-01-01`) to resume from the
stages already built. Run records are in `runs/` (`runs/runs.csv` lists every
run).
