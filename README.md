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

The routed top of run top-23 (release 1.2; run top-24 repeats it), 598.86 um x 95.58 um: eight
tiles in one row, the top's own cells in the centre, port, repeater and hold
buffers in the bands above and below the tiles.

**The block is not signed off.** Release 1.2 is release 1.1 with two
repairs, laid out afresh from `rtl/` (a new run of both levels, not an
ECO): a flit whose
CRC syndrome shows an error in its `vc` field alone is buffered on the VC
that its credit was spent on, and the capture mode times the fall of scan
enable into the first capture pulse (`runs/release12.rst`). The tile is
signed off in both workloads. The top is open only on the sdc `tool:` rows
of `signoff/pending` (below), and the project checks pass. Figures below
come from runs tile-17 and top-24 (`runs/release12_rebuild.rst`): one
`make signoff SIGNOFF_RECORD=--release` from a clean clone of `7634c0c`
with an empty `build/` built both levels and signed off the tile; the
top's sign-off and the project checks ran again at `d8838aa` on the same
databases, after that run had found the staggered-shift constraints
reading the tile's arrival files from a folder that a clean build leaves
empty. Every figure equals the one of runs tile-16 and top-23
(`runs/release12.rst`), which were built in several invocations.

## Releases

| release | commit | ID | tile | top |
|---|---|---|---|---|
| 1.0 | `d0ba549` | 0x52495001 | SIGNOFF PASS in both workloads (tile-14) | SIGNOFF OPEN on sdc in both workloads (top-21) |
| 1.1 | `7a52284` (databases built at `a879d42`) | 0x52495002 | SIGNOFF OPEN on equiv in both workloads; `--release`: SIGNOFF FAIL, failed: equiv | SIGNOFF OPEN on sdc and levels in both workloads; `--release`: SIGNOFF FAIL, failed: sdc, levels |
| 1.2 | `7b9b2f7` (tile-16, top-23); `7634c0c` and `d8838aa` (tile-17, top-24) | 0x52495003 | SIGNOFF PASS in both workloads (tile-16); `--release`: SIGNOFF PASS in both workloads (tile-17) | SIGNOFF OPEN on sdc in both workloads (top-23); `--release`: SIGNOFF FAIL, failed: sdc (top-24) |

Releases 1.0 and 1.1 are built at their commits. Release 1.1's ECO stages,
patches, make file and sign-off files (`change1.mk`, `eco/`,
`flow/*/change1*.tcl`, `signoff/*_change1.toml`, `designs/*_change1.json`,
`tests/equiv`) stay in the tree but are not part of the build or CI, and
run at `1c008fe`.

A release run of the top prints SIGNOFF FAIL while the sdc `tool:` rows
stand: sign-off 1.6d reads the staggered-shift budgets of tiles 1 to 6,
which count from the tile clock pin plus the mean clock arrival of the
tile's registers, as counted from the mean arrival of the top's registers
(`[0.1908, 0.5309] ns` on link inputs against `[0, 0.32]` in runs top-23
and top-24).
`make shift-budgets` stands in.

## Targets and results

Release 1.2, sign-off 1.6d (runs tile-17 and top-24, the same figures as
tile-16 and top-23), and the project checks on the same databases. TNS is 0 in every mode at every corner of
both levels.

| target | requirement | rip_tile (tile-17) | rip_top (top-24) |
|---|---|---|---|
| setup, func and capture | 0.909 ns at SS and FF | +1.6 ps at SS (`cfg_in[14]` to `cfg_out[14]`; +6.1 ps between registers), +56.0 ps at FF | +6.0 ps func, +6.3 ps capture at SS; +138.8 ps at FF |
| hold, func and capture | 8 ps uncertainty | +3.2 ps at FF, +16.3 ps at SS | +5.3 ps func, +5.2 ps capture at FF; +26.3 ps at SS |
| scan enable fall into the first capture pulse | one core period at SS, hold at FF | setup +71.0 ps at SS, hold +14.0 ps at FF (probe, from `test_se` at its 300 ps budget) | setup +65.8 ps at SS (`u_tile7/test_se`), hold +11.6 ps at FF (probe); flat +64.1 ps and +11.5 ps |
| setup, staggered and aligned shift | 3.636 ns phases, 100 ps uncertainty | +379.9 ps at SS | +8.0 ps staggered, +39.6 ps aligned at SS |
| hold, staggered and aligned shift | 8 ps uncertainty | +3.2 ps at FF | +6.1 ps at FF |
| slew, capacitance, fanout | Liberty and SDC limits | pass | pass |
| skew within each clock | 100 ps | 38.4 ps (sign-off) | clk 77.5 ps at SS, 48.0 ps at FF; shift clocks at most 49.2 ps (own check) |
| IR drop, functional workload | 3% at 1.25x power; 0.6% tile, 1.8% top | 0.232% (4.56 mW) | 1.320% (42.91 mW) |
| IR drop, staggered shift | as above | 0.238% (7.00 mW) | 1.357% (61.45 mW) |
| DRC, LVS | no class beyond a stock block's | 0, clean | 0, clean; 0 router violations |
| port throughput, event latency | 140.8 Gb/s, 8 cycles | 140.8 Gb/s, 8 | 140.8 Gb/s, 8 |
| scan shift on the final netlists | every chain, the WIR | pass, staggered, aligned and capture | pass |
| four-state reset | no control output unknown | pass | pass |
| flat timing | every mode at SS and FF | | pass: setup +4.7 ps func, +5.0 ps capture, +7.0 ps shift at SS; hold +2.9 ps at FF |
| equivalence | synthesised netlist against the final one | 3,893 of 3,893 registers proved | pass |
| SLVT share | at most 32% of cells | 13.1% | 16.4% (block 13.5%) |
| hold buffers | under 8% of cell area | 6.63% | 3.67% (block 6.31%) |
| utilization, channels | 56%; channels at most 10 um | 65.0% routed | 1.62 um between tiles, 1.13 and 1.15 um to the centre |
| scan chains | balanced, at most 320 | 6 of 300, 7 of 299 | 4 of 298, 2 of 297 |
| mutants, coverage | 85% and 70%; 90% | 100%, 100%; lines 100%, branches 99.1% | 86.7%, 95%; lines 100%, branches 99.5% |

## What is closed and what is open

Closed: the specification, interface manual, review table, integration
notes and pin order (`doc/`); the RTL with change 1 and both repairs; the
model and testbench (the `vc_error` case within the `crc` run); the
constraints of every mode, capture with scan enable free; the flow of both
levels to GDS with their closure stages and the last in-place SLVT stage of
each; every sign-off item of the tile; every sign-off item of the top but the sdc `tool:` rows; the project checks on the final databases (scan shift through every chain with STAGGER set and clear and after CAPTURE, the WIR, the four-state reset run, flat timing, physical figures, skew, shift budgets); the hand-off views with an
early (hold) and a late (setup) timing model for every mode and corner
(`make handoff`, manifest of run top-24; `make handoff-check` MODEL CHECK
PASS on all twelve models, worst -0.20 ps); CI (`.ci/run` from a fresh clone
with an empty HOME, run ci-15 at `83de404`: 3 passed, 0 failed).

Open:

* The sdc `tool:` rows `rip_top:sdc` and `rip_top_shift:sdc` (above). While
  they stand the top prints SIGNOFF OPEN and its release run cannot pass.
  They were tried again in runs top-23 and top-24 with the same reading.
* The capture mode holds scan enable low at the SE pins of the second
  stages of the three reset synchronizers (core, counter and APB), because
  sign-off's crossings check otherwise reads their scan input as logic
  between the stages. The fall into those three pins is not timed by
  sign-off or flat timing; `scripts/probes/scan_enable_fall.tcl` reads it
  at +345.1 ps setup at SS and +23.7 ps hold at FF.
* An error of several bits that changes `vc` and another field, or an
  error whose syndrome equals one of the three `vc` syndromes, can still
  cost one credit of the VC it was sent on until `rst_n` and one later
  flit on the VC that holds it (interface manual, Buffering and errors).
* Margins are thin: tile setup +1.6 ps at SS on a `cfg` feedthrough, tile
  hold +3.2 ps at FF, flat hold +2.9 ps at FF.
* The layout of runs tile-17 and top-24 came from one invocation at
  `7634c0c`, but the top's sign-off and the project checks had to run again
  at `d8838aa` (a constraints default, no flow input); no single
  invocation at one commit has yet run all of `make signoff` to its end.
* Release 1.0's and 1.1's own figures were not measured again.

## Using it

The project needs the machine's tools: the `signoff` command (the project's
sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with its
ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants of both levels, the tile through placement, the floorplan check with its failing case, and the early sign-off of both levels |
| `make signoff` | both levels to GDS (base flow, closure stage, in-place SLVT stage), `signoff run` of both levels in the functional and the staggered-shift workload, the project checks on the final databases, and each verdict |
| `make tile-final`, `make top-final` | a level to its final database |
| `make handoff`, `make handoff-check`, `make pin-list` | the hand-off views in `build/handoff` with a manifest, the check of the late and early timing models, and `doc/pin_list.csv` (the `HANDOFF_*` variables select other databases) |
| `signoff run signoff/rip_tile.toml --release`, the same for `rip_top.toml` | the release runs, after `make signoff` (give each its own `--out`) |
| `make tile-final-image`, `make top-final-image` | the layout pictures in `runs/` |
| `make checks CHECK_STAGE=6_final ...` | the project checks (`tests/README.rst`) |
| `make tile-check`, `make tile-early`, `make top-early` | floorplan targets and early sign-off |
| `scripts/probes/scan_enable_fall.tcl` | the worst setup and hold of the scan enable fall, read in a sign-off run's capture session |

Release 1.2's first build (tile-16, top-23) ran in several invocations of
`make`, with the mends between them that `runs/release12.rst` lists; the
rebuild (tile-17, top-24) ran in one invocation at `7634c0c` up to the
top's sign-off, which ran again at `d8838aa` (`runs/release12_rebuild.rst`). `build/` holds every
result and may be a link to a cache folder. Run records are in `runs/`
(`runs/runs.csv` lists every run).
