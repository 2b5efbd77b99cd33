Coimbrite-RIP specification
============================

Coimbrite-RIP is one input group of a 64-port dragonfly switch with
contention-counter adaptive routing. It receives eight flit links from the PCS,
checks and buffers their flits, chooses a minimal or a nonminimal switch output
for every packet from chip-wide contention counts, and hands requests and flits
to the crossbar allocator. The chip carries eight such groups along its
crossbar.

The group is built in ASAP7 for a core clock of 1.1 GHz (0.909 ns) at the slow
corner (SS, 0.63 V, 100 C). It is one hardened tile, ``rip_tile``, placed eight
times in a row, and a top level, ``rip_top``, that holds the contention
counters, configuration, clock control and test access between the fourth and
fifth tile. There are no memory macros, and every store is made of flip-flops.

The ports and registers are specified in the interface manual
(Coimbrite-RIP interface). The structure, sizes and margins are derived
below. This specification describes release 1.1, which is release 1.0 with
one change made as an ECO (section `Releases`_).


Levels and clocks
-----------------

.. table:: Levels

   ======== ========== =================== ============ =====================
   level    module     instances           signal       supply layers
                                           layers
   ======== ========== =================== ============ =====================
   tile     rip_tile   u_tile0 to u_tile7  M1 to M6     M1, M2, M5, M6
   top      rip_top    one                 M1 to M7     M7, M8, M9
   ======== ========== =================== ============ =====================

The tile is instantiated without parameter overrides, so its sizing parameter
``ROUTE_TABLE_DEPTH`` is set by its default value (`Size`_).

.. table:: Clocks

   ========================= ================================= ========= ====================
   clock                     source                            period    use
   ========================= ================================= ========= ====================
   clk                       port ``clk``                      0.909 ns  core, every mode
   shift_clk0 to shift_clk3  clock gates of ``rip_clkctl``     3.636 ns  shift modes only
   apb_clk                   port ``apb_clk``                  10 ns     APB, asynchronous
   test_wrck                 port ``test_wrck``                10 ns     WIR, asynchronous
   ========================= ================================= ========= ====================

The tile has one clock port, ``clk``. Its constraints call that clock ``clk``
in every mode and give it the 3.636 ns waveform of a shift phase in shift
mode.

.. table:: Modes

   ============== ================================================================
   mode           meaning
   ============== ================================================================
   func           functional operation, WIR holds FUNC
   shift          staggered scan shift, tile pairs on phases 0 to 3
   shift_aligned  scan shift with STAGGER clear, every tile on phase 0
   capture        at-speed capture, two ``clk`` cycles through every clock gate
   ============== ================================================================

The two shift modes are timed apart. Staggering gives the IR-drop case, and
aligned phases give the hold case between the scan retiming flops and the
tiles. The tile has the modes func, shift and capture, since a tile sees only
one phase.


Tile
----

A tile serves one input port. Its data path is a flit pipeline with a
four-VC buffer in the middle, and a route pipeline that runs beside the buffer
for heads.

.. table:: Tile stages

   ======= ===================================================================
   stage   work
   ======= ===================================================================
   L       link input register (165 bits and valid) next to the north edge
   B       CRC stage 1 (XOR tree of the 132-bit message to a 32-bit syndrome,
           registered), the VC corrected where the syndrome is one of the three
           of a changed ``vc`` field, and the flit written into its VC buffer
           entry
   C       CRC compare, the flag written into a flop of its own beside the entry
   R1      route table read at the destination group (minimal entry) and at
           the LFSR index (candidate entry), arrival event, for heads only and
           in parallel with B
   R2      64:1 muxes of the registered count vector for both ports
   R3      selector, {port, nonmin, minimal port} stored beside the head's entry
   Q       per-VC request registers
   O       registered crossbar outputs, credit pulse, departure into the queue
   ======= ===================================================================

The buffer holds 4 VCs x 3 flits of 130 bits in flip-flops, with one clock gate
per entry. The CRC flag, the discard mark and the route fields of an entry are
written later than its payload, so they have flops with their own enables
outside the entry's clock gate. A late write through the entry's gate would
take the next flit's payload.

Each VC requests the crossbar on its own. An output that is busy holds up only
the VCs that want it. The allocator grants at most one VC of a tile per cycle,
because the tile has one flit bus to the crossbar.

Packets are tracked twice. At the input a VC is open from an accepted head to
its tail, so that a flit without a head is discarded and never takes another
packet's route. At the output a VC has an open packet from the departure of
its head to the departure of its tail. A departing head closes any packet that
is still open on its VC, so a lost tail leaves no count behind. A one-flit head
after a lost tail closes two packets at once, and the departure queue of four
entries carries the second departure (Coimbrite-RIP interface, section
Events).

The tile carries the top's long buses through itself. ``cnt`` and ``cfg`` go
outwards on buffers, ``ev`` and ``rd`` come inwards on buffers (``rd`` through
one OR gate per tile). Only the tile's own event, its count register and its
copy of the configuration bus are registered.

From release 1.1 one tile can be held to minimal routes while the others adapt.
The tile register ``CONTROL`` holds the bit ``MINIMAL_ONLY``. While it is set
the selector sees ``ADAPTIVE`` low, takes the minimal route for every head and
counts nothing in ``NONMIN``. The events still name the minimal port, so the
counters see the same arrivals and departures.

The gate for ``MINIMAL_ONLY`` is placed at the D input of the tile's
registered copy of ``ADAPTIVE``, which it ANDs with the inverse of the bit,
and not in the selector. This keeps the new logic off the selector's compare
path and costs one cycle of write latency. A ``CONTROL`` request on
``cfg_in`` in cycle *t* first acts on the selector in cycle *t*\ +3, so heads
presented on the link in cycle *t* or later are routed with the new value and
earlier heads with the old one (Coimbrite-RIP interface, section Changes to
the routing registers).


Top
---

.. table:: Top units

   ================ =============================================================
   unit             work
   ================ =============================================================
   rip_events       top event register for both event buses, arrivals and
                    departures counted per output (0 to 8 each), own delta
                    register driving ``xchg_delta_out``
   rip_counters     ``xchg_delta_in`` register, 64 ten-bit counters with floor
                    and ceiling, saturated six-bit counts to the tiles, COUNT
                    read-back
   rip_apb          APB slave on ``apb_clk``, request and acknowledge handshake
                    into ``clk``, configuration bus and read-back
   rip_wir          wrapper instruction register and bypass on ``test_wrck``
   rip_clkctl       instruction synchronizers, shift divider, phase marker,
                    scan-run sampling, capture window, scan enable, one clock gate
                    per tile pair and one for the top
   rip_scan_retime  phase-0 retiming flops between the scan ports and the tiles
   rip_sync,        wrappers for synchronizers, clock gate cells and the test
   rip_clock_gate,  clock mux
   rip_clock_mux
   ================ =============================================================

The counts leave the counter register through saturation logic and the tiles'
feedthrough with no further register. An extra broadcast register would add a
cycle to the event latency, which has no cycle to spare for other groups'
events.


Event latency
-------------

An event that the tile registers at edge *e* is counted in the selectors'
compare as follows.

.. table:: Event path

   ====== ================================ =====================================
   edge   event of this group              event of another group
   ====== ================================ =====================================
   e      tile event register              tile event register of that group
   e+1    top event register               top event register
   e+2    own delta register               its ``xchg_delta_out``
   e+3    counter                          reduction tree, L register stages
   e+4    tile count register              ``xchg_delta_in`` register at e+3+L
   e+5    R2 register                      counter at e+4+L, tile count register
                                           at e+5+L, R2 at e+6+L
   ====== ================================ =====================================

The bound of 8 cycles is met at e+5 inside the group, and at e+8 for other
groups when the reduction tree has at most two register stages. The top event
register is the one register stage of wire between the centre and the end
tiles. The event of u_tile0 crosses four tiles of feedthrough in one cycle.


Credit round trip
-----------------

The round trip counts from the PCS launching a flit to the PCS launching
another on the returned credit, with the PCS's credit and flit registers. The
tile adds five stages for a body flit (L, B, C with Q, the grant cycle and O)
and seven for a head (R2 and R3 come between C and Q), so the round trip is 6
cycles for a body flit and 8 for a head. With three entries per VC one VC
carries at most 3/6 flit per cycle of long packets and 3/8 of one-flit
packets. One flit per cycle needs at least two VCs with long packets and
three with one-flit packets. Four VCs leave one VC of margin for a VC that
waits for a busy output. A deeper buffer would lift the rate of a single VC
but add 520 flops per entry and VC across the four VCs, which the cell budget
does not hold.


Resets
------

``rst_n`` resets one group while the rest of the chip keeps running. The other
groups' counters already hold this group's buffered packets, so the tiles
drain before they clear. While the tiles drain, they accept nothing, report a
departure for every packet whose arrival they reported, and then clear. The
counters and the exchange keep running through the reset and are cleared only
by ``cnt_rst_n``, which the chip asserts for every group at once. A group that
cleared its own counters on ``rst_n`` would lose the packets that the other
groups hold for good, because the exchange carries only changes.

Every core flip-flop has a synchronous reset, because the ASAP7 scan flops have
no asynchronous reset. Each reset pin is synchronized in its own domain. The
one exception is the WIR update stage, which ``test_wrstn`` clears
asynchronously with non-scan flops, so that the block wakes in FUNC with the
test clock stopped, as it normally is in the field.

The shortest ``rst_n`` pulse is 64 ``clk`` cycles. The drain takes at most 16
departures a tile (four open packets and twelve buffered heads) plus the
queue, and ends 22 cycles after a tile first sees the reset. The APB interface
checks the core reset on its ``clk`` side, where a request that meets the
reset is answered with an error at once. The ``apb_clk`` side sees the answer
through the acknowledge synchronizer, so an ended request is never executed
after the reset.

Return from a test mode
~~~~~~~~~~~~~~~~~~~~~~~

Shift leaves scan data in every register on a chain, and capture leaves the
response of the last pattern there. The APB registers are on the top chains
and run on the top's gated clock in the test modes. ``rip_clock_mux`` is a
plain AND-OR mux, so when the clock control switches the APB registers back to
``apb_clk`` it can pass them a pulse shorter than either clock, and they may
then hold values that no pattern put there. The clock control, the WIR and the
synchronizers of the instruction are on no chain and are correct once FUNC is
loaded. Every other register is brought back by the three functional resets,
in this order.

.. table:: Return from a test mode

   ===== ================================================= ==============================================
   step  action                                            timing
   ===== ================================================= ==============================================
   1     FUNC loaded through the WIR with shifting         the clock control leaves the test mode within
         stopped, or by ``test_wrstn``                     5 ``clk`` cycles of the ``test_wrck`` edge that
                                                           updates FUNC
   2     ``cnt_rst_n``, ``rst_n`` and ``apb_rst_n``        at least 8 ``clk`` cycles after that edge
         asserted, in any order
   3     ``apb_rst_n`` released                            at least 4 ``apb_clk`` cycles after it was
                                                           asserted
   4     ``cnt_rst_n`` released                            at least 48 ``clk`` cycles after ``rst_n`` was
                                                           asserted
   5     ``rst_n`` released                                at least 64 ``clk`` cycles after it was
                                                           asserted, and not before steps 3 and 4
   ===== ================================================= ==============================================

The resets wait for the clock control to leave the test mode. The
synchronizers of ``rst_n`` and ``cnt_rst_n`` run on the top's gated clock,
which a test mode stops, and the APB reset must still be asserted after the
pulse of the clock switch.

``apb_rst_n`` is the only reset of the APB registers, and it must act while
``rst_n`` is asserted. A request that the scan data or the pulse left in the
``apb_clk`` side is then carried into ``clk`` and ended with an error, because
the ``clk`` side checks the core reset. If the core left its reset first, such
a request would write its random data into ``ADAPTIVE``, ``THRESHOLD``, a
tile's ``CONTROL`` or a route entry. Four ``apb_clk`` cycles cover the reset
synchronizer and the request register, and the ``clk`` side drops the request
within three ``clk`` cycles of its fall, so it is idle before the core leaves
its reset.

``cnt_rst_n`` must hold the exchange at zero until the drain of ``rst_n`` has
passed it. The tiles drain the packets that the scan data describes, and each
drained packet leaves as a departure on ``xchg_delta_out``, which every other
group would add to its counters. The tiles see ``rst_n`` three edges after
the pin, the drain ends within 40 cycles, and its last departure reaches
``xchg_delta_out`` two cycles later, 45 cycles after the pin. The registers
that ``cnt_rst_n`` clears load again at the fourth edge after its own pin
rises, so a release 48 cycles after ``rst_n`` fell leaves seven cycles of
margin. ``cnt_rst_n`` must not be released after ``rst_n``, because the
counters lose the events of packets that arrive while they are held. The two
may be released together, as at power-up.

A delta that other groups present in the cycle in which ``cnt_rst_n`` rises, or
in either of the next two cycles, is lost, since the ``xchg_delta_in`` register
is held clear up to the third edge after the rise. In the chip every group
leaves its counter reset at once, so no group presents a delta then.


Test access
-----------

The block has full scan and clock gating. A serial WIR on ``test_wrck``
selects FUNC, SHIFT or CAPTURE, each with a STAGGER bit, and the patterns are
the same for all eight tiles.

In SHIFT the clock control divides ``clk`` by four with one-in-four enables on
the clock gates, so phase *p* rises on core edge *p* of every period. With
STAGGER set tile *i* rides phase min(*i*, 7-*i*), so neighbouring tiles never
share a phase and each phase carries two tiles. The top rides phase 0. Shift
periods are issued whole, only while ``test_scan_run`` is high at the period
boundary. The tester stops shifting with ``test_scan_run`` before it loads
CAPTURE, so the number of shifts never depends on when the asynchronous update
is resolved in ``clk``.

CAPTURE lowers scan enable and opens every clock gate at the same ``clk``
edge, so the first capture pulse comes one core period after scan enable
falls. The capture mode times that fall at both levels, through the trunk and
each tile's ``test_se`` to every scan flop and clock gate, like any other
one-cycle path.

``test_scan_in`` is shared by all eight tiles through two phase-0 retiming
flops per chain. A phase-0 tile samples on the edge on which the first flop
changes, so it takes the first flop. A tile on phase 1 to 3 with STAGGER set
would take the new bit a period early from the first flop, so it takes the
second. Every tile then loads the same bit in the same period. Each tile
chain output is retimed by one phase-0 flop at the top. These crossings are
the hold risk in shift and are timed in both shift modes.

In shift and capture the ``apb_clk`` registers are clocked from the top's
gated clock through ``rip_clock_mux``, so that they shift with the top chains.
The clock control flops, the WIR and bypass register, and every stage of the
synchronizers that carry the instruction and the update into ``clk`` stay off
the chains, because a scan bit in any of them would change the mode in the
middle of a shift. The first stages of the other synchronizers stay off as
well.

In release 1.0 each tile has 13 chains of 299 or 300 flops and the top 6
chains of 297 or 298, against the limit of 320. Release 1.1 puts the tile's
``CONTROL`` flop on one of the chains of 299, so one more tile chain has 300
flops and the longest chain of each level keeps its length. The top gains no
flop.


Floorplan
---------

The block is a strip of 598.9 um x 95.6 um (6.3:1), squeezed between the PCS row
on the north edge and the crossbar on the south edge. The eight tiles stand in
one row, u_tile0 to u_tile3 as built from the west edge to the centre and
u_tile4 to u_tile7 mirrored (MY) from the centre to the east edge. The top's
own logic fills a centre region of full height. It is held there by a
placement region during global placement, because the placer otherwise spread
counter logic into the bands under the tiles. Rows of top cells run along
the north and south edges for the port buffers and spines, and stop two rows
(0.54 um) short of the tiles, so that no followpin rail lies on a tile's edge.
The end tiles' outer bus inputs are tied off outside the tiles, so each end
of the row keeps a 3.24 um margin for the tie cells and their wires. With a
1.08 um margin at the east end the tie nets of u_tile7 overflowed global
routing (run top-7).

.. table:: Floorplan sizes

   ================ =================== =====================================================
   item             size                derivation
   ================ =================== =====================================================
   tile             64.80 x 83.16 um    placed cells at 56% of the core, 1,200 sites by
                    (5,389 um2)         308 rows
   north band       5.4 um (20 rows)    link port buffers and the APB bus, 87 wires over
                                        250 um on the horizontal layers
   south band       6.5 um (24 rows)    crossbar and exchange port buffers, the clock,
                                        reset and test spine, scan retiming flops
   block height     95 um               5.4 + 83.16 + 6.5, rounded to rows
   channels         about 1.6 um        abutting bundle pins need only jumpers
   centre region    about 64 um         every exchange pin lies below it
   block width      598.9 um            8 x 64.80 + 64.26 + channels, 3.24 um margins
   ================ =================== =====================================================

The tile's height follows from the strip. Its width then follows from its area.
The first outline was sized from the estimate, in which 21,000 cells of about
0.134 um2 on average (flops about a fifth of the cells and half of the area)
fill 2,816 um2, which is 56% of a 60.48 um wide tile. Scan flops, port
buffers and taps brought the placed cell area to 2,926 um2 (run tile-5), 60%
of that core, so the tile was widened to 64.80 um. There the placed cells
fill 2,927 um2 of the 5,230 um2 core, which is 56% (run tile-7). The clock
tree, hold buffers and timing repair add about six points after placement,
and the detailed router needs that room on M2 and M3.

.. table:: Pin densities

   ================================= ======= ============ ===========================
   edge                              pins    length       density
   ================================= ======= ============ ===========================
   tile north (link)                 170     64.80 um     2.6 per um
   tile south (crossbar, clock,      about   64.80 um     3.3 per um
   reset, test)                      215
   tile centre side (cnt_in, cfg_in, 497     83.16 um     6.0 per um on M4 and M6
   ev_out, rd_out)
   block south centre (exchange)     768     64 um        12 per um on M5 and M7
   ================================= ======= ============ ===========================

M4 and M6 give about 36 horizontal tracks per um together, so a tile's side
edges use a sixth of them. M5 and M7 give about 36 vertical tracks per um, of
which half are taken as usable pin slots (18 per um), so the exchange pins
need 43 um of the centre region's 64.

The exchange pins determine the centre region's width. If they spread beyond
it, the wires of the tiles next to the centre must turn inwards in the south
band together with the scan and clock spine, and the band overflows. The
north band carries the APB bus across the west half, and its 87 wires over
about 150 usable tracks in 5.4 um leave room for the link port buffers on M2.


Power grid
----------

The tile has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
The top adds M7 straps over the whole block and an M8 and M9 mesh fed from the
bumps, which stand on a 45 um grid, VDD and VSS in a checkerboard.

Static drop must stay within 3% per rail at 1.25 times the power of each
workload, which is 2.4% at the workload's own power. The drops of the levels
add, so the limit is shared out: 1.8% for the top, from the bumps through M9
to M7 and the tiles' M6 pins, and 0.6% for the tile, from its M6 pins to the
rails. The tile's share is the smaller one because its current travels at most
half a strap pitch on M5 and M6 and one rail segment on M1 and M2, while the
top's current spreads from bumps that are 45 um apart.

The two workloads are all eight ports at line rate with random payload (func)
and staggered shift (shift). Staggering spreads the shift edges of the tile
pairs over four core cycles, so that full-toggle shift does not switch the
whole block on one edge.

Both workloads are runs of the top-level testbench. The func workload is the
run ``workload`` over its whole length. The shift workload is the run
``shift_power``, which loads SHIFT with STAGGER through the WIR, issues every
shift period and shifts random bits into every tile and top chain. Its power
is counted from ``FIGURE shift_start_ns``, after 340 periods have filled the
chains, over 1,000 periods to the end of the run, in which every tile is
clocked only at the 3.636 ns shift period. At the top, each tile copy counts
with the power of the tile's own shift run.

The run checks on a netlist that each chain output repeats the chain's input
after the chain's length (Coimbrite-RIP interface, section Shift), so a broken
chain fails it. The flow stitches the chains, so on the RTL the run checks
only the shift periods and edges. Given ``+scan_length`` or
``+top_scan_length`` (the longest chain of the scan report), it also fails
when no chain is seen or the longest chain has another length.


Clock tree
----------

``clk`` enters at the south centre and feeds five clock gates in
``rip_clkctl``: one for the top's registers and one for each pair of tiles
that rides a shift phase (u_tile0 and u_tile7, u_tile1 and u_tile6, and so
on). The stock tree builder builds the tree below each gate and clones the
gates of the outer pairs, so that each tile has a gate near it. A script
after the builder then shapes the structure:

* Each tile's clock pin gets a BUFx8 driver of its own, 1 um below the pin,
  so that no gate or long net drives a tile.
* Every sink of the ``clk`` tree that lies more than 45 um from its driver
  gets a chain of BUFx12 repeaters at 40 um. A chain that leaves the centre
  region runs down to the south band (y = 3 um), along it and up to its
  driver. Without the repeaters the branches to the outer tiles were routed
  round the tiles, at about 300 ps a stage.
* Each tile's clock pin gets BUFx4 delay buffers until the tile's latency
  (pin arrival plus the mean insertion delay of the tile's slow view) is
  within 10 ps, half a buffer, of the latest tile.
* The top's registers get delay buffers at their gate until their mean
  arrival is within half a buffer of the mean tile latency. Port budgets
  count from the top's mean arrival and a tile's own budgets from the
  tile's mean, so a tile that is early against the top loses setup at its
  crossbar inputs, and a late one needs hold buffers at its link inputs.
* The clock control registers stay on the builder's tree of the ungated
  clock. Several of them drive ports, so any that is more than 20 ps early
  against the top's registers gets delay buffers.
* The APB clock mux takes the top's gated clock as its test-mode input. That
  input is taken off the net before the builder runs, because the builder
  takes it for a macro sink whose latency it cannot trace and balances it
  with a chain of delay buffers (26 in run top-10, 590 ps). After the tree it
  goes on the net of the top's tree whose arrival, plus the mux and the APB
  tree, comes nearest the top's registers, so that the APB registers and the
  top registers they share scan chains with are clocked together in the
  test modes. The 12 scan hops between the two sides get one BUFx2 each.

The gate-level repair after the tree and after global routing reads the
port budgets again against the tree as it then stands. The closure stage on
the routed top (``flow/rip_top/eco.tcl``) repairs on an incremental global
route taken from the routed wires and routes only the changed nets again, as
the tile's (``flow/rip_tile/eco.tcl``) does. The tile's last stage
(``flow/rip_tile/vt_swap.tcl``) reads the extracted parasitics of the routed
tile and gives every gate on a register path within 5 ps of setup at SS its
SLVT twin, which has the same outline and pins, so no cell moves and no wire
changes.

Clock skew is the spread of the propagated clock arrival over every register
of one clock, in both levels together, at one corner. It is taken at nominal
delay, because the OCV derates and the clock uncertainty already act in the
setup and hold checks and would be counted twice. A figure that takes late
arrivals at the late derate against early arrivals at the early derate must
remove the common clock path of each register pair, since one stage cannot be
slow and fast in the same edge. Even then the derates add about a tenth of the
insertion that the two registers do not share, which is 60 ps or more at SS
for registers behind different branches of the top. The limit is 100 ps within
each clock (``clk``, ``shift_clk0`` to ``shift_clk3``, ``apb_clk`` and
``test_wrck``) at SS and at FF, shared as about 50 ps inside the tile and the
rest between the branches of the top.


Size
----

The requirements estimate 21,000 cells per tile and 15,000 at the top, about
183,000 cells in all. The route table is the main size lever. Each entry adds
8 flip-flops and two taps of the two read muxes. ``ROUTE_TABLE_DEPTH`` may lie
between 64 and 256 and is chosen after the first synthesis to come nearest
21,000 cells per tile, without padding or cutting function.


Timing budgets
--------------

The block's port budgets are those of the requirements, counted from the
mean clock arrival at the port registers.

.. table:: Block port budgets

   ================ ==========
   ports            budget
   ================ ==========
   links            320 ps
   crossbar         410 ps
   exchange         500 ps
   APB and wrapper  4 ns
   scan, in shift   1 ns
   ================ ==========

The usable logic time in one core cycle is about 760 ps after the 27 ps
uncertainty, 5% OCV, clock-to-output and setup.

The tile's own budgets are derived from the block's. Its delays count from its
own mean clock arrival, which the top's tree lines up with the top's, so a
cycle leaves 882 ps after the setup uncertainty.

* Link and crossbar ports pass one top port buffer and its wire, allowed
  30 ps, so the tile keeps 350 ps (link) and 440 ps (crossbar) outside.
* ``cnt`` and ``cfg`` run outwards from top registers. The top's part up to
  the centre-side pin of u_tile3 or u_tile4 is 200 ps, and each tile's
  feedthrough with the jumper to the next tile gets 120 ps (a feedthrough
  measured about 100 ps after placement). u_tile0's input then arrives at
  200 + 3 x 120 = 560 ps, so ``cnt_in`` and ``cfg_in`` take 560 ps and
  ``cnt_out`` and ``cfg_out`` take 882 - 560 - 120 = 202 ps. u_tile0 keeps
  322 ps to its count and configuration registers.
* ``ev`` and ``rd`` run inwards. The top's part from the centre-side pin to
  its register, setup included, is 150 ps, so u_tile0's own event and answer
  must leave their pin by 882 - 150 - 3 x 120 = 372 ps. ``ev_out`` and
  ``rd_out`` take 510 ps, and ``ev_in`` and ``rd_in`` take 252 ps.
* ``rst_n``, ``test_se`` and ``tile_id`` come along the south spine with
  300 ps outside.
* In shift (3.636 ns period, 100 ps uncertainty) a phase-1 tile captures
  909 ps after the phase-0 retiming flops launch, and a phase-3 tile launches
  909 ps before they capture. The tile gets 909 - 100 - 250 = 559 ps, so its
  scan delays are 3636 - 909 + 250 = 2977 ps.

Every minimum delay at the tile is 0. The tile meets hold on its own, and the
top repairs hold on its side of each crossing.


Releases
--------

.. table:: Releases

   ======== ============ ============================================================
   release  ``ID``       content
   ======== ============ ============================================================
   1.0      0x52495001   the block as first laid out
   1.1      0x52495002   release 1.0 with the tile register ``CONTROL`` and its bit
                         ``MINIMAL_ONLY``, made as an ECO on the final databases of
                         release 1.0
   1.2      0x52495003   release 1.1 with the buffer VC taken from the CRC syndrome
                         of a changed ``vc`` field, and the fall of scan enable timed
                         in capture, laid out afresh from ``rtl/``
   ======== ============ ============================================================

Release 1.2 keeps every port, pin, outline, mode, clock and limit of release
1.1. One ``make signoff`` from a clean checkout builds it from ``rtl/`` and runs
the sign-off of both levels. The ECO stages, patches and sign-off files of
release 1.1 stay in the repository but are not part of the build.


Integration
-----------

* The reduction tree between the groups' ``xchg_delta_out`` and
  ``xchg_delta_in`` must have at most two register stages, or other groups'
  events miss the 8-cycle bound.
* The crossbar allocator must grant at most one VC of a tile in any cycle.
* ``cnt_rst_n`` must be asserted for every group at once. At power-up it is
  asserted together with ``rst_n`` for at least 64 ``clk`` cycles with
  ``clk`` running.
* The PCS must not present a flit while ``link{i}_up`` is low, and starts with
  no credits.
* The tester aligns scan data with ``test_shift_phase``, stops shifting with
  ``test_scan_run`` before it loads CAPTURE, and keeps ``rst_n`` high in the
  test modes.
