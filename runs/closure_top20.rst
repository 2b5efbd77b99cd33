Crossbar ready window and test_shift_phase (runs tile-13 and top-20)
=====================================================================

The machine was new again, so ``build/`` started empty. Every stage of
both levels was built in this session, in steps:

* 17:24, commit ``65fea06``: the tile's base flow to detailed route
  (``make tile-route``, 14 threads, clean after the same passes as before).
* 18:08, commit ``8f561cf``: ``make tile-final``, the tile's closure stage
  with the new crossbar ready margins, its views and arrival files.
* 18:55 to 19:14: ``make top-synth`` and ``make top-cts`` (the top's
  floorplan to clock tree, on the views of tile-13).
* 19:15, commit ``d686aee``: ``make signoff --record``; it stopped at the
  top's global route stage (first try, below).
* 20:14, commit ``c398810``: ``make signoff --record`` again, from the
  top's global route stage to its closure stage, which was stopped by hand
  (second try, below).
* 21:15, commit ``2571244``: ``make signoff --record`` again, from the
  top's closure stage (third try), with the tile sign-off of both workloads
  beside it.

The stages built at earlier commits are the ones that ``2571244`` builds:
the commits between them change only the tile's closure margins (built at
``8f561cf``), the top's global route stage (built at ``c398810``) and the
top's closure stage. This is therefore not one ``make signoff`` from a
clean checkout.

Tile: crossbar ready margins (run tile-13)
------------------------------------------

Run top-18 left the top a window (setup at SS plus hold at FF) of only 1 to
6 ps on the crossbar ready inputs of every tile. A top clock trim moves
setup at SS about three times as far as hold at FF, so the window has to
come from the tile. The tile's closure stage now times those inputs with
45 ps of setup margin and 40 ps of hold margin (30 and 25 ps before); the
link and count margins are unchanged.

::

   worst slack max -29.4 / min -22.7     (against the margins, before repair)
   [INFO RSZ-0051] Resized 284 instances: 30 up, 0 up match, 0 down, 254 VT
   worst slack max 0.3 / min 6.0         (after repair)
   [INFO FLW-0873] 365 cells added       (all BUFx2_ASAP7_75t_R)
   [INFO FLW-0876] round 1: u_buffer.entry\[0\].data\[55\]$_DFF_P_/SE has no access point, 84 nets around it to route again

Round 2 of the changed-net route was clean, as in run tile-12. The stage
took 47 minutes. Sign-off of the tile (run at ``2571244`` inside
``make signoff``): SIGNOFF PASS in both workloads, 28 items passed in each.

.. table:: Tile sign-off, runs tile-12 and tile-13 (ps; TT of tile-12 not recorded)

   ============================== ==================== ====================
   item                           tile-12              tile-13
   ============================== ==================== ====================
   func setup, SS / TT / FF       +7.0 / - / +55.8     +6.9 / +40.6 / +55.8
   func hold, SS / TT / FF        +16.4 / - / +0.6     +16.7 / +7.8 / +0.6
   staggered shift setup, SS      +378.3               +378.2
   IR, functional workload        0.199%, 4.59 mW      0.199%, 4.59 mW
   placed cells                   22,892               22,918
   hold buffers added             339 BUFx2            365 BUFx2
   ============================== ==================== ====================

The crossbar ready inputs at the top, read by the top's closure stage on
the extracted routed database before its trim (both corners loaded):

.. table:: Crossbar ready inputs before the top's trim (ps)

   ======== ============================ ============================
   tile     top-18 (setup SS / hold FF)  top-20 (setup SS / hold FF)
   ======== ============================ ============================
   u_tile0  +5.9 / -3.5                  at least +10 (no trim needed)
   u_tile1  -15.0 / +16.1                +8.8 / +16.0
   u_tile2  -11.5 / +16.9                +7.0 / +17.4
   u_tile3  -19.2 / +20.8                +1.9 / +23.7
   u_tile4  -19.3 / +21.2                +1.6 / +23.3
   u_tile5  -13.3 / +19.4                +3.4 / +21.7
   u_tile6  -19.5 / +21.5                +2.2 / +24.4
   u_tile7  -12.6 / +14.0                +7.4 / +17.0
   ======== ============================ ============================

The top-18 column is a probe with one corner loaded, as in sign-off; the
top-20 column is the closure stage's own reading over all the tile's inputs,
with both corners loaded. The two are not the same measurement, but every
tile now has setup and hold together before any trim. The trim, in half
steps (SLVT to LVT to RVT) aimed at 10 ps, then gave:

::

   u_tile1 clock: 1 half steps on 1 delay buffers, input setup 8.8 to 12.2 ps at SS, hold 16.0 to 15.1 ps at FF
   u_tile3 clock: 2 half steps on 1 delay buffers, input setup 1.9 to 11.9 ps at SS, hold 23.7 to 20.3 ps at FF
   u_tile6 clock: 2 half steps on 1 delay buffers, input setup 2.2 to 12.3 ps at SS, hold 24.4 to 21.1 ps at FF

Top: test_shift_phase
---------------------

First try (``d686aee``). The global route stage now gives
``test_shift_phase`` south-band repeaters like the scan outputs, on the
longest net of its buffer chain (the port buffer stood 57 um from the
port, so the long net was the one behind it): two repeaters over 117 um.
A new routine took out buffers that legalisation had left over 40 um out of
their way. It stopped with ODB-0369 after taking out ``wire8812``, because
two such buffers in a row shared a net and the second was edited through a
pin of the first, already destroyed. The routine was changed to work in
passes over nets that no earlier removal of the pass touched, and tested on
a scratch copy of the tile's database with two buffers in a row placed far
off (both taken out, in two passes).

Second try (``c398810``). At global route the routine took out 21 buffers,
all but one placed by repair's long-wire rule 145 to 188 um out of their way
on ``test_scan_out`` nets, ``test_shift_phase`` and a few others. Slack at
the end of the stage was -25.7 ps (TNS -63.6 ps) on the global route
estimate. The closure stage's repair put 18 such buffers back on the same
nets, and the same routine in the closure stage took them out again, which
left those nets unbuffered:

::

   [INFO FLW-0912] 18 nets changed by taking out buffers out of their way
   worst slack max -125.1
   scan_repeater_test_top_scan_out_2__08762/A  320.00  653.15 -333.15 (VIOLATED)

So repair places those buffers where the nets' global routes run, and their
distance from the straight line is no fault of the legaliser. The run was
stopped there, and the closure stage no longer takes buffers out. The
routine stays in the global route stage, where it ran in this run; the
closure stage's repair buffers those nets again.

Third try (``2571244``). The closure stage moves only the driver of
``test_shift_phase`` beside its port, 5 um into the south band, and lets the
legaliser place it:

::

   [INFO FLW-0914] wire9052, driver of test_shift_phase, moved from 145 um away to the port
   [INFO FLW-0883] 48 cells added, 502 changed, 0 removed
   [INFO FLW-0884] 5511 nets to route again
   worst slack max -3.6 / min 5.0       (global route estimate, scan enable free)

The detailed route of the closure stage ended with violations between
south-edge exchange ports, which two reroute rounds of those nets did not
clear:

::

   [INFO FLW-0889] reroute round 1: xchg_delta_in[415], xchg_delta_in[417]
   [INFO FLW-0889] reroute round 2: xchg_delta_in[415], xchg_delta_in[417]
   violation type: Short     net:xchg_delta_in[415] net:xchg_delta_in[417]  (326.869, 0.128) on M6
   violation type: Metal Spacing  net:VSS net:xchg_delta_in[416]  (327.120, 0.179) on M5

The stage took 48 minutes, most of it in those rounds (11 minutes in run
top-18, which routed clean).

Verdicts (``make signoff`` at ``2571244``)
------------------------------------------

::

   rip_tile (build/signoff_tile): SIGNOFF PASS
   rip_tile_shift (build/signoff_tile_shift): SIGNOFF PASS
   rip_top (build/signoff_top): SIGNOFF FAIL
   rip_top_shift (build/signoff_top_shift): SIGNOFF FAIL
   project checks: FAIL

Both top runs: ``26 passed; failed: routing, electrical; open: slack, sdc``.

::

   fail hold/func/FF: -0.001076 ns (at least 0), link0_data[98] to u_tile0/link_data[98]; 4 of 8488 endpoints miss, by 0.002839 ns in all
   fail hold/capture/FF: -0.001353 ns (at least 0), link0_data[98] to u_tile0/link_data[98]; 5 of 8519 endpoints miss, by 0.00413 ns in all
   fail slew/func/SS: 1 pins over; worst wire7113/A 0.338 ns (at most 0.32)
   fail rules/Metal_Spacing/M5: 1 in .../signoff_top/routing/violations.txt: VSS and xchg_delta_in[416] at 327.132 0.211 um
   fail input_delay/shift: link1_crc[0], link1_crc[10], link1_crc[11] and 987 more: [0.1877, 0.5275] ns against the mean clock arrival at SS

The slack items are open under the rows of ``signoff/pending`` that sign-off
read at its start (written for run top-18); the rows now give the figures of
this run. The sdc item was run again as the ``tool:`` row asks, with the same
reading as in runs top-17, top-17v and top-18, and ``make shift-budgets``
passed in the same run. The electrical and routing items failed; rows for
them were added after the run.

.. table:: Sign-off figures of runs tile-13 and top-20 (ps; TNS in brackets where endpoints miss)

   ================================ ====================== ==========================
   item                             rip_tile (tile-13)     rip_top (top-20)
   ================================ ====================== ==========================
   func setup, SS / TT / FF         +6.9 / +40.6 / +55.8   +2.6 / +105.8 / +161.4
   func hold, SS / FF               +16.7 / +0.6           +26.9 / -1.1 (-2.8, 4 endpoints)
   capture setup SS / hold FF       as func                +2.7 / -1.4 (-4.1, 5 endpoints)
   staggered shift setup SS         +378.2                 +26.7
   staggered shift hold FF          +0.6                   +8.4
   aligned shift setup SS / hold FF as staggered           +88.0 / +8.4
   test_shift_phase output setup    (tile has none)        met (-63.3 and -104.3 in top-18)
   slew                             pass                   1 pin, 0.338 ns at SS
   IR, functional workload          0.199% (4.59 mW)       1.550% (43.10 mW)
   IR, staggered shift              (not read)             1.587% (61.12 mW)
   DRC deck, LVS                    0, pass                0, pass
   router violations                0                      1 (M5 spacing to VSS)
   placed cells                     22,918                 26,983
   ================================ ====================== ==========================

The top's worst setup at SS is on the crossbar ready inputs, now all
positive (+2.6 ps into u_tile7, +4.2 into u_tile3, +8.5 into u_tile2). The
tile's figures in the staggered-shift workload were not read into this
table beyond its verdict.

Project checks (``make checks`` inside the run): scan shift (staggered,
aligned and capture), four-state reset, physical, clock skew and shift
budgets PASS; flat timing FAIL:

::

   flat func          slow setup      1.1 ps  hold     20.0 ps  PASS
   flat func          fast setup    160.6 ps  hold     -0.9 ps (total -4.0)  FAIL
   flat capture       fast setup    160.6 ps  hold     -1.2 ps (total -5.1)  FAIL
   flat shift         slow setup     24.5 ps  hold     20.0 ps  PASS
   flat shift         fast setup    171.4 ps  hold      0.6 ps  PASS
   flat shift_aligned fast setup    171.4 ps  hold     -0.8 ps (total -0.8)  FAIL

Clock skew (propagated arrival spread over every register of the clock):
clk 77.6 ps at SS and 52.4 ps at FF, shift_clk0 71.1 ps and shift_clk1 to 3
33.5 to 35.3 ps at SS, 28.5 to 48.6 ps at FF, apb_clk 1.9 ps, test_wrck
0.2 ps. Physical: SLVT 20.8% of the top's cells (24.6% in the block), hold
buffers 3.48% of the top's cell area (5.61% in the block).

What is left
------------

* Hold at FF on the link inputs of u_tile0 (-1.1 ps func, -1.4 ps capture,
  -0.8 ps flat in aligned shift). u_tile0 gets no clock trim and its link
  inputs keep the tile's 25 ps hold margin. Not changed in this run.
* One slew pin, ``wire7113/A``, 0.338 ns at SS. Its cause was not read.
* One router violation at the south-edge exchange ports after the closure
  stage's reroute. Not mended.
* The sdc ``tool:`` row, as before.
* The detour routine of the global route stage ran in this run and took out
  21 repair buffers; the closure stage put 18 back. Whether it gains
  anything at global route was not measured, and it stays in the flow only
  because the databases of this run were built with it.
