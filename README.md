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

The picture is the routed top after its ECO, run top-11 (598.86 um x 95.58 um):
the eight tiles in one row, the top's own cells in the centre region, and
port, repeater and hold buffers in the north and south bands.

Nothing is signed off at the top yet. The tile signs off after an ECO on its
routed database (`signoff/rip_tile_eco.toml`, SIGNOFF PASS in run tile-9). The
top was routed and streamed to GDS (run top-10, `signoff/rip_top.toml`,
SIGNOFF OPEN), then repaired by a scripted ECO on the routed database
(`flow/rip_top/eco.tcl`, run top-11), which has its own sign-off
configuration, `signoff/rip_top_eco.toml`, whose whole run ends `SIGNOFF OPEN
rip_top_eco: 28 passed; open: slack, electrical`. There every hold check and every
setup check in func, capture and shift_aligned pass, with routing, LVS, DRC,
IR drop, clocks, equivalence, the frozen table and the gate-level runs. Two
items stay open: setup of -33.0 ps in shift on three crossbar inputs of
u_tile1, and slew on one 160-load net (45 pins at SS, 84 at FF).

## Targets and results

Figures come from the runs named in the last column (`runs/runs.csv` and the
records in `runs/`). Run tile-8 was built from the scripts of commit `7131e98`
and the RTL of `6ae7dce`; run tile-9 is the ECO script of commit `6a9fcef` on
that database, signed off with the bench of `89d3812`. Run top-10 was built
from the scripts of commit `f19c535` (with the tile-8 views up to the
detailed route and the tile-9 tile from then on) and signed off at `05438e3`
(SIGNOFF OPEN). Run top-11 is the ECO script of commit `b51b11c` on the
top-10 database, signed off whole with `signoff/rip_top_eco.toml` at
`b51b11c` and again with its pending rows at `36af60d` (the same figures,
below; `runs/top_eco.rst`). The project checks on the final databases (tile-9
and top-11) were run at `b51b11c` with the parasitics of that sign-off. CI
(`.ci/run` from a clean clone with an empty HOME) passed on `f19c535` (run
ci-4), on `a9cac4d` (run ci-5) and on `36af60d` (run ci-6), 3 passed and 0
failed.

WNS and worst hold are sign-off's figures; TNS is the sum of sign-off's
per-endpoint slack tables (0 where nothing misses).

| target | requirement | rip_tile | rip_top after its ECO | run |
|---|---|---|---|---|
| core clock, setup | 0.909 ns at SS | func and capture +7.0 ps at SS, +55.8 ps at FF (ECO); -4.7 ps at SS before it | func +0.5 ps, capture +0.1 ps at SS; +147.3 ps at FF (before the ECO: func -60.9 ps, TNS -0.40 ns) | tile-9, top-11 sign-off |
| hold | 8 ps uncertainty, at FF too | every mode +0.7 ps at FF, +16.6 ps at SS | func +3.0 ps, capture +2.8 ps, shift +5.9 ps at FF; +24.7 ps at SS (before: -7.4 ps func at FF, -493.2 ps capture and shift) | tile-9, top-11 sign-off |
| shift modes, setup | 3.636 ns shift clocks, 100 ps uncertainty | +378.0 ps at SS, +474.7 ps at FF | shift -33.0 ps at SS (TNS -82 ps, three crossbar inputs of u_tile1), shift_aligned +6.3 ps; +137.6 ps at FF (before: -80.0 ps) | tile-9, top-11 sign-off |
| skew within each clock | 100 ps | 34 ps inside the tile | clk 133.7 ps at SS and 86.5 ps at FF across both levels, shift_clk0 161.0 ps at SS (own script, early against late arrivals with the derates); port-register skew 33.0 ps, clock slew 27 ps (sign-off) | tile-9, top-11 |
| IR drop | 3% per rail at 1.25x power, shared 0.6% tile and 1.8% top | 0.198% (functional workload) | 1.48% VDD, 1.19% VSS (functional workload, 42.17 mW) | tile-9, top-11 sign-off |
| IR drop, staggered shift | as above | 0.22% VSS, 0.19% VDD (6.84 mW) | 1.45% VDD, 1.43% VSS (60.2 mW with the tiles) | tile-9, top-11 power and IR, bench `+test=shift_power` |
| slew | Liberty and SDC limits | pass | 45 pins over at SS, 84 at FF, worst 0.332 ns and 0.361 ns on one 160-load net (before: 132 pins, 1.30 ns) | tile-9, top-11 sign-off |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS clean | 0 violations, LVS clean, no short (before: one M6 short) | tile-9, top-11 sign-off |
| port throughput | 140.8 Gb/s per port | 140.8 Gb/s | 140.8 Gb/s | bench `+test=workload` |
| event latency | at most 8 cycles | 8 | 8 (5 inside the group) | bench `+test=workload` |
| cells | about 21,000 a tile, 15,000 at the top | 19,365 after synthesis, 22,553 placed and routed | 27,986 routed with taps, port, repeater, hold and clock buffers; 208,410 in the block | tile-9, top-11 (own script) |
| tile utilization | 56% | 56.1% placed, 62.7% after routing | | tile-8 |
| channels | at most 10 um | | 1.62 um between tiles, 1.13 and 1.15 um to the centre | top-11 (own script) |
| scan chains | balanced, at most 320 | 13 chains of 299 or 300 | 6 chains of 297 or 298, 165 flops off the chains (listed) | tile-8, top-10 |
| scan shift on the final netlist | every chain and the WIR | pass in all eight tiles, STAGGER set and clear | pass | own script, tile-9 with top-11 |
| SLVT share | at most 32% of cells | 24.5% | 20.0% (block 23.9%) | own script, tile-9 with top-11 |
| hold buffers | under 8% of cell area | 5.11% | 6.75% (block 5.30%) | own script, tile-9 with top-11 |
| gate-level runs | bench on the netlists | 20 of 20 pass | 20 of 20 pass | tile-9, top-11 sign-off |
| mutants | 85% and 70% | pass | pass, with the five survivors below | top-11 sign-off, ci-4 |
| coverage | 90% of lines and branches | 100%, 99.1% | 100%, 99.4% | sign-off `coverage` |

## RTL freeze

The RTL is frozen at commit `6ae7dce` and has not changed since. The
assertion in `rip_tile_events.v` that bounds the departure queue failed the
top's gate-level runs, which start from random register values, before the
tile's first clear. A guard in the RTL was tried and rejected, because any
change to the assertion changes the tile's synthesized netlist (the flow
removes assertions only after coarse synthesis, and ABC then maps the tile
differently). The testbench now switches the design's immediate assertions
on once the power-up resets have been applied (`tests/README.rst`, Design
assertions).

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the RTL, the reference model and the
top-level testbench (ten runs), the constraints of every mode of both
levels, the flow of both levels to GDS with scan, clock gates, a designed
top clock structure and buffered ports, the tile's ECO and its sign-off
(PASS), the top's ECO with hold, routing, LVS, DRC, IR drop and clocks
passing, the project checks of `tests/README.rst`, and `make signoff`.

Open, by class (the rows of `signoff/pending` give the figures):

* Top setup in shift (`rip_top_eco:slack`): -33.0 ps at SS on
  `xbar1_req_ready[1]` to `[3]` into u_tile1. Phase 1 captures one core
  period after the phase-0 budget with 100 ps of uncertainty, and the same
  inputs keep only a few ps of hold at FF in func, so a later tile clock is
  given back by hold repair. The port budgets count from the mean arrival of
  the top registers (0.557 ns at SS, 0.353 ns at FF), and the tiles' clock
  pins lie about 250 to 280 ps before that at SS but about 75 ps at FF, so the
  window of these inputs shrinks by the corners' difference. A shorter clock
  insertion or a budget for the crossbar inputs in the shift modes that the
  system can give would close it; neither is done.
* Top slew (`rip_top_eco:electrical`): one net, `net6333`, drives 160
  counter loads from a BUFx10 at up to 0.361 ns (FF). A larger driver made
  it worse (trial run top-12) and a fanout limit on every net cost 120 ps of
  setup; the net wants a buffer tree of its own.
* Skew across both levels (own script): `clk` 133.7 ps at SS against 100 ps,
  and the shift clocks 145 to 161 ps at SS. The script takes early arrivals
  at the 5% early derate against late arrivals at the late derate, on
  insertion delays of about 0.5 to 0.6 ns at SS, so about 55 ps of the
  figure is the derate.
* Flat timing across the hierarchy (own script): setup -28.6 ps at SS in
  func (counter inputs of u_tile7 and crossbar data into four tiles) and
  -52.6 ps in shift; hold -2.5 ps at FF in func and -3.0 ps in capture. The
  top signs these paths off through the tile's views; the flat figures add
  the tile's own clock spread.
* Mutants at the top that no test kills, all of them shown to be invisible at
  the ports: an inverted clock on one route-entry gate (a read and a write of
  one entry in one cycle may return either value), the APB clock mux stuck
  in test mode and a clock gate's test enable (test modes only, seen by the
  scan shift simulation on a netlist), the APB time-out counter (never reached
  while every tile answers) and the APB command-address load (the address is
  held by the protocol).
* The APB clock mux is a plain AND-OR mux. On entry into a test mode it
  passes one extra rising edge to the APB registers, which then lie on a scan
  chain, so `apb_prdata` changes once. The tester does not strobe the APB
  outputs in the test modes, and the testbench judges that rule only outside
  them.
* ROUTE_TABLE_DEPTH and the tile chain count are repeated as localparams in
  `rip_top.v` and must follow the tile's defaults.

## Using it

The project needs the machine's tools: the `signoff` command (the project's
sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with its
ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants of both levels, the tile through placement, the floorplan and scan check with its failing case, and the early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS, the tile's ECO and views, the top's ECO, `signoff run` on the tile, its ECO, the top and the top's ECO, the project checks on the final databases (tile ECO and top ECO), and each verdict |
| `make tile-final`, `make top-final` | a level to GDS (stages restart where their inputs changed) |
| `make tile-views` | the tile's abstract LEF and Liberty, one session per corner |
| `make tile-eco`, `make tile-eco-views`, `make signoff-tile-eco` | the tile's ECO on its routed database (`flow/rip_tile/eco.tcl`), its views and its own sign-off |
| `make top-eco`, `make signoff-top-eco`, `make top-eco-image` | the top's ECO on its routed database (`flow/rip_top/eco.tcl`), its own sign-off (`signoff/rip_top_eco.toml`) and the layout picture |
| `make checks CHECK_STAGE=6_final ...` | the project checks (`tests/README.rst`) |
| `make tile-check`, `make top-check` | floorplan, pin, layer and chain targets of a placed level |
| `make tile-early`, `make top-early` | early sign-off of constraints and taps |

`build/` holds every result and may be a link to a cache folder.
