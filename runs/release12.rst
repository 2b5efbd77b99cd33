Release 1.2: credits of a changed vc field and scan enable into capture (runs tile-16 and top-23)
=================================================================================================

Release 1.2 mends two faults of releases 1.0 and 1.1 and is laid out afresh
from ``rtl/``, which now holds change 1 as well, so the ECO stages of release
1.1 are no longer part of the build. Both levels were built on the 15-core
machine from an empty ``build/``.

Credits after an error in the vc field
--------------------------------------

The buffer wrote a flit into the VC named by its received ``vc`` field before
its CRC was known, and freed the credit of that VC when the entry left. A
single bit error that turned VC 0 into VC 1 therefore returned the VC 0 credit
on VC 1, which then held four credits for three entries. The next time VC 1
filled, a flit that the PCS sent legally on it was dropped as an overrun, with
no credit returned, and VC 0 kept one credit fewer until ``rst_n``. Three such
errors stopped VC 0 for good.

An error in the ``vc`` field alone leaves one of three CRC syndromes. The CRC
block now reports which bits the syndrome names, and stage B writes the flit on
``vc`` corrected by them, so the flit is buffered, flagged and forwarded on
the VC whose credit it was sent on, and that credit comes back on that VC.
What an error of several bits can still cost is stated in the interface manual
(Buffering and errors).

The bench case ``vc_error`` runs at the end of the ``crc`` run (sign-off's
design check allows twelve bench runs, and both lists held twelve) and alone
with ``+test=vc_error``. On every link, three times, a one-flit packet is sent
on a VC 0 credit with its ``vc`` field turned to 1, 2 and 3 in turn while the
VC it names is held, then that VC is released, held again and given one good
packet for every credit that the PCS holds on it. At the end every link must
hold three credits on every VC, ``OVERRUNS`` must read 0 and ``CRC_ERRORS`` 3,
every good flit must have left, and each corrupt flit must have left on VC 0
with ``xbar_crc_err`` set. On the RTL before the mend (``rip_crc32.v`` and
``rip_tile_buffer.v`` of ``3077f55``, with that commit's model) the tile bench
fails, ``run/test=crc: BENCH FAIL (48 errors)``, the same on all eight links::

   error: cycle 10933: link 0: the PCS holds 0 3 3 3 credits on VC 0 to 3, expected 3 on every VC
   error: cycle 10997: tile 0 OVERRUNS reads 3, expected 0
   error: cycle 11986: link 0: 9 of 12 good flits forwarded, 12 of 15 flits on the crossbar
   error: cycle 11986: link 0: flit sent on VC 0 as VC 1 left on VC 1 with xbar_crc_err 1, expected on VC 0 with xbar_crc_err

On the mended RTL both benches pass. Sign-off's mutants of the tile, with the
default seed and with seeds 2 to 6, caught every mutant drawn on the new
lines, and ``+test=vc_error`` alone fails on each of the decode mutants among
them (``vc_flip`` bits inverted or stuck, each of the three compares).

Scan enable into capture
------------------------

CAPTURE lowers scan enable and opens every clock gate at the same ``clk``
edge, so the first capture pulse comes one core period later. The capture
constraints held scan enable at 0 at both levels, so no sign-off or flat run
timed that fall. They now leave it free: the top's capture mode no longer holds
``u_clkctl.scan_enable``, and the tile's capture mode no longer holds
``test_se``, while func and both shift modes keep their values. The fall is then
an ordinary one-cycle path into every SE pin of a scan flop and clock gate, at
SS for setup and FF for hold, with the same derates and uncertainty. The scan
data paths are timed as before. The flat timing's capture sessions now give
the scan enable figures and fail if no path from the register is timed. The
locked limits already list the capture mode, so no new mode was needed.

A bench assertion that every capture pulse finds scan enable low was written
and failed as it should on an RTL copy with scan enable one edge late, but
sign-off's design check forbids a bench that reads signals inside the design,
so it was taken out again. The constraints need no exception, so nothing rests
on it.

The build
---------

``make signoff SIGNOFF_RECORD=--record`` in ``/work/main`` with ``build/``
empty at 01:50. It stopped three times on the tile, and each stop was mended
and make started again; make then found every earlier step up to date:

.. table:: Stops of the build

   ===== ============================== ================================================ ===========
   time  step                           cause and mend                                   commit
   ===== ============================== ================================================ ===========
   02:22 tile closure stage             FLW-0870: the flow had already taken a feed-     ``f591424``
                                        through buffer to SLVT; such a buffer is now
                                        kept
   02:31 tile closure stage             GRT-0228 (edge usage 65535) after GRT-0304: the  ``e79ac64``
                                        setup repair removed a placement buffer whose
                                        guides the incremental route could not restore;
                                        the repair now keeps buffers
   03:06 tile views                     the clock arcs of ``rd_out[12]`` to ``[14]``     ``52c3d65``
                                        moved by 0.107 ps over the data inputs' slew
                                        at TT against an allowance of 0.01 ps; now
                                        0.2 ps
   ===== ============================== ================================================ ===========

The tile's sign-off of the closure database then read setup -8.8 ps at SS on
three route-table reads (``u_buffer.flit_data[2]`` to
``u_route.r1_minimal[0]``, TNS -12 ps). The new last stage
(``flow/rip_tile/vt_swap.tcl``, ``ebf5fd8``) gave 18 gates on those paths
their SLVT twins in place and took none back for hold. Its views equal the
closure database's byte for byte, but the top, which had started on the
closure views, was laid out again from its synthesis on the final views.

.. table:: Stops of the top and of its sign-off

   ===== ============================== ================================================ ===========
   time  step                           cause and mend                                   commit
   ===== ============================== ================================================ ===========
   04:31 top closure stage              DRT-1231 on an untouched SE pin                  ``deb9d6d``
                                        (``u_events.own_delta[77]``); the route now runs
                                        in a session of its own and, as at the tile,
                                        starts again with the nets around such a pin
                                        destroyed (round 2 routed clean)
   05:30 top sign-off                   crossings: with scan enable free in capture the  ``d9f7bc4``
                                        scan input of the second stage of the core,
                                        counter and APB reset synchronizers stood
                                        between the stages; those three SE pins are held
                                        low in capture
   05:30 top sign-off                   slack: func setup -2.1 ps on                     ``d9f7bc4``
                                        ``xbar7_req_ready[2]``, staggered shift -11.9 ps and
                                        from the core reset register to                  ``7b9b2f7``
                                        ``u_tile6/rst_n`` and -14.0 ps on
                                        ``test_shift_phase``, two pins over the slew
                                        limit; a last stage
                                        (``flow/rip_top/vt_swap.tcl``) swaps 7 cells
                                        to SLVT in place
   05:30 top sign-off                   mutants 25 of 30 (83.3%): no single-bit error    ``81ff480``
                                        overruns any more, so tile 4's ``OVERRUNS``
                                        increment stuck at 0 survived; ``vc_error`` ends
                                        with a two-bit error that overruns (26 of 30)
   ===== ============================== ================================================ ===========

The top's last stage first tried a session of its own for staggered shift,
which read that mode wrongly (OpenSTA passes no clock edge through a gate
whose enable is held at 1, and the sign-off session handles that), so it
was dropped: the stage works in func and gives SLVT to the worst paths to
the tiles' ``rst_n`` and to ``test_shift_phase`` whatever their func slack.
The final sign-off of the top ran on the database of ``7b9b2f7`` (started
06:09); the tile's sign-off of 05:37 had run on the same tile database and
testbench, so it was not run again.

Verdicts
--------

::

   rip_tile (build/signoff_tile): SIGNOFF PASS
   rip_tile_shift (build/signoff_tile_shift): SIGNOFF PASS
   rip_top (build/signoff_top): SIGNOFF OPEN
   rip_top_shift (build/signoff_top_shift): SIGNOFF OPEN
   project checks: PASS

The tile passes all 28 items in both workloads, equiv included: every one of
the 3,893 registers is proved against the synthesised netlist, so release
1.1's open equiv item is gone with the ECO netlist that caused it. The top
passes 29 items in both workloads and is open on sdc alone, the ``tool:``
rows of ``signoff/pending``, which read ``[0.1908, 0.5309] ns`` on link
inputs of tiles 1 to 6 in this run. ``make shift-budgets`` passes.

.. table:: Worst slack at sign-off (ps)

   ====================== ========== ========== ========== ==========
   mode                   tile SS    tile FF    top SS     top FF
                          setup      hold       setup      hold
   ====================== ========== ========== ========== ==========
   func                   +1.6       +3.2       +6.0       +5.3
   capture                +1.6       +3.2       +6.3       +5.2
   staggered shift        +379.9     +3.2       +8.0       +6.1
   aligned shift                                +39.6      +6.1
   ====================== ========== ========== ========== ==========

The tile's worst setup is the ``cfg_in[14]`` to ``cfg_out[14]`` feedthrough;
between registers it is +6.1 ps.

Scan enable into capture
~~~~~~~~~~~~~~~~~~~~~~~~

Read by ``scripts/probes/scan_enable_fall.tcl`` in the sign-off runs' capture
sessions, and by the flat timing::

   tile:  setup at SS +71.0 ps at u_buffer.u_link_gate.u_icg/SE, hold at FF +14.0 ps
          at u_route_table.entry[96].value[0]$_DFF_P_/SE (test_se at its 300 ps budget)
   top:   setup at SS +65.8 ps at u_tile7/test_se, hold at FF +11.6 ps
          at u_counters.other_delta[25]$_SDFF_PN0_/SE
   top, the three synchronizer second stages with capture's case analysis taken off:
          setup at SS +345.1 ps, hold at FF +23.7 ps
   flat:  setup at SS +64.1 ps at u_tile7/u_buffer.u_link_gate.u_icg/SE, hold at FF
          +11.5 ps at u_counters.other_delta[25]$_SDFF_PN0_/SE

Project checks
~~~~~~~~~~~~~~

Scan shift through every chain with STAGGER set and clear and after CAPTURE
(tile chains 6 of 300 and 7 of 299, top chains 4 of 298 and 2 of 297, no
wrong bit), the WIR, the four-state reset run, flat timing (setup +4.7 ps
func, +5.0 ps capture, +7.0 ps staggered shift at SS, hold +2.9 ps at FF),
physical figures (SLVT 13.1% tile, 16.4% top, 13.5% block; hold buffers
6.63%, 3.67%, 6.31%; tile utilization 65.0%; channels 1.62, 1.13 and 1.15
um), clock skew (``clk`` 77.5 ps at SS, 48.0 ps at FF) and the shift budgets
all pass. They ran on the final databases with the sign-off parasitics, by
the commands of ``make signoff``'s last step. The flat capture session at SS
run once with the capture constraints of ``3077f55``, which hold scan enable
low, fails as it must: ``scan enable fall in capture at slow: setup
untimed, hold untimed``.

Hand-off
--------

``make handoff`` at ``bc18e4f`` with a clean tree wrote 24 files of run
top-23 with their manifest, and ``make handoff-check`` passed on all twelve
models (func and staggered shift at SS, TT and FF, late and early): worst
difference -0.20 ps against the tolerance of 2 ps (``xchg_delta_out[39]`` at
SS), early models optimistic for hold by at most 0.01 ps. The hand-off's
negative cases and ``make pin-list`` were not run again.

CI
--

``.ci/run`` from a clean clone of ``79cd454`` with an empty HOME (run ci-12,
13 min) failed on the top's mutants, 25 of 30 caught (83.3%) against 85%:
tile 4's ``OVERRUNS`` increment stuck at 0 survived, since after the mend no
single-bit error overruns. The bench's two-bit case (``81ff480``) kills it,
and the top's sign-off mutants then caught 26 of 30.

Run ci-13 at ``b42c452`` failed in the early sign-off of the top: the capture
constraints named the SE pin of ``u_core_reset_sync.stage[1]``, which the
synthesised netlist does not have yet. ``719b828`` applies that hold only
where the pin exists. Run ci-14, ``.ci/run`` from a clean clone of ``719b828``
with an empty HOME: 3 passed, 0 failed (10 min).
