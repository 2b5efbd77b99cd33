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

![placed rip_top](runs/rip_top_place.png)

The picture is the placed top (run top-6): the eight tiles as fixed macros in
one row, the top's own cells in the centre region and in the north and south
bands.

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.csv` and
the records in `runs/`), made at commit `eeca858`, the clock tree and global
route of run tile-6 at `8194c37`, unless the run record says
otherwise. Nothing is signed off yet.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 0.909 ns at SS | tile placed +0.9 ps WNS, TNS 0, and +0.5 ps at global route after the clock tree; top placed +12.2 ps | tile-5, tile-6, top-6 |
| hold | 8 ps uncertainty, at FF too | tile +6.0 ps at FF at global route (placement parasitics), 2,290 hold buffers, 5.2% of cell area | tile-6 |
| port throughput | 140.8 Gb/s per port | 140.8 Gb/s (worst port) | bench `+test=workload` |
| event latency | at most 8 cycles | 8 (5 inside the group) | bench `+test=workload` |
| tile cells | about 21,000 | 19,365 after synthesis, 20,137 placed (depth 128) | tile-5 |
| top cells | about 15,000 of its own | 20,852 after synthesis, 26,571 placed with taps and port buffers | top-1, top-6 |
| tile utilization | 56% | 60.0% placed, 67.1% after the clock tree and hold repair (open) | tile-5, tile-6 |
| channels | at most 10 um | 1.62 um between tiles, centre region 64.28 um | top-6 |
| scan chains | balanced, at most 320 | 13 tile chains of 299 or 300 flops | tile-5 |
| SLVT share | at most 32% of cells | 21.6% in the placed tile | tile-5 |
| mutants | 85% and 70% | top 26 of 30 and 18 of 20; tile 30 of 30 and 19 of 20 | sign-off `mutants` at each level |
| coverage | 90% of lines and branches | 100% of lines, 98.3% of branches | sign-off `coverage` at the top |
| skew, IR drop, DRC, LVS | see the requirements | not measured yet (no routed database); tile clock spread 35 ps at SS within the tile | tile-6 |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the full RTL at the size chosen by the first
synthesis (`ROUTE_TABLE_DEPTH` = 128), the reference model and the top-level
testbench (eight runs, all passing), the constraints of every mode of both
levels (early sign-off passes at both levels), and the flow of both levels
through placement with scan flops, clock gates and chains in the tile.

Open:

* Tile utilization is 60% placed and 67% after the clock tree and hold
  repair, against the 56% target. The scan flops added six points after the
  outline was fixed, and hold buffers on the shift paths most of the rest.
  Holding 56% needs a wider tile, which moves the block outline.
* Clock trees, routing, GDS, and whole sign-off runs of both levels. The
  tile has a clock tree and a clean global route (run tile-6); its detailed
  route had 70 violations left after four passes when these figures were
  committed. The top has not been taken past placement.
* The own scripts for scan shift on the final netlist, flat timing, skew, hold
  buffer area and the four-state reset check have been run on placed
  databases only, if at all.
* Four mutants survive at the top: an inverted route-entry clock (a read and a
  write of one entry in one cycle may return either value), the APB clock mux
  stuck in test mode, the APB time-out counter (never reached while every tile
  answers) and a clock gate's test-enable pin. The clock mux and the test
  enable are visible only on a netlist with scan chains. Two control mutants
  survive there as well: the APB command-address load and bit 14 of an error
  counter (16,384 events). The one tile survivor (the congestion term stuck at
  1) is caught by the routes run since it holds every head minimal with a
  threshold that no count exceeds.
* The bench's own runs took 22 s of simulation in the tile's sign-off run, but
  up to 58 s on a loaded machine, against a budget of 40 s.

## Using it

The project needs the machine's tools: the `signoff` command (the project's
sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with its
ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `make test` | the test command: lock, design, bench and mutants of both levels, the tile through placement, the floorplan and scan check with its failing case, and the early sign-off of both levels |
| `make tile-place`, `make top-place` | a level through placement (stages restart where their inputs changed) |
| `make tile-timing` | placed timing of the tile at SS with the worst paths by kind |
| `make tile-check`, `make top-check` | floorplan, pin, layer and chain targets of a placed level |
| `make tile-early`, `make top-early` | early sign-off of constraints and taps |

`build/` holds every result and may be a link to a cache folder.
