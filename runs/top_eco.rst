Top ECO on the routed database of run top-10
============================================

The routed top of run top-10 had no gate-level repair after global routing,
and its whole sign-off left setup, hold, slew and one short open. Run top-11
is a scripted ECO on that database (``flow/rip_top/eco.tcl``, ``make
top-eco``), signed off with ``signoff/rip_top_eco.toml``: the limits, modes and
port budgets of ``signoff/rip_top.toml`` (both include
``signoff/rip_top_setup.toml``), the ECO's database, and a ``[frozen]`` table
that keeps ports, logic (only sizes and buffers may change), pins, pin order
and the outline of the base database.

Causes read in run top-10
-------------------------

* Hold in capture and shift, -493.2 ps at SS on 25 scan hops between APB
  registers. In the test modes the APB registers take the core clock through
  the APB clock mux, and the tree builder had hung 26 delay buffers
  (``delaybuf_1_clk`` to ``delaybuf_26_clk``, 21 ps each at SS) on that
  branch: the APB registers were clocked at 1.097 ns against 0.510 ns for the
  top registers they exchange scan and response data with.
* Setup on the top's scan outputs (-60.9 ps) and on the core reset to the
  tiles' ``rst_n`` (-35.6 ps in func, -80.0 ps in shift), hold at FF on the
  link inputs (-7.4 ps), and 132 pins over the slew limit: no gate-level
  repair had run after global routing.
* The worst slew, 1.30 ns on ``u_clkctl.pair[0].u_gate.u_icg/SE``, is a tie
  net: one TIELO cell in the centre held the scan enable of the pair gate and
  of its clone 240 um west and 290 um east (94 fF). Repair leaves tie nets
  alone.

What the ECO does
-----------------

In this order, with the routed wires of everything else kept:

1. the 26 delay buffers of the APB test clock branch are removed (the loads
   move to each buffer's input net), and an incremental global route starts,
   taking its routes from the existing wires;
2. tile clock trims: one delay buffer of about 20 ps at SS ahead of the clock
   pins of u_tile3, u_tile4, u_tile5 and u_tile7, whose inputs missed setup in
   trial 3;
3. the 12 scan hops between the APB side and the core side of the top get
   one BUFx2 each;
4. the repairs estimate wires from that route;
5. ``repair_design``; every load more than 20 um from its tie cell gets a tie
   cell of its own; drivers whose output slew is within 20% of the limit are
   sized up (nets that case analysis holds constant in func are skipped by
   repair, such as a 26-load NOR2x1 in the clock control);
6. ``repair_timing -setup`` in func with 10 ps of margin, with the shift
   modes' 100 ps of setup uncertainty on the clock pins of ``u_tile1`` and
   ``u_tile6`` (phase 1 captures one core period after phase 0), then
   ``repair_timing -hold`` at both corners with 8 ps of margin;
7. the new and changed cells are legalised with every other cell locked;
   every net on a new, resized, moved or reconnected cell, the merged clock
   net and the two shorted exchange nets lose their wires and are routed
   again; nets that the detailed router's report still names are routed once
   more, twice at most.

Trials
------

.. table:: Trials of the ECO script before run top-11

   ===== ===================================================================================
   trial what happened
   ===== ===================================================================================
   1     ``remove_buffers`` with the chain's names used 48 GB and was killed by the kernel;
         the chain is now removed with the netlist edit commands. A repair after that edit
         then stopped on EST-0104 (stale wire estimate): the incremental global route now
         starts after the netlist edits.
   2     ran to the end, but the script was edited while it ran and the tail of the run read
         the new file; its database was discarded.
   3     the first whole ECO without trims, tie cells, slew sizing or scan-hop buffers
         (figures below, sign-off of slack, electrical, clocks, routing and frozen only).
   4-7   ordering of the netlist edits against the incremental route. Buffers made before
         the route starts have no route (EST-0005); a global route of the whole top routes
         only the nets without wires, and the routes taken from wires then missed pins
         (RSZ-0074); insert_buffer after the route starts crashed in the legaliser until
         ``detailed_placement`` had set up its grid. Short trial scripts settled the order
         of step 1 to 4 above. A trial with trims of one buffer at u_tile0, u_tile4, u_tile5 and
         u_tile6 and two at u_tile1, u_tile3 and u_tile7, and 8 ps of hold margin, left
         -23.9 ps of hold after repair at u_tile1's crossbar inputs.
   ===== ===================================================================================

.. table:: Sign-off of trial 3 (``--only slack,electrical,clocks,routing,frozen``)

   ================================== ===================================================
   figure                             trial 3
   ================================== ===================================================
   setup, func at SS                  -11.7 ps (10 endpoints, ports into ``u_tile7``)
   setup, shift at SS                 -34.2 ps (ports into ``u_tile1``)
   hold, func at FF                   -1.9 ps (2 exchange inputs)
   hold, shift at FF                  -0.7 ps (scan hop ``u_apb.hold_addr[6]`` to
                                      ``u_apb.pending[0]``)
   pins over the slew limit           73 at SS (a 26-load NOR2x1), 84 at FF
   routing                            one M2 spacing between a scan-output repeater net
                                      and ``u_tile0``
   frozen                             pass
   ================================== ===================================================

Its slack tables also showed that every path out of a tile kept 110 ps or more
of setup at SS in every mode, while paths into the tiles from the ports and
the top registers missed by up to 34 ps: the tiles' clock pins arrive early
against the budgets, which count from the mean arrival of the top registers.
That is the reason for the trims of step 2.

Run top-11: the first stage
---------------------------

``flow/rip_top/eco.tcl`` ran on 12 threads (about 45 minutes, 37 of them in
detailed routing): 26 clock delay buffers removed, 4 trim buffers, 12 scan-hop
buffers, 70 design-repair buffers, 149 tie cells, 39 drivers sized for slew,
11 buffers removed and 175 cells resized by setup repair, 678 hold buffers;
8,784 nets lost their wires, and the detailed router ended with no violation,
so the reroute rounds did not run. The whole sign-off
(``signoff run signoff/rip_top_eco.toml --record``):

::

   PASS  frozen, crossings, equiv, rtl, gatesim (20 of 20), routing, lvs, drc, ir, power, clocks, ...
   FAIL  electrical: slew/func/SS: 45 pins over; worst _28269_/A 0.3322 ns (at most 0.32)
                     slew/func/FF: 84 pins over; worst _28269_/A 0.3609 ns
   FAIL  slack: setup/shift/SS: -0.03297 ns, xbar1_req_ready[3] to u_tile1/xbar_req_ready[3]; 3 of 8529 endpoints miss
   SIGNOFF FAIL rip_top_eco (not signed off): 28 passed; failed: slack, electrical

.. table:: Sign-off of the routed top before and after the first stage (WNS; TNS summed from sign-off's slack tables)

   ============================ ======================== ========================
   mode, check, corner          top-10                   top-11
   ============================ ======================== ========================
   func setup SS                -60.9 ps (TNS -0.40 ns)  +0.5 ps
   func hold FF                 -7.4 ps (TNS -0.67 ns)   +3.0 ps
   capture setup SS             -52.2 ps                 +0.1 ps
   capture hold SS / FF         -493.2 / -329.4 ps       +24.7 / +2.8 ps
   shift setup SS               -80.0 ps                 -33.0 ps (TNS -82 ps)
   shift hold SS / FF           -493.2 / -329.4 ps       +24.7 / +5.9 ps
   shift_aligned setup SS       -16.7 ps                 +6.3 ps
   shift_aligned hold FF        -329.4 ps                +5.9 ps
   pins over the slew limit     132 at SS                45 at SS, 84 at FF
   routing, LVS                 one M6 short             clean
   IR drop VDD, VSS (func)      1.48%, 1.19%             1.48%, 1.19% (42.17 mW)
   port-register skew (clk)     21.6 ps                  33.0 ps (at most 45.5)
   ============================ ======================== ========================

Nearly all slew misses lie on one net: place6339 (BUFx10, LVT) drives 160
loads across the counters at 0.33 ns (SS) and 0.36 ns (FF), which the first
stage's wire estimate had put under 0.26 ns.

The remaining setup miss is structural. The three ``xbar_req_ready`` inputs
of u_tile1 arrive 410 ps after the mean clock of the top registers (the
budget) and pass one input buffer (16 ps). In shift, phase 1 captures them one
core period later with 100 ps of setup uncertainty, and the tile's setup
time at that pin is 189 ps in its slow view. In func the same inputs had
only 3.8 ps of hold at FF; a trial with two trim buffers at u_tile1 left
-23.9 ps of hold that repair could not mend without breaking setup, so
u_tile1 keeps its clock.

The project checks on the top-11 database (``make checks`` with the
extracted parasitics of this sign-off) gave: scan shift PASS (every chain of
all eight tiles and the top, STAGGER set and clear), four-state reset PASS,
physical PASS (SLVT 20.0% at the top, 23.9% in the block; hold buffers 6.75%
of the top's cell area, 5.30% in the block), flat timing FAIL (func setup
-28.6 ps at SS, hold -2.5 ps at FF; shift setup -52.6 ps; it was -210.2 ps
and -493.2 ps before) and clock skew FAIL (clk 133.7 ps at SS, 86.5 ps at FF;
shift_clk0 161.0 ps at SS, down from 655.8 ps).

Trial run top-12: a second stage for slew, rejected
---------------------------------------------------

A second stage read the extracted parasitics of the top-11 database and sized
up the driver of every pin within 5% of the slew limit at either corner (39
cells, 67 nets routed again, no router violation). A first version that set a
fanout limit of 40 on every net and ran ``repair_design`` split 20 nets, and
its placement estimate fell from -3.2 ps to -124.2 ps of setup; it was
stopped before routing. The sized version ended worse than top-11 on slew:

::

   fail slew/func/SS: 75 pins over; worst _28269_/A 0.3454 ns (at most 0.32)
   fail slew/func/FF: 102 pins over; worst _28269_/A 0.3995 ns (at most 0.32)
   fail setup/shift/SS: -0.033313 ns, xbar1_req_ready[3] to u_tile1/xbar_req_ready[3]; 3 of 8529 endpoints miss

The slew at the far loads of ``net6333`` is set by its wire: the larger
driver (BUFx16f, SLVT, in place of BUFx10, LVT) and the rerouted net made it
worse. The stage was dropped from the flow, and the top signs off on the
top-11 database. The net wants a buffer tree of its own, placed over its
loads; that is not done.

Final sign-off of run top-11
----------------------------

With the two rows of ``rip_top_eco`` in ``signoff/pending`` (the u_tile1
shift inputs and the slew of ``net6333``), the whole run was repeated on the
top-11 database with ``--record`` at commit ``36af60d``. It gave the figures of
the first run to the last digit (setup -32.97 ps, hold +2.84 ps) and ended:

::

   OPEN  slack        71 of 72 items passed
   OPEN  electrical   13 of 25 items passed
   SIGNOFF OPEN rip_top_eco (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults, record

The staggered-shift workload was run on the top-11 database as on run top-10,
with each tile counted from the tile's whole shift run:

::

   signoff run signoff/rip_top_eco.toml --only power,ir -D power_mode=shift \
     -D "power_workload=test=shift_power +top_scan_length=298" \
     -D tile_report=build/signoff_tile_eco_shift/report.json -j 3 --out build/signoff_top_eco_shift

   pass 60.2 mW on the run test=shift_power +top_scan_length=298, mode shift, corner TT
   pass drop/VDD 1.4527 % (at most 1.8), 10.2 mV at clock_repeater_1_17110 (269.298, 14.04)
   pass drop/VSS 1.4296 % (at most 1.8), 10 mV at clkbuf_1_0_1_clk (202.068, 5.67)
