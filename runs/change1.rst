Release 1.1: change 1 on release 1.0 (runs tile-15 and top-22)
================================================================

Release 1.1 is release 1.0 with the tile register ``CONTROL`` added by
ECO stages on release 1.0's final routed databases. Both levels were built
in a fresh clone whose ``build/`` started empty, on the 15-core machine.

The build ran in two invocations in that clone. ``make tile-final`` ran at
``0df8e18`` from 12:10 to 13:26 (release 1.0's tile, 76 minutes). The
clone was then moved on to ``a879d42`` and ``make signoff
SIGNOFF_RECORD=--record`` ran from 13:29 to 15:40 (2 h 11 min). The two
commits differ in ``change1.mk`` (the order of the change's stages and its
synthesis as a prerequisite of its sign-off), ``signoff/pending`` and
``eco/bench.patch``, none of which release 1.0's tile reads, and make found
the tile up to date. So the release was not built by one invocation, and
took 3 h 27 min in all.

The release runs, ``make handoff`` and ``make equiv-syndrome-change1`` ran
afterwards in the same clone at ``7a52284``, with a clean tree. Between
``a879d42`` and ``7a52284`` the testbench patch gained its threshold case
(13 lines), the syndrome equivalence check was added, and the hand-off and
the sign-off record changed. No file that builds a database changed, so
the release runs judged the databases of the make run with the final
testbench.

Verdicts
--------

::

   rip_tile_change1 (build/signoff_tile_change1): SIGNOFF OPEN
   rip_tile_change1_shift (build/signoff_tile_change1_shift): SIGNOFF OPEN
   rip_top_change1 (build/signoff_top_change1): SIGNOFF OPEN
   rip_top_change1_shift (build/signoff_top_change1_shift): SIGNOFF OPEN
   project checks: PASS

The changed tile passes 26 items in both workloads and leaves equiv open.
Its ``registers`` item finds 32 of 3,893 next states undecided, all of them
``u_buffer.syndrome[0]`` to ``[31]``, and proves every other register. Each
is a CRC-32 parity of 57 to 73 flops. Synthesis repeats exactly (release
1.0's RTL synthesised again gave the same netlist but for source paths),
but the patched RTL reorders ABC's flat network, so these parity trees are
decomposed differently from release 1.0's. The check's SAT sweep stops at
100 conflicts, and ``patience = 4`` did not change that (tried on a scratch
configuration). This is the ``tool:`` row ``rip_tile_change1:equiv:registers``
of ``signoff/pending``. ``make equiv-syndrome-change1`` stands in for it
and proves the 32 next-state functions equal with global BDDs:

::

   u_buffer.syndrome[31]    proved, 66 inputs (1 read by one netlist only), 53 ms
   32 of 32 syndrome registers proved
   PASS

Its failing case, ``make equiv-syndrome-negative``, swaps one XOR2 behind
``u_buffer.syndrome[7]`` for an XNOR2 and fails with a counterexample on
that register (31 of 32 proved).

The changed top passes 28 items in both workloads and leaves sdc and levels
open. The sdc readings are those of release 1.0 (the ``tool:`` rows of the
staggered-shift budgets, ``[0.1877, 0.5275] ns`` and ``[-0.2075, 0.1323]
ns``), and ``make shift-budgets`` passes in their place. Levels is open
because the tile's report is open.

Release runs
------------

``signoff run ... --release`` on each changed level (functional workload,
own ``--out``), 15:50 to 16:25, side by side with ``make handoff``:

::

   SIGNOFF FAIL rip_tile_change1 (not signed off): 28 passed; failed: equiv; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rip_top_change1 (not signed off): 29 passed; failed: sdc, levels; not applicable: antenna, rebuilt, faults

A release run allows nothing open, so the ``tool:`` rows fail it. Lock and
record passed in both (the clone's parent folder held the locked limits,
which the make run's folder had not, so lock printed N/A there). Record
passing means that the main figures of the release runs, with the final
testbench, lie within 2% of those that the make run recorded.

The change
----------

.. table:: Change 1 at each level (frozen check and goals of sign-off)

   ============================ ======================== ========================
   figure                       tile (tile-15)           top (top-22)
   ============================ ======================== ========================
   cells added                  29 (22 logic, 7 hold     4 (goal at most 30)
                                buffers; goal at most
                                60)
   cells moved, removed,        0, 0, 0                  0, 0, 0
   resized
   nets routed again            56 by the stage; 580     9 by the stage; 65
                                counted by sign-off      counted by sign-off
   router violations            0                        0
   scan chains                  6 of 300, 7 of 299       6 of 297 or 298
                                flops                    (unchanged)
   ============================ ======================== ========================

The tile's stage placed the ``CONTROL`` flop at (20.682, 19.440) um, on the
ungated leaf ``clknet_leaf_48_clk_regs`` beside ``u_control.reset_age[3]``
(FLW-0963), and stitched it into chain 5 between
``u_route_table.entry[48].value[7]`` and ``u_route_table.entry[32].value[3]``
with a detour of 7.0 um (FLW-0966). Its hold repair added 7 buffers. The
new scan hop into the flop was estimated at +18.8 ps of hold after repair.
The top's stage added the decode term for offset 0x006 and the two ID
bits, with no hold buffer.

.. table:: Slack before and after (ps; sign-off, worst of all modes)

   ====================== ============================ ============================
   figure                 release 1.0                  release 1.1
   ====================== ============================ ============================
   tile setup, SS         +6.9 (tile-14)               +6.9 (tile-15)
   tile hold, FF          +3.6 (tile-14)               +4.0 (tile-15)
   top setup, func, SS    +15.0 capture (top-21)       +15.0 capture, +15.2 func
   top setup, shift, SS   +3.8 (top-21)                +3.8 (top-22)
   top hold, FF           +1.0 capture (top-21)        +0.9 capture, +1.2 func
   ====================== ============================ ============================

The release 1.0 figures are those of runs tile-14 and top-21, whose
databases were built again here but not signed off again. The top's hold
is still thinnest on ``xbar0_req_ready[2]`` into u_tile0 (capture, FF),
now read on the changed tile's views.

Project checks
--------------

``make checks-change1`` passed on the changed databases. The scan check
flushed all 13 chains of each of the eight tiles and the six top chains,
staggered and aligned, and the capture case. The four-state reset run ran
on the patched RTL. Flat timing, the physical targets, clock skew and the
shift budgets passed:

::

   flat capture       slow setup     13.5 ps (total       0.0)  hold     22.1 ps (total       0.0)  unconstrained 0  parasitics extracted  PASS
   flat capture       fast setup    162.3 ps (total       0.0)  hold      1.4 ps (total       0.0)  unconstrained 0  parasitics extracted  PASS
   flat shift         slow setup      3.8 ps (total       0.0)  hold     22.1 ps (total       0.0)  unconstrained 0  parasitics extracted  PASS
   skew func  slow clk         33030 registers  insertion  568.0 to  636.8 ps  skew   68.8 ps  at most 100  PASS
   shift budgets PASS

The syndrome equivalence check was not part of ``checks-change1`` at
``a879d42``. It ran on its own at ``7a52284`` (above), and is part of the
target from that commit on.

Hand-off
--------

``make handoff`` at ``7a52284`` with a clean tree, 15:50 to 16:20, read the
changed databases and the make run's parasitics:

::

   manifest: 24 files of run top-22 at 7a5228415e72cfd6bdd673060bb377ed165b2b0e

The run names come from the digests of the databases in
``runs/databases.csv`` (top-22, and tile-15 beside the tile's files). The
manifest calls both parasitics files of a level the one ASAP7 extraction
set, used at the slow and the fast corner; the target compares them and
stops if they differ.

``make handoff-check`` in the same clone, 16:30 to 16:47, judged all twelve
models, the late one of each mode and corner for setup and the early one
for hold, and read every pair back through OpenSTA:

::

   model check func FF late: 11145 arcs compared, worst difference -0.10 ps (...), 0 misses, early clock to output up to 82.8 ps below this model (test_top_scan_out[4]), 3700 output arcs read back by OpenSTA within 0.001 ps PASS
   model check func FF early: 11145 arcs compared, worst difference -0.09 ps (...), 0 misses, optimistic for hold by at most 0.01 ps (xchg_delta_out[240] ...), 3700 output arcs read back by OpenSTA within 0.001 ps PASS
   MODEL CHECK PASS

So a chip-level hold check that reads the early models sees every output of
the block within 0.01 ps of its own earliest arrival, where the late model
alone is up to 82.8 ps (FF) and 136.5 ps (SS) late on
``test_top_scan_out[4]``. ``make handoff-check-negative`` ran in the working
checkout on the same views and databases, with the hand-off scripts of
``7a52284``, and each of its four cases failed as it must (Project checks,
section Timing model).

Not checked
-----------

Release 1.0's own sign-off (``make signoff-1.0``) was not run on the
databases built again here. The ODB files of release 1.0 do not equal
those of runs tile-14 and top-21 byte for byte, so only their figures in
the change's stages (the tile's final report read +6.92 ps of setup)
tie them to those runs.
