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

The routed top of run top-14, 598.86 um x 95.58 um: eight tiles in one row,
the top's own cells in the centre, port, repeater and hold buffers in the
bands above and below the tiles.

**The block is not signed off.** The tile signs off in both workloads from
the clean `make signoff` run that began at `fed8e61` and resumed at `a2c17f0`
(run tile-11, `SIGNOFF PASS rip_tile` and `rip_tile_shift`,
`runs/clean_run.rst`). That run had not yet built the top when this commit
landed. The top's last whole sign-off (run top-14, on the tile of run tile-9)
ends `SIGNOFF OPEN rip_top: 28 passed; open: slack, electrical, sdc`, and
`signoff/pending` gives every open item with its figure. The tile of run
tile-11 carries the input margins that the top-14 misses on the crossbar ready
inputs called for (`runs/top_flow_fixes.rst`), but no top has been built on
it yet.

## Targets and results

The tile's figures come from sign-off run tile-11 of the clean `make signoff`
at `a2c17f0` (commit `fed8e61` for the stages before the tile's closure stage,
whose scripts differ from `a2c17f0` in comments only). The top's figures come
from the whole sign-off runs at commit `52f00af` and the project checks at the
same commit, on the tile of run tile-9 and the top of run top-14
(`runs/top_flow_fixes.rst`, IR in `runs/ir.rst`). WNS and worst hold are
sign-off's, and TNS sums the endpoints that miss. The hand-off views were
built from the tile-9 and top-14 databases at `24e80fa`, and their timing
model agrees with the block within 0.30 ps (`make handoff-check`). CI
(`.ci/run` from a clean clone with an empty HOME) passed on `a2c17f0` (run
ci-8, 3 passed, 0 failed).

| target | requirement | rip_tile (tile-11) | rip_top (top-14) |
|---|---|---|---|
| setup, func and capture | 0.909 ns at SS and FF | +6.8 ps at SS, +55.9 ps at FF | -25.8 ps at SS (17 endpoints, TNS -0.20 ns), crossbar ready inputs; test_shift_phase output -32.6 ps |
| hold, every mode | 8 ps uncertainty | +0.8 ps at FF, +15.8 ps at SS | -20.1 ps at FF (61 endpoints, TNS -0.25 ns), crossbar ready inputs |
| setup, staggered and aligned shift | 3.636 ns phases, 100 ps uncertainty | +378.2 ps at SS | -9.2 ps at SS on the core reset to u_tile1; test_shift_phase -67.4 ps |
| slew, capacitance, fanout | Liberty and SDC limits | pass | 2 pins over at SS (0.372 ns, 0.335 ns) |
| skew within each clock, both levels | 100 ps | 34.5 ps (sign-off, tile alone) | clk 81.1 ps at SS, 54.6 ps at FF; shift clocks at most 58.9 ps (own check) |
| IR drop, functional workload | 3% at 1.25x power; 0.6% tile, 1.8% top | 0.198% (4.49 mW) | top 1.707% VDD, 1.198% VSS; block 2.134% at 1.25x (42.48 mW) |
| IR drop, staggered shift | as above | 0.227% (6.88 mW) | top 1.731% VDD, 1.269% VSS; block 2.163% at 1.25x (60.54 mW) |
| DRC, LVS | no class beyond a stock block's | 0, clean | 0, clean; no router violation |
| port throughput, event latency | 140.8 Gb/s, 8 cycles | 140.8 Gb/s, 8 | 140.8 Gb/s, 8 |
| scan shift on the final netlists | every chain, the WIR | pass, STAGGER set and clear, and capture (tile-9) | pass |
| four-state reset | no control output unknown | pass (tile-9) | pass |
| flat timing | every mode at SS and FF | | func setup -32.6 ps, hold -21.8 ps, shift -67.4 ps; agrees with sign-off within 2 ps |
| SLVT share | at most 32% of cells | 24.5% (tile-9) | 20.0% (block 23.9%) |
| hold buffers | under 8% of cell area | 5.11% (tile-9); tile-11 adds 175 | 8.08% (block 5.46%) |
| tile utilization, channels | 56%; channels at most 10 um | 56.1% placed, 63.0% routed | 1.62 um between tiles, 1.13 and 1.15 um to the centre |
| scan chains | balanced, at most 320 | 13 of 299 or 300 | 6 of 297 or 298 |
| mutants, coverage | 85% and 70%; 90% | 100%, 100%; lines 100%, branches 99.1% (tile-11) | 86.7%, 95%; lines 100%, branches 99.4% |

## What is closed and what is open

Closed: the specification, interface manual, review table and integration
notes (`doc/`), the RTL (frozen at `6ae7dce`, unchanged since), the reference
model and the top-level testbench (eleven runs), the constraints of every mode of both
levels, the flow of both levels to GDS with scan, clock gates, a designed top
clock structure and closure stages, the tile's sign-off in both workloads
from the clean run, the hand-off views (`make handoff`) and the project checks of `tests/README.rst`.

Open, with their figures in `signoff/pending`:

* Top slack (run top-14). The crossbar ready inputs of the tiles miss setup
  at SS (-25.8 ps) and hold at FF (-20.1 ps), `test_shift_phase` misses its
  output budget on a 300 um path, and the core reset misses by 9.2 ps in
  shift. The tile's closure stage now gives those inputs 25 ps of hold and
  30 ps of setup margin (run tile-11, signed off), the top's global route
  stage buffers every wire over 150 um, and the top's closure stage buffers
  the `test_wrck` port and moves the reset path to SLVT. None of this has been
  seen at the top yet.
* Top slew on two long nets, one on the `test_wrck` port (run top-14).
* Top hold buffer area, 8.08% against under 8% (run top-14).
* The sdc check reads the staggered-shift budgets of tiles 1 to 6, which
  count from the tile clock pin plus the view's insertion, as counted from the
  mean arrival (a fault of the command, seen again with signoff 1.6d). `make
  shift-budgets` stands in and passes.
* Flat timing fails on the same paths as the top's sign-off (run top-14).
* The clean `make signoff` has built and signed off the tile only. Its whole
  run takes longer than a working session on this machine: the tile's
  detailed route took 153 minutes on 8 threads and its closure stage, which
  routes every signal net again, 93 minutes on 14. The top, its closure
  stage, the top's two sign-off runs and the project checks remain, and so do
  the hand-off views from its databases and release 1.0 of the top. The tile's
  release run passed on the tile-11 databases (`SIGNOFF PASS rip_tile: 28
  passed`, `runs/clean_run.rst`).

## Using it

The project needs the machine's tools: the `signoff` command (the project's
sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with its
ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants of both levels, the tile through placement, the floorplan check with its failing case, and the early sign-off of both levels |
| `make signoff` | both levels to GDS with their closure stages, `signoff run` of both levels in the functional and the staggered-shift workload, the project checks, and each verdict |
| `make tile-final`, `make top-final` | a level to its final database (the closure stage is the last) |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff` with a manifest, and the check of the timing model |
| `make checks CHECK_STAGE=6_final ...` | the project checks (`tests/README.rst`) |
| `make tile-check`, `make tile-early`, `make top-early` | floorplan targets and early sign-off |

`build/` holds every result and may be a link to a cache folder. Make judges
stages by file dates, so a fresh checkout over a kept `build/` gets old dates
first (`git ls-files -z | xargs -0 touch -d 2026-01-01`) to resume from the
stages already built. Run records are in `runs/` (`runs/runs.csv` lists every
run).
