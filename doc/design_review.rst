Design review
=============

The design was reviewed against the requirements before implementation, and
again later, by working concrete cases through it. The table keeps each fault
that was shown with a failing case, its severity, the fix taken into the
specification, and the bench run (``+test=NAME`` of the top-level testbench) or
flow run that covers it. Rows 25 to 31 come from a review of the change to the
shift clocks and port phases that worked only from the requirements and the
changed design, and row 34 from a review of the change in row 33 made the
same way. Rows 35 to 44 come from the review of change 1 (release 1.1), which
worked from the requirements, the changed plan and the changed interface
manual and specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Three one-flit heads on one VC for three different outputs arrive back
       to back while the crossbar stalls. A single route register per VC is
       overwritten, so the first two leave for the third head's output and
       their departures name it. Two counters keep a count for good.
     - critical
     - Route fields are stored beside each head's own buffer entry.
     - ``stall``: back-to-back short packets on one VC with the allocator
       stalling, every flit's output checked against the model
   * - 2
     - Another group's event reaches this group's selectors at e+9 or later
       with a broadcast register after the counters.
     - major
     - Counts leave the counter register with no further register. The
       reduction tree may have at most two register stages (Coimbrite-RIP
       integration notes, section Counter exchange).
     - ``workload``: ``FIGURE event_latency_cycles`` through a tree model
       with two stages
   * - 3
     - With one crossbar ready per port, a head waiting for a busy output
       stalls the other VCs, and saturation under uniform traffic is near 59%.
     - major
     - Requests, ports and readies per VC. The granted VC's flit follows the
       grant.
     - ``stall``: one output held busy while the other VCs flow
   * - 4
     - Counted with the PCS's registers the round trip is longer than first
       stated, and two VCs of one-flit packets reach only 0.857 flit per
       cycle.
     - major
     - Round trip stated with the PCS registers (6 body, 8 head), and the
       number of VCs for line rate derived. The workload uses all four.
     - ``workload``: ``FIGURE port_gbps``, and ``stall``: one VC's rate
   * - 5
     - A flit's CRC flag is written one cycle after its payload through the
       same entry clock gate, while the write bus carries the next flit, so
       the first flit leaves with the second flit's payload.
     - major
     - Late fields (CRC flag, route fields, discard mark) have flops with
       their own enables outside the entry's clock gate.
     - ``stall``: back-to-back flits on alternating VCs, every payload
       checked
   * - 6
     - With STAGGER set, the phase-0 tiles sample the scan-in retiming flop on
       the edge on which it changes and load each bit one shift later than
       the other tiles.
     - critical
     - Two retiming flops per chain. Tiles of phases 1 to 3 take the second
       one when STAGGER is set.
     - ``shift`` on RTL, and ``make scan-check``: flush through every chain
       of all eight tiles with STAGGER set and clear, run on the placed
       netlist (passes), not yet on the final one
   * - 7
     - The ``clk`` copies of the instruction and the scan enable register sit on
       a phase-0 chain. The first shift loads scan data into them, a zero
       decodes as FUNC and the tiles capture at full rate.
     - major
     - Every clock control flop, the WIR and every stage of the instruction
       and update synchronizers are kept off the chains.
     - ``make scan-check`` with all-zero and all-one patterns, run on the
       placed netlist (tile chains pass), not yet on the final one
   * - 8
     - A bit error moves a body flit to a full VC, or turns it into a head. The
       flit overruns the VC, or a phantom head takes over the open packet, and
       an arrival is never matched.
     - major
     - A full VC is never written (the flit is dropped and counted). Every
       arrival is matched by exactly one departure, closed by its tail, the
       next head or the drain.
     - ``crc``: errors on vc, head and tail bits, counters and delta sum back
       to zero after the drain
   * - 9
     - A body flit with a bad CRC leaves before its flag is written and shows
       no error, and the stale flag marks the next good flit in that entry.
     - major
     - A flit never leaves before its own CRC result. The flag is cleared on
       every write.
     - ``crc``: bad CRC on body flits at full rate, every ``xbar_crc_err``
       checked
   * - 10
     - ``rst_n`` alone in mid-traffic clears 32 buffered packets whose
       arrivals the other groups counted. Their counters stay high until a
       chip-wide reset.
     - major
     - The tiles drain on ``rst_n`` and report a departure for each reported
       arrival, and the exchange keeps running.
     - ``rst_core``: sum of ``xchg_delta_out`` per output is zero over the
       run
   * - 11
     - With every tile registering its passing event bus, u_tile0's event
       reaches the top at e+4 and the selectors at e+9.
     - major
     - Only the tile's own event is registered. ``ev_in`` passes through
       buffers.
     - ``workload`` latency figure, and placed timing of the top with the event
       feedthrough across four tiles (run top-6, setup met)
   * - 12
     - 768 exchange pins over 80 um send about 306 wires into a south band of
       about 286 tracks below the tiles next to the centre.
     - major
     - Centre region widened to about 64 um, so every exchange pin lies
       below it.
     - trial global route of the placed top (runs top-3 to top-6, no
       overflow in the last two)
   * - 13
     - The APB bus (87 wires) runs 250 um in a 2.7 um north band of about 74
       usable tracks, whose M2 also serves the link port buffers.
     - major
     - North band of 5.4 um.
     - trial global route of the placed top (runs top-3 to top-6, no
       overflow in the last two)
   * - 14
     - The scan ports are timed against an internal one-in-four gate of
       ``clk``. No port shows that phase, so in one alignment of four the
       tester changes ``test_scan_in`` on the sampling edge.
     - major
     - ``test_shift_phase`` marks the core cycle in which phase 0 rises.
     - ``shift``: scan data aligned to ``test_shift_phase``
   * - 15
     - The ``apb_clk`` registers on a top chain follow the asynchronous
       ``apb_clk`` in shift, so bits are dropped or repeated at each joint.
     - major
     - In shift and capture they are clocked from the top's gated clock
       through ``rip_clock_mux``.
     - ``make scan-check`` through every top chain (fails until the top
       chains are stitched), and shift timing of the muxed clock
   * - 16
     - With STAGGER clear every tile rides phase 0, so the retiming flop to
       tile paths become same-edge paths with up to 100 ps of skew, and only
       the staggered mode is timed.
     - minor
     - A second shift mode, shift_aligned, is timed and repaired.
     - ``make flat-timing`` at FF in shift and shift_aligned (on placed
       netlists before hold repair it shows -5.8 ps on the retiming flops,
       and routed timing is not yet run)
   * - 17
     - All four VCs of a tile request free outputs. An allocator with one
       arbiter per output answers four readies, but the tile has one flit
       bus, so three granted flits are lost.
     - major
     - The allocator grants at most one VC of a tile per cycle (a rule of
       Coimbrite-RIP interface, section Crossbar requests and grants), checked
       by an assertion.
     - every bench run: allocator model and assertion
   * - 18
     - Shifting starts and stops by an asynchronous update carried into
       ``clk``. Resolved one cycle early or late, a chain moves one bit too
       few or too many, and tiles on different phases can get different
       counts.
     - major
     - ``test_scan_run`` is sampled once per period and only whole periods
       are issued. CAPTURE is loaded while shifting is stopped.
     - ``shift``: stop and restart with ``test_scan_run``
   * - 19
     - A lost tail followed by a one-flit packet closes two packets with one
       flit, but the event carries one departure, so a counter stays one too
       high in every group.
     - major
     - A four-entry departure queue per tile sends one departure per cycle.
     - ``crc``: a lost tail followed by a one-flit packet on every VC
   * - 20
     - The WIR is reset through a synchronizer on ``test_wrck``, which is
       stopped in the field. The WIR can wake as SHIFT or CAPTURE and the
       group is dead on some power-ups.
     - major
     - ``test_wrstn`` clears the WIR update stage asynchronously.
     - ``rst_other``: power-up with ``test_wrck`` stopped
   * - 21
     - ``rst_n`` of one group clears its counters while the other groups hold
       packets for an output. The exchange sends only changes, so the counter
       stays low for as long as the output is busy.
     - major
     - Counters and exchange are cleared only by ``cnt_rst_n``, shared by all
       groups. ``rst_n`` leaves them running.
     - ``rst_core``: counters track other groups' packets through the reset
   * - 22
     - A body flit whose head was corrupted, or that arrives after a reset in
       mid-packet, has no route and follows the previous packet's output.
     - major
     - A non-head flit on a VC with no open packet is discarded up to the next
       head, with its credit returned and the error counted.
     - ``crc``: non-head flits on a VC with no open packet
   * - 23
     - The first tile outline, 60.48 um wide, was sized from the cell
       estimate. Scan flops, port buffers and taps brought the placed cell
       area to 2,926 um2, 60% of that core against the 56% target (run
       tile-5).
     - major
     - The tile is 64.80 um wide and the block 598.86 um (Coimbrite-RIP
       specification, section Floorplan).
     - runs tile-7 and tile-8, ``make tile-check``
   * - 24
     - The stock tree builder drove the top's branches from the centre to the
       outer tiles and to its clones of the pair gates across up to 300 um.
       Routed round the tiles, three stages took about 300 ps each, and
       ``clk`` spread over 955 ps across both levels against 100 ps (run
       top-9).
     - critical
     - A designed structure is added after the builder, with a driver at each
       tile clock pin, repeaters every 40 um along the south band, tiles
       balanced to the latest and the top's registers to their mean
       (Coimbrite-RIP specification, section Clock tree).
     - run top-10, ``physical/clock_skew.sh``
   * - 25
     - The tree builder clones each pair gate beside the far tile of the pair,
       and the clone shares the enable of the gate it copies. With the shift
       clocks created only on the original gates, the tiles behind the clones
       (u_tile5, u_tile6, u_tile7) carried ``clk`` in both shift modes. Their
       paths were timed at 909 ps with 27 ps of uncertainty, and the skew of
       each shift clock left them out.
     - major
     - Each shift clock is created on every clock gate that its enable
       drives through buffers, the clones included, found by a netlist query
       in the shift constraints.
     - sign-off slack and clocks in shift and shift_aligned,
       ``physical/clock_skew.sh``
   * - 26
     - In staggered shift the ports of tiles 1 to 6 belong to phases 1 to 3,
       whose registers lie only inside the tiles. A budget counted from the
       mean arrival of the top's registers then has no reference pin and
       counts from the ideal clock source, so the tree drops out of the check.
       Input hold on the 1,014 link and crossbar inputs of tiles 1 to 6 reads
       over 100 ps pessimistic, and input setup and output hold read
       optimistic by the same amount.
     - major
     - Those budgets count from the tile's clock pin plus the insertion delay
       of the tile's timing view at the corner of the session.
     - sign-off slack in shift at SS and FF, the reference-pin excerpt in the
       run record of run top-13
   * - 27
     - An insertion delay taken once for both corners puts the SS value into
       the FF hold check of the inputs of tiles 1 to 6, so a real FF miss can
       pass. A value taken from the view also escapes the 5% derate that the
       real tree gets.
     - major
     - The shift constraints read the view of the session's corner and
       derate its insertion as the tree is derated (0.95 early, 1.05 late).
       They stop when no corner is named.
     - sign-off hold in shift at FF, flat timing
   * - 28
     - Tiles 0 and 7 in staggered shift, and every tile in the other modes,
       count their budgets from the mean arrival of the top's registers. If
       the tile registers lag that mean by the tile's insertion delay, link
       input setup of the end tiles reads optimistic by that amount.
     - minor
     - No change. The tree brings each tile's clock pin plus its view's
       insertion delay to the mean of the top's registers within 10 ps
       (Coimbrite-RIP specification, section Clock tree), so that mean stands
       for the tile registers too.
     - flat timing on the tiles' link inputs, sign-off clocks
   * - 29
     - The phase of a tile's ports is a requirement on the PCS and crossbar,
       which this block gives no clock at the boundary. A Liberty model can
       relate a port only to a clock pin of the block, so the staggered-shift
       timing model cannot state which phase a port belongs to.
     - minor
     - Coimbrite-RIP integration notes give the phase of every port group
       (section Clocks and shift phases), and the staggered-shift constraints
       of the block are handed off with the model.
     - Coimbrite-RIP integration notes, section Hand-off views
   * - 30
     - In aligned shift every gate pulses on the same core edge, so every
       chain crossing between a tile and the top is a same-edge hold path at
       the end tiles, which a three-mode sign-off would not check.
     - major
     - Aligned shift is a sign-off mode of its own (``shift_aligned``), with
       setup and hold at SS and FF.
     - sign-off slack in ``shift_aligned``, scan shift simulation with
       STAGGER clear
   * - 31
     - The enable of a clone of the pair-0 gate comes from the centre through
       buffers within one core cycle and ends at the gate's latch. A late
       enable passes the wrong pulse, and the far tile shifts on another
       phase than its pair.
     - minor
     - No change. The gating setup check on every clone holds the enable in
       both shift modes.
     - sign-off slack (gating) in shift and shift_aligned
   * - 32
     - After shift and capture every register on a chain holds scan data, and
       the APB clock mux can give the APB registers a pulse shorter than
       either clock when the mode returns to FUNC. If the core left its reset
       before the APB side had dropped a request that the scan data left
       there, that request would write random data into a configuration
       register or a route entry.
     - major
     - The return to FUNC is followed by all three functional resets in a set
       order, ``apb_rst_n`` released first and ``rst_n`` last, with
       ``cnt_rst_n`` held until the tiles' drain has passed the exchange
       (Coimbrite-RIP specification, section Return from a test mode).
     - ``test_exit``: shift, capture, FUNC, the resets in order, an APB
       access and traffic in the first cycle after each reset ends
   * - 33
     - The staggered-shift budgets of tiles 1 to 6 count from the earliest
       tile register for input hold and output setup and from the latest for
       input setup and output hold, while the tile's own constraints and
       every phase 0 budget count from the mean register arrival. The top
       then asks of a tile port up to 17 ps more hold at FF than the tile was
       closed to, and the capturing register's own place in the tile's tree
       is counted a second time. Flat timing read -2.1 ps of hold at FF on
       ``xbar1_req_ready[3]`` into u_tile1 (run top-16).
     - minor
     - Those budgets count from the tile's clock pin plus the mean clock
       arrival of the tile's registers at the corner, written beside the
       tile's timing views and derated as the tree is derated. Tiles 0 and 7
       keep the phase 0 reference of row 28.
     - sign-off slack in shift at SS and FF, flat timing, ``make
       shift-budgets``
   * - 34
     - The staggered-shift constraints take the tile's mean clock arrival
       from a file beside the timing views and check only its format. A file
       left from another tile database shifts every budget of tiles 1 to 6
       without a warning.
     - minor
     - The constraints stop when the mean lies outside the view's own min
       and max clock tree paths at that corner.
     - the constraints as read by sign-off in shift at SS, TT and FF
   * - 35
     - A write of 1 to tile 3's ``CONTROL`` while link 3 carries a head every
       cycle. The request is on the tile's ``cfg_in`` in cycle *t* and
       ``CONTROL`` is written at the end of *t*\ +1, but ``apb_pready`` rises
       only after the acknowledge passes its ``apb_clk`` synchronizer, 22 to
       33 core cycles later. A rule "heads before the write's completion use
       the old value" fails correct RTL for those heads, and a model built on
       it orders them wrongly.
     - major
     - The rule is stated at the tile's ``cfg_in`` (request in cycle *t*,
       selector from *t*\ +3, heads presented from cycle *t*), and at the APB
       ports as a window: heads after ``apb_pready`` new, heads before the
       access phase old, heads between either.
     - ``control``: ``CONTROL`` written in mid-traffic, every head checked
       against the model's window, and the cycle boundary at the tile port
   * - 36
     - The ``CONTROL`` flop takes the clock leaf of its nearest flop. Near the
       configuration registers that can be a route table leaf behind an
       entry's clock gate, which is closed when the entry is idle, so a write
       is lost. Shift and capture open every gate, so scan still passes.
     - major
     - The tile's ECO stage takes the leaf only from the ungated tree of
       ``u_config.request``. A first trial of the stage had taken a route
       table leaf, which is how the rule was found.
     - tile ECO stage log (FLW-0963 names the leaf), ``control`` and the gate
       simulation of sign-off
   * - 37
     - The flop stitched first or last in its chain would put a new path on
       ``test_scan_in`` or ``test_scan_out`` and the top's retiming flops,
       which change 1 must not touch.
     - minor
     - The flop is stitched between two flops of a 299-flop chain.
     - tile ECO stage log (FLW-0966), ``make scan-check`` on the changed
       databases
   * - 38
     - A read of offset 0x006 on a release 1.0 tile sets the read error bit.
       If the change adds only the read-back input, every ``CONTROL`` read
       ends with ``apb_pslverr``.
     - minor
     - The tile's ECO stage also clears the error bit for offset 0x006, and
       the manual says what the top does with that bit.
     - ``control`` read-back on one tile and by every tile; equivalence at
       sign-off
   * - 39
     - The plan puts the gate at the selector; the specification gates the D
       input of the tile's copy of ``ADAPTIVE``. Built from the plan, the
       head presented in cycle *t*\ -1 takes the new value, against the
       manual's rule.
     - minor
     - The specification states the gate at the D input as the design's
       choice, with its cycle of latency.
     - ``control``, directed case at the tile port
   * - 40
     - The first access after ``rst_n`` rises is allowed an error "in the
       first few cycles", so the bench cannot tell a fault from a permitted
       error.
     - minor
     - The manual gives the window from the RTL: an access phase sampled
       after ``rst_n`` rises completes normally.
     - ``control``: an access in the first cycle after each reset ends
   * - 41
     - The release latency of ``apb_rst_n`` and the outcome of a transfer
       whose setup phase falls inside it are not stated.
     - minor
     - The manual states both: the transfer waits with ``apb_pready`` low and
       then completes.
     - ``control``: an access in the first cycle after ``apb_rst_n`` ends
   * - 42
     - The manual says release 1.1 differs only in ``CONTROL``, ``ID`` and
       the decode, but one tile chain grows to 300 flops and inverts one more
       time, and capture loads ``CONTROL``. Release 1.0 patterns then fail.
     - minor
     - The manual lists the scan differences, and patterns come from the
       change's chain report.
     - ``make scan-check`` with the change's chain report
   * - 43
     - The final database has filler in every free site, so new cells have
       no place unless fillers are removed, which the moved and removed
       targets would count.
     - minor
     - Each ECO stage removes the fillers and places them again after the
       route; taps and every other cell stay locked. Fillers are not counted.
     - the ``frozen`` check and the change's goals at sign-off
   * - 44
     - Change 1 is checked only in the hours-long ``make signoff``, so a
       landing that breaks the ``eco/`` patches passes CI.
     - minor
     - CI applies the patches and runs the change's bench at both levels.
     - ``make test``
