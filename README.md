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

The routed top of run top-18, 598.86 um x 95.58 um: eight tiles in one row,
the top's own cells in the centre, port, repeater and hold buffers in the
bands above and below the tiles.

**The block is not signed off.** The latest whole run is one clean
`make signoff` on a new machine (runs tile-12 and top-18, flow at `db448ac`,
the tile's base flow built at `4d6e955`, which differs only in the tile's
closure stage; `runs/clean_signoff.rst`). It took 2 h 58 min and ends:

    rip_tile (build/signoff_tile): SIGNOFF PASS
    rip_tile_shift (build/signoff_tile_shift): SIGNOFF PASS
    rip_top (build/signoff_top): SIGNOFF FAIL
    rip_top_shift (build/signoff_top_shift): SIGNOFF FAIL
    project checks: FAIL

The top fails on slack alone beside the open sdc row: func and capture
setup -15.3 ps at SS on the crossbar ready inputs of u_tile1, hold -3.6 ps at
FF on those of u_tile0, and output setup of `test_shift_phase` -63.3 ps at SS
(-104.3 ps in the shift modes). Flat timing fails on the same paths. IR, DRC,
LVS, skew, scan, reset, physical and shift budgets pass at both levels. The
causes are in `runs/clean_signoff.rst` and `signoff/pending`.

The older figures below come from release 1.0 (flow at `87a68fd`) and run
top-17v, whose top met every slack item; the tile of that run (tile-11) used
175 `HB4xp67` hold cells that the flow's dont-use list bars. The sdc check of
the top reads the staggered-shift budgets of tiles 1 to 6 against the wrong
reference, a fault of the command, with `make shift-budgets` in its place;
the clean run gave the same reading again.

## Targets and results

The tile's figures come from run tile-11 (flow at `a2c17f0`) and the top's
from run top-17v (the database of run top-17, flow at `87a68fd`, signed off
at `bfa2c2d` with the slew-indexed tile views), sign-off 1.6d, and the
project checks on the same databases. WNS and worst hold are sign-off's, and no endpoint
misses, so TNS is 0 at both levels. IR figures are in `runs/ir.rst`. The
hand-off views (`make handoff`, 18 files) were built from the same
databases at `bfa2c2d`, and all six timing models agree with the block within 0.31 ps
(`make handoff-check`). CI (`.ci/run` from a clean clone with an empty HOME) last passed
on `6dd8657` (run ci-9, 3 passed, 0 failed).

| target | requirement | rip_tile (tile-11) | rip_top (top-17v) |
|---|---|---|---|
| setup, func and capture | 0.909 ns at SS and FF | +6.8 ps at SS, +55.9 ps at FF | +9.7 ps at SS, +165.3 ps at FF |
| hold, func and capture | 8 ps uncertainty | +0.8 ps at FF, +15.8 ps at SS | +2.8 ps at FF, +22.3 ps at SS |
| setup, staggered shift | 3.636 ns phases, 100 ps uncertainty | +378.2 ps at SS | +20.8 ps at SS, +184.4 ps at FF |
| hold, staggered shift | 8 ps uncertainty | +0.8 ps at FF | +6.5 ps at FF |
| setup and hold, aligned shift | as above | pass | +53.2 ps at SS, +6.5 ps at FF |
| slew, capacitance, fanout | Liberty and SDC limits | pass | pass |
| skew within each clock, both levels | 100 ps | 34.5 ps (sign-off, tile alone) | clk 75.3 ps at SS, 50.0 ps at FF; shift clocks at most 41.9 ps; apb_clk 1.7 ps, test_wrck 0.3 ps (own check) |
| IR drop, functional workload | 3% at 1.25x power; 0.6% tile, 1.8% top | 0.198% (4.49 mW) | top 1.602% VDD, 1.361% VSS; block 2.002% at 1.25x (42.32 mW) |
| IR drop, staggered shift | as above | 0.227% (6.88 mW) | top 1.556% VDD, 1.438% VSS; block 1.946% at 1.25x (60.45 mW) |
| DRC, LVS | no class beyond a stock block's | 0, clean | 0, clean; no router violation |
| port throughput, event latency | 140.8 Gb/s, 8 cycles | 140.8 Gb/s, 8 | 140.8 Gb/s, 8 |
| scan shift on the final netlists | every chain, the WIR | pass, STAGGER set and clear, and capture | pass |
| four-state reset | no control output unknown | pass | pass |
| flat timing | every mode at SS and FF | | pass: func +8.2 ps setup at SS, +0.8 ps hold at FF; staggered shift +19.1 ps setup, +0.8 ps hold |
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
both workloads, the top's timing in every mode, its electrical, IR, DRC and
LVS, the hand-off views (`make handoff`), and every project check of
`tests/README.rst`. The top's sign-off through the tile's views and flat
timing agree within 2 ps on the worst paths (staggered shift +20.8 against
+19.1 ps of setup at SS, func +9.7 against +8.2 ps, hold at FF on the
crossbar ready inputs of u_tile0 +2.8 against +3.2 ps), since the views hold
the input's slew in their tables (`runs/tile_views_slew.rst`).

Open:

* The top of the clean run (top-18) misses slack: the tile of run tile-12,
  whose closure stage now keeps the dont-use list and placed 339 `BUFx2`
  hold buffers, leaves the top a window of only 1 to 6 ps on every tile's
  crossbar ready inputs (setup at SS plus hold at FF), which no tile clock
  trim can split; and the last buffer of `test_shift_phase` was placed about
  230 um out of its way. Neither cause was fixed in this run.
* The tile's closure stage, as changed at `db448ac`, routes only the changed
  nets and passed in run tile-12 (first round stopped on DRT-1231, second
  round clean); the targets table above is still that of tile-11 and top-17v.
* The sdc check of the top reads the staggered-shift budgets of tiles 1 to 6,
  which count from the tile clock pin plus the mean clock arrival of the
  tile's registers, as counted from the mean arrival of the top's registers
  (`[0.1878, 0.5275] ns` at SS against `[0, 0.32]`, signoff 1.6d; the same
  reading when the check was run alone again at `fa65886` and in both
  sign-off runs of top-17v). It is a `tool:` row in `signoff/pending`, and
  `make shift-budgets` stands in and passes. With it the top's sign-off is
  OPEN and its release run fails.
* The top was placed and routed again on the slew-indexed tile views only
  in run top-18, which misses slack as above.
* The tile's closure stage now sets the flow's dont-use list (`4d6e955`);
  the hold cells it then uses narrowed the crossbar ready window (above).
* CI was last run by hand as ci-9 on `6dd8657`.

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
