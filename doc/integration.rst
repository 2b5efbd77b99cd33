Coimbrite-RIP integration notes
===============================

Coimbrite-RIP is delivered to the chip as one hard block, ``rip_top``, which
contains its eight ``rip_tile`` copies. It stands in the strip between the PCS
row on its north edge and the crossbar on its south edge, and the chip places
eight of these blocks side by side along the crossbar, one for each input
group. What is seen at its ports is specified in the interface manual
(Coimbrite-RIP interface), and its structure, sizes and margins in the
specification (Coimbrite-RIP specification).

Each figure in this manual names the run it comes from. Those that name
runs tile-11, tile-14, top-17 and top-21 are of release 1.0 and were not
measured again on release 1.2, whose layout is new (runs tile-16 and
top-23); release 1.2's own figures are in the README and in its run record.
The sign-off sdc check of the top fails the staggered-shift budgets of
tiles 1 to 6, a fault of the command that is listed with the other risks in
section `Known risks`_.


Placement
---------

The block is 598.86 um wide and 95.58 um high. Tile *i* serves link *i* and
crossbar port *i*. Tiles ``u_tile0`` to ``u_tile3`` stand as built from the
west end to the centre, and ``u_tile4`` to ``u_tile7`` mirrored (MY) from the
centre to the east end. The top's own logic fills a centre region of full
height between ``u_tile3`` and ``u_tile4``, and rows of top cells for the
port buffers and spines run in bands above and below the tiles.

.. table:: Tile positions (block coordinates, origin at the south-west corner)

   ========= ============ =================== ===============
   instance  orientation  x (um)              y (um)
   ========= ============ =================== ===============
   u_tile0   R0           3.240 to 68.040     6.48 to 89.64
   u_tile1   R0           69.660 to 134.460   6.48 to 89.64
   u_tile2   R0           136.080 to 200.880  6.48 to 89.64
   u_tile3   R0           202.500 to 267.300  6.48 to 89.64
   u_tile4   MY           331.578 to 396.378  6.48 to 89.64
   u_tile5   MY           397.998 to 462.798  6.48 to 89.64
   u_tile6   MY           464.418 to 529.218  6.48 to 89.64
   u_tile7   MY           530.838 to 595.638  6.48 to 89.64
   ========= ============ =================== ===============

.. table:: Edges and pins

   ======= ================ ===================================================== ===========
   edge    neighbour        pins                                                  layers
   ======= ================ ===================================================== ===========
   north   PCS row, abutted 1,360 link pins, those of link *i* over tile *i*      M5
   south   crossbar         1,384 crossbar pins, those of port *i* under tile *i*  M5
   south   crossbar         768 exchange pins under the centre region, x = 267.8  M5, M7
                            to 331.1 um, the delta of output *k* beside its
                            input
   south   crossbar         ``clk``, ``rst_n`` and ``cnt_rst_n`` in the middle of  M5
                            the exchange pins, x = 298.3 to 300.6 um
   west    chip wiring      87 APB pins, y = 85.6 to 95.3 um                      M4, M6
   west    chip wiring      139 test pins, y = 0.3 to 7.5 um                      M4, M6
   east    next group       none
   ======= ================ ===================================================== ===========

Every link and crossbar pin stands directly above or below the tile pin that
it feeds, so the pin order along each edge follows the tile's own order,
mirrored for ``u_tile4`` to ``u_tile7``. The exact positions are in the
abstract LEF. The block routes signals on M1 to M7 and its grid on M8 and M9,
so no chip wire can cross it. A group placed against the west edge must leave
room for the APB and test wires to reach their pins at the heights above.

Abutment with the PCS and crossbar layouts has not been checked, because
neither is in this repository. The block's own DRC and LVS cover its outline
only.


Supply and bumps
----------------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are M9
straps of full height, 1.6 um wide, 26 of each net at a pitch of 22.5 um.
The bumps must land on the block's 45 um grid, which has 13 columns and 2
rows. The first bump is at (29.43, 25.29) um from the south-west corner, so
the rows lie at y = 25.29 and 70.29 um and the columns at x = 29.43 + 45 *k*
um. A bump is VDD when the sum of its column and row index is even, and VSS
otherwise. Under every bump column the VDD strap lies 4 um east of the bump
and the VSS strap 4 um west of it, and each bump connects to the strap of its
own net.

.. table:: Power at TT (0.7 V)

   ================ ============ ============ ============ ============
   workload         block        eight tiles  top cells    run
   ================ ============ ============ ============ ============
   func             43.75 mW     37.40 mW     6.35 mW      top-21
   staggered shift  61.85 mW     56.42 mW     5.43 mW      top-21
   ================ ============ ============ ============ ============

Static drop is judged from the feed points under the bumps to every cell.
The requirement is 3% per rail at 1.25 times the power of each workload,
which is 2.4% at the workload's own power, and the drops of the two levels
add. The share is 1.8% for the top, from the bumps through M9 to M7 and the
tiles' M6 pins, and 0.6% for the tile, from its pins to its rails. The whole
3% lies inside the block, so the drop in the package, the bumps and any chip
grid above the feed points must come out of the chip's own budget.

.. table:: Worst static drop of the block at workload power (runs tile-11 and top-17)

   ================ ======== ======== ============================================
   workload         VDD      VSS      worst place
   ================ ======== ======== ============================================
   func             1.602%   1.361%   pair-gate clock buffer at the south-west
                                      corner of the centre region (both rails)
   staggered shift  1.556%   1.438%   clock repeater at the same corner (VDD),
                                      clock buffer in the south band between
                                      u_tile2 and u_tile3 (VSS)
   ================ ======== ======== ============================================

The IR drop run record (Static IR drop of both workloads) gives the figures
of each level, the top's drop at every tile and the maps, and says how the
levels are combined. In runs tile-14 and top-21 the top's worst drop is
1.330% (VDD) and 1.105% (VSS) in func and 1.327% and 1.258% in staggered
shift, at the places of the table but for func VSS, which lies at a clock
leaf buffer of the top at (280.1, 17.0) um. The tile's is 0.215% and 0.210%
in func and 0.228% and 0.277% in staggered shift. Their sum, a bound on the
combined figure, is at most 1.555%, or 1.94% at 1.25 times the power; the
combined figure itself was not worked out for those runs.


Clocks and shift phases
-----------------------

.. table:: Clock pins

   =============== ============================ ========= ==========================================
   clock           pin                          period    notes
   =============== ============================ ========= ==========================================
   ``clk``         south edge, centre           0.909 ns  every mode, mean arrival at the top's
                                                          registers 0.590 ns at SS (run top-21)
   ``apb_clk``     west edge, APB pins          10 ns     asynchronous to ``clk``
   ``test_wrck``   west edge, test pins         10 ns     asynchronous to ``clk``, stopped in the
                                                          field
   =============== ============================ ========= ==========================================

The four shift clocks are made inside the block from ``clk`` and are not
seen at any pin. Phase *p* rises on core edge *p* of every shift period of
four core cycles, and ``test_shift_phase`` marks the core cycle in which phase
0 rises. Every port group is on one clock in each mode:

.. table:: Clock of each port group

   =========================== ========= ========= ========================== ===============
   ports                       func      capture   shift (STAGGER set)        shift_aligned
   =========================== ========= ========= ========================== ===============
   link *i*, crossbar *i*      clk       clk       phase min(*i*, 7 - *i*)    phase 0
   exchange                    clk       clk       phase 0                    phase 0
   scan data                   clk       clk       phase 0                    phase 0
   ``test_scan_run``,          clk       clk       clk                        clk
   ``test_shift_phase``
   APB                         apb_clk   held      held                       held
   wrapper                     test_wrck test_wrck test_wrck                  test_wrck
   =========================== ========= ========= ========================== ===============

With STAGGER set, tiles 0 and 7 are on phase 0, tiles 1 and 6 on phase 1,
tiles 2 and 5 on phase 2 and tiles 3 and 4 on phase 3. The PCS register and
the crossbar register at the ports of tile *i* must shift on the same phase
as tile *i*, so that every link and crossbar path is a same-phase path in both
shift modes. "Held" means that the tester holds the APB inputs steady and
does not strobe the APB outputs, because the APB registers run on the top's
gated clock in the test modes.


Resets
------

The four reset pins, what each does alone and the power-up sequence are
given in the interface manual, section Resets. ``cnt_rst_n`` is common to
every group of the chip and must be asserted for all of them at once. The
order in which the resets are applied after a return from a test mode, before
any domain is used, is given in the specification, section Resets.


Configuration
-------------

The registers are given in the interface manual, section Configuration
registers. Releases 1.1 and 1.2 differ from release 1.0 at the APB only as
follows.

.. table:: APB differences between the releases

   ============================= ======================== =========================
   item                          release 1.0              releases 1.1 and 1.2
   ============================= ======================== =========================
   ``ID`` (0x0000)               0x52495001               0x52495002 (1.1),
                                                          0x52495003 (1.2)
   tile word offset 0x006 of     ends with                ``CONTROL``, RW, reset 0,
   tile *t* (0x8018 +            ``apb_pslverr``, no      bit 0 ``MINIMAL_ONLY``
   0x1000 *t*)                   effect
   broadcast write to 0x4018     ends with                writes ``CONTROL`` of
                                 ``apb_pslverr``, no      every tile
                                 effect
   ============================= ======================== =========================

Software reads ``ID`` before it writes ``CONTROL``. A tile with
``MINIMAL_ONLY`` set routes every packet minimally while the other tiles
adapt, and ``rst_n`` is the only reset that clears it. The change adds no
port or pin and leaves the events, the counters and the exchange as they are,
so nothing else at the chip depends on the release.


Counter exchange
----------------

Each group drives its own deltas on ``xchg_delta_out`` and takes the summed
deltas of the other seven groups on ``xchg_delta_in`` (interface manual,
section Contention counts). The reduction tree in the crossbar partition
must meet these rules:

* It has at most two register stages between ``xchg_delta_out`` of any group
  and ``xchg_delta_in`` of any other. A third stage puts another group's
  events past the 8-cycle bound (specification, section Event latency).
* It has 500 ps of each cycle on both sides, from ``xchg_delta_out`` to its
  first register with setup, and from its last register to
  ``xchg_delta_in`` with clock-to-output. Both count from the mean clock
  arrival at the block's port registers, which the tree's clock must match.
  A tree without a register would need both budgets in one cycle (1,000 ps
  against 909 ps), so it has one or two stages.
* It adds the delta of every group for every output exactly once. The
  counters take only changes, so a delta that is lost or counted twice leaves
  the count wrong in every group until the next ``cnt_rst_n``.

The tree needs no reset of its own. While ``cnt_rst_n`` is asserted every
group drives zero deltas, and it is held for at least four cycles, longer
than the tree's two stages.


Port budgets
------------

The budgets below are the external delays of the block's constraints
(``constraints/rip_top_MODE.sdc``), with the driver and load settings that
sign-off uses (``signoff/rip_top.toml`` and the limits file that it includes,
``signoff/rip_top.limits.toml``). Each budget is the time that the outside may
take of the cycle, counted from the mean clock arrival at the block's port
registers of the named clock. Every minimum delay is 0, inputs are driven by a
BUFx2_ASAP7_75t_R, and outputs see 4 fF (10 fF on the exchange).

.. table:: External delay by mode

   ======================= ================ ================ ===================== =====================
   ports                   func             capture          shift                 shift_aligned
   ======================= ================ ================ ===================== =====================
   link                    320 ps, clk      320 ps, clk      320 ps, tile's phase  320 ps, phase 0
   crossbar                410 ps, clk      410 ps, clk      410 ps, tile's phase  410 ps, phase 0
   exchange                500 ps, clk      500 ps, clk      500 ps, phase 0       500 ps, phase 0
   APB                     4 ns, apb_clk    not timed        not timed             not timed
   wrapper                 4 ns, test_wrck  4 ns, test_wrck  4 ns, test_wrck       4 ns, test_wrck
   scan data               250 ps, clk      250 ps, clk      1 ns, phase 0         1 ns, phase 0
   ``test_scan_run``       250 ps, clk      250 ps, clk      1 ns, clk, sampled    as shift
                                                             three core cycles
                                                             later
   ``test_shift_phase``    500 ps, clk      500 ps, clk      500 ps, clk           500 ps, clk
   ======================= ================ ================ ===================== =====================

The scan ports carry no data in func and capture. The reset pins
(``rst_n``, ``cnt_rst_n``, ``apb_rst_n`` and ``test_wrstn``) each pass a
two-stage synchronizer, and only their path to the first stage is bounded,
at 909 ps.

Phase 0 reaches the top's registers, so its budgets count from their mean
arrival. Phases 1 to 3 reach registers only inside the tiles, so the budgets
of a tile on those phases count from the tile's clock pin plus the mean clock
arrival of the tile's registers at the corner, the point from which the tile's
own constraints count. The flow writes that arrival beside the tile's timing
views (``rip_tile_slow.arrival`` and its typical and fast twins), and the
constraints derate it as the tree is derated, by 0.95 for input hold and
output setup and by 1.05 for input setup and output hold.

Runs top-17 to top-21 were signed off with these constraints. The sign-off sdc check
reads the budgets of tiles 1 to 6 as counted from the mean clock arrival of
the top's registers and fails them. That failure stands in ``signoff/pending``
as a fault of the command, and ``make shift-budgets`` holds every such port
to its budget at SS, TT and FF with the tile's arrival taken out.


Test access
-----------

The test pins follow IEEE 1500 and are described in the interface manual,
section Test, with the shift and scan rules in its sections Shift and Scan.
The values that a test program loads into the three-bit wrapper instruction
register are:

.. table:: Instructions as loaded (WIR[2:0])

   ============= ================================================================
   value         mode
   ============= ================================================================
   000           FUNC, the value after ``test_wrstn``
   101           SHIFT with STAGGER, the tile pairs on phases 0 to 3
   001           SHIFT with STAGGER clear, every tile on phase 0
   010           CAPTURE, each update of CAPTURE, the one that loads it
                 included, opens every clock gate for exactly two ``clk`` cycles
   ============= ================================================================

.. table:: Scan chains

   ========== =============================== ======= =========== ========================
   level      ports                           chains  flops       a bit on the input
                                                                  leaves a chain of L
                                                                  flops after
   ========== =============================== ======= =========== ========================
   each tile  ``test_scan_in[12:0]``,         13      299 or 300  L + 1 issued periods
              ``test_scan_out[13i+12:13i]``
   top        ``test_top_scan_in[5:0]``,      6       297 or 298  L - 1 issued periods
              ``test_top_scan_out[5:0]``
   ========== =============================== ======= =========== ========================

All eight tiles share ``test_scan_in`` and load the same bit in the same
period with STAGGER set or clear, so one pattern set serves every tile, and
the eight copies of each chain output must agree. A chain output is inverted
when its length is odd. The exact length of each chain is in the stitch
report of its level (``scan_chains.rpt``). In release 1.1 the tile's report
is the one that the change's ECO stage writes, because one tile chain gains
the ``CONTROL`` flop, so patterns of release 1.0 do not apply
(Coimbrite-RIP interface, section Scan). The longest chain takes 301 issued
periods of 3.636 ns to load, about 1.09 us.

The tester changes scan data and ``test_scan_run`` only in the core cycle in
which ``test_shift_phase`` is high. ``test_scan_run`` decides whether the
next period is issued, and the tester stops shifting with it before CAPTURE
is loaded. ``rst_n`` stays high in the test modes, and no APB transfer may be
in progress when a test instruction is loaded. After SHIFT the block is taken
back into functional use with the resets (section `Resets`_).


Hand-off views
--------------

``make handoff`` writes the views of the final databases into
``build/handoff`` with a manifest that lists every file with its source, the
run that built the databases and the file's SHA-256 digest.

.. table:: Hand-off files

   ================ ==============================================================
   view             content
   ================ ==============================================================
   GDS              ``rip_top`` with the eight tile copies
   abstract LEF     outline, pins and their layers, supply straps, obstructions
   Liberty          ``rip_top`` at SS, TT and FF, for func and for staggered
                    shift, each as a late and an early model (twelve models)
   netlists         gate-level Verilog of ``rip_top`` and of ``rip_tile``
   SPEF             extracted parasitics of both levels, one file per level
                    under an SS and an FF name
   SDC              one file for each mode (func, capture, shift and
                    shift_aligned)
   manifest         the list of files
   ================ ==============================================================

ASAP7 has one extraction set, so ``rip_top_SS.spef`` and ``rip_top_FF.spef``
are the same parasitics, used at both the slow and the fast corner, and so are
``rip_tile_SS.spef`` and ``rip_tile_FF.spef``. ``make handoff`` stops if the
two files of a level differ. The tile's parasitics are read once for each
``rip_tile`` instance.

The run named in the manifest is found from the digest of the top's database
in the project's record of the databases of each run (``runs/databases.csv``),
and the tile's run is given beside the tile's files in the same way. A
database that no run has recorded yet is named by its level, its flow variant
and the first 12 hex digits of its digest.


Timing models
-------------

The Liberty models time the block from its pins, so the paths inside it are
closed by the block's own sign-off and not by the chip's. Each mode and
corner has two models of the cell ``rip_top``, with the same pins and the same
setup and hold requirements at the inputs. They differ in the delays of the
output arcs, both clock-to-output and combinational.

.. table:: Models of one mode and corner (MODE func or shift, CORNER SS, TT or FF)

   ================================== ============ =================================
   file                               used for     output delays
   ================================== ============ =================================
   ``rip_top_MODE_CORNER.lib``        setup (max)  latest, with the late derate
   ``rip_top_MODE_CORNER_early.lib``  hold (min)   earliest, with the early derate
   ================================== ============ =================================

The func models also serve the capture mode. The two models of a corner are
read together, the late one for max and the early one for min, for example
in OpenSTA::

   read_liberty -max rip_top_func_FF.lib
   read_liberty -min rip_top_func_FF_early.lib

A hold check that reads the late model alone is optimistic at the block's
outputs, by up to 136.5 ps at SS and 82.8 ps at FF on ``test_top_scan_out[4]``
in run top-22, and a setup check that reads the early model alone is
optimistic in the same way. The model check (Project checks, section Timing
model) reads each pair into OpenSTA as above and compares what it times with
the block. On the views of run top-22 every arc of all twelve models lies
within 0.2 ps of the block, and no early model is later than the block by
more than 0.01 ps at any output.

The clocked arcs count from the block's clock pins, so the chip must time the
block with propagated clocks. With an ideal clock, OpenSTA takes the model's
own clock insertion (its clock tree path arcs, 238 ps early and 261 ps late
on ``clk`` at FF in run top-21) out of every clocked arc, as if the block's
internal clock were ideal as well.

Two outputs also have a combinational arc: ``test_wso`` from
``test_selectwir`` and ``apb_pready`` from ``apb_rst_n``. The block's
constraints give the reset pins no hold relation, so the early delay from
``apb_rst_n`` is timed with that exception lifted and is the shortest delay
of the path. Both models carry the output slews of the late timing.


Known risks
-----------

The requirements name six risks. The table gives how each was met and the run
that shows it.

.. list-table:: Known risks
   :header-rows: 1
   :widths: 22 46 32

   * - risk
     - how it was met
     - run and status
   * - count broadcast (384 bits) and eight event buses along the strip
       under a dense grid
     - The tiles carry ``cnt``, ``cfg``, ``ev`` and ``rd`` through themselves
       on buffers, so the top needs no channel and the buses stay on the
       tiles' layers (M1 to M6) under the top's straps on M7 to M9. The
       tile's feedthrough buffers were swapped to SLVT, and the top's closure
       stage sizes up every driver of a tile input with over 50 ps of slew.
     - tile-11 and top-17, signed off again with the tile views of
       ``bfa2c2d`` (top-17v). Met: func setup +9.7 ps at SS and hold
       +2.8 ps at FF at the top, slew and capacitance within their limits.
       Flat timing passes (+19.1 ps in staggered shift at SS on ``cnt_in``
       into u_tile6). The tile's views now hold each input's slew in their
       tables, and sign-off reads that path at +20.8 ps, 1.7 ps from flat
       timing (15.4 ps with the single-slew views of top-17)
   * - one register stage of wire between the centre and the end tiles
     - The top event register is the only stage, and u_tile0's event crosses
       four tiles of feedthrough in one cycle.
     - bench ``workload`` with a two-stage tree model, 8 cycles (5 inside the
       group). Met for the event path
   * - 136-bit buses on the tiles' short edges
     - Link pins on the tile's north edge and crossbar pins on its south
       edge, with the block's pins on M5 straight above and below them. The
       tile's closure stage gives the crossbar ready inputs 45 ps of setup and
       40 ps of hold margin (30 and 25 ps up to run tile-12, which left the
       top a window of 1 to 6 ps) and the link inputs 35 ps of hold margin
       (25 ps up to run tile-13, which left u_tile0 1.1 ps short at FF), and
       the top's closure stage trims each tile's clock in half steps of about
       5 ps at SS.
     - tile-11 and top-17, no DRC violation, LVS clean. Met in every mode (the crossbar ready inputs of u_tile4 to u_tile7 went from
       -5.2 ps to +7.3 ps or more at SS). tile-14 and top-21: met in every
       mode, +15.0 ps of setup at SS on ``xbar5_req_ready[2]`` and +1.0 ps
       of hold at FF on ``xbar0_req_ready[2]``, no DRC violation, LVS clean
   * - CRC trees and selector compares with SLVT capped at 32% of cells
     - Tile setup closed at +6.8 ps at SS with SLVT at 25.3% of the tile's
       cells, 20.9% at the top and 24.7% in the block.
     - tile-11 and top-17. Met for SLVT
   * - tile-to-top chain crossings in shift
     - Two phase-0 retiming flops per tile chain input and one per output,
       the two shift modes timed apart, and a shift simulation through every
       chain of the final netlists with STAGGER set and clear.
     - top-17, the scan shift simulation passes with STAGGER set and clear
       and after CAPTURE. Both shift modes met at SS, TT and FF
   * - shift power
     - Staggered phases spread the shift edges. The block draws 60.45 mW in
       staggered shift against 42.32 mW in func, and its drop stays within
       the limit in both.
     - IR drop run record (Static IR drop of both workloads), 1.556% on VDD
       at workload power against 2.4%. Met for static drop

The top's open item stands in ``signoff/pending`` with its figure:

* The sign-off sdc check reads the staggered-shift budgets of tiles 1 to 6
  against the wrong reference, a fault of the command (section `Port
  budgets`_), with ``make shift-budgets`` in its place.

Dynamic drop at the shift edges, abutment with the neighbouring layouts and
the timing of the reduction tree itself have not been analysed.
