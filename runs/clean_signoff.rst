Clean sign-off run on a new machine (runs tile-12 and top-18)
=============================================================

The machine was replaced before this run, so ``build/`` started empty. The
run is one clean checkout (``/var/cache/release/coimbrite``) with an empty
``build/``:

* 11:45, commit ``4d6e955``: ``make tile-finish`` (the tile's base flow to
  GDS), with ``make top-synth`` beside it.
* 12:24, commit ``db448ac``: ``make signoff SIGNOFF_RECORD=--record``, which
  found the base tile built and went on from the tile's closure stage. The
  two commits differ only in the tile's closure stage (``flow/rip_tile/eco.tcl``,
  ``flow/rip_tile/eco_route.tcl`` and its rule in ``eco.mk``), so the stages
  built at ``4d6e955`` are the ones that ``db448ac`` builds.
* 14:42: the run ended with its verdicts. The whole run took 2 h 58 min
  on a 15-core machine, against about nine hours for the clean run of
  ``runs/clean_run.rst`` on the earlier machine.

Stage times
-----------

.. table:: Stage times of the clean run (clock times from the logs)

   ============================================== ============ =========
   stage                                          threads      time
   ============================================== ============ =========
   tile synthesis to global route                 14           9 min
   tile detailed route                            14           30 min
   tile fill, report, GDS                                      2 min
   tile closure stage (two route rounds)          14           43 min
   tile views and arrival files                                5 min
   top floorplan to GDS                           8            44 min
   top closure stage                              14           11 min
   top sign-off, both workloads side by side      6 each       31 min
   project checks                                 4            9 min
   ============================================== ============ =========

The tile's detailed route went through the same violation counts as the
8-thread route of run tile-11 (5,416, 961, 663, 17, 4, 4, 0), so the thread
count did not change its result; the passes took 4 to 8 minutes in place of
25 to 38.

Tile closure stage
------------------

Two changes of this session ran here for the first time:

* the stage takes the flow's dont-use list, so hold repair uses no
  ``HB4xp67`` (run tile-11 placed 175 of them);
* only the nets of changed cells are routed again, in a session of its
  own; a pin that the router finds without an access point gets the wires
  of the nets around its cell destroyed and the route runs again.

::

   [INFO RSZ-0051] Resized 280 instances: 28 up, 0 up match, 0 down, 252 VT
   [INFO RSZ-0032] Inserted 34 hold buffers.
   [INFO FLW-0873] 339 cells added
   [INFO FLW-0872] 970 nets with new, re-laid, moved or reconnected cells
   [INFO FLW-0875] 237 signal nets to route again
   [ERROR DRT-1231] Pin u_buffer.entry\[0\].data\[55\]$_DFF_P_/SE does not have access point
   [INFO FLW-0876] round 1: u_buffer.entry\[0\].data\[55\]$_DFF_P_/SE has no access point, 84 nets around it to route again
   Completing 100% with 0 violations.        (round 2, five passes)
   [INFO ANT-0002] Found 0 net violations.

The first round stopped on the same pin as trial tile-10; the second routed
clean. All 339 added cells are ``BUFx2_ASAP7_75t_R`` (counted against the
base database by name). The stage took 43 minutes, 16 of them in the failed
first round; the full reroute of run tile-11 took 93 minutes of routing on
the earlier machine.

Verdicts
--------

::

   rip_tile (build/signoff_tile): SIGNOFF PASS
   rip_tile_shift (build/signoff_tile_shift): SIGNOFF PASS
   rip_top (build/signoff_top): SIGNOFF FAIL
   rip_top_shift (build/signoff_top_shift): SIGNOFF FAIL
   project checks: FAIL

Both top runs: ``27 passed; failed: slack; open: sdc``. The sdc item gives
the same reading as before, ``[0.1877, 0.5275] ns`` against ``[0, 0.32]`` at
SS on the staggered-shift link inputs of tiles 1 to 6, so its ``tool:`` row
stays, and ``make shift-budgets`` passed in the same run.

.. table:: Sign-off figures of runs tile-12 and top-18 (ps; TNS in brackets where endpoints miss)

   ================================ ====================== ==========================
   item                             rip_tile (tile-12)     rip_top (top-18)
   ================================ ====================== ==========================
   func setup, SS                   +7.0                   -15.3 (-59.4, 6 endpoints)
   func output setup, SS / TT       pass                   -63.3 / -6.1 (test_shift_phase)
   func setup, FF                   +55.8                  +160.5
   func hold, SS                    +16.4                  +16.8
   func hold, FF                    +0.6                   -3.6 (-11.5, 6 endpoints)
   capture                          as func                as func within 0.3
   staggered shift setup, SS        +378.3                 +14.3 (output -104.3)
   staggered shift hold, FF         +0.6                   +5.9
   aligned shift setup, SS          as staggered           +154.1 (output -104.3)
   IR, functional workload          0.199% (4.59 mW)       1.588% VDD, 1.395% VSS (43.09 mW)
   IR, staggered shift              0.256% (6.96 mW)       1.523% VDD, 1.211% VSS (61.08 mW)
   DRC, LVS                         0, clean               0, clean
   placed cells                     22,892                 27,026
   ================================ ====================== ==========================

Project checks (``make checks`` inside the run): scan shift, four-state
reset, physical, clock skew and shift budgets PASS; flat timing FAIL (func
setup -63.3 ps at SS, hold -3.2 ps at FF; staggered and aligned shift setup
-104.3 ps at SS, aligned shift hold -1.3 ps at FF). Clock skew at SS: clk
78.8 ps (53.5 ps at FF), shift clocks 35.0 to 55.4 ps, apb_clk 1.6 ps,
test_wrck 0.1 ps; derated with the common path removed, shift_clk0 130.7 ps
at SS.

Why the top misses
------------------

A probe on the top's routed database before its closure stage (one corner
loaded, as in sign-off) gave the worst input slack of each tile's crossbar
ready inputs:

.. table:: Crossbar ready inputs, top-18 before the closure stage (ps)

   ======== ============ =========== ========
   tile     setup at SS  hold at FF  window
   ======== ============ =========== ========
   u_tile0  +5.9         -3.5        2.4
   u_tile1  -15.0        +16.1       1.1
   u_tile2  -11.5        +16.9       5.4
   u_tile3  -19.2        +20.8       1.6
   u_tile4  -19.3        +21.2       1.9
   u_tile5  -13.3        +19.4       6.1
   u_tile6  -19.5        +21.5       2.0
   u_tile7  -12.6        +14.0       1.4
   ======== ============ =========== ========

The window is 1 to 6 ps at every tile. A tile clock trim or a data delay
moves setup at SS about three times as far as hold at FF, so u_tile0 cannot
gain 3.5 ps of hold without losing about 10 ps of setup, which it does not
have. The closure stage's trim moved u_tile3 to u_tile6 and stopped at its
12 ps hold floor for the others. In run top-17v, built on tile-11, the same
inputs left the top +9.7 ps of setup and +2.8 ps of hold together, so the
window narrowed with the tile: the one change in the tile's closure repair
is its hold cells, 339 ``BUFx2`` in place of 175 ``HB4xp67``. This was
reasoned from the two runs and not measured on the tile's own paths.

The output test_shift_phase misses because its last buffer (``wire8833``,
added by repair before the route) stands in the north band at (33.7, 91.8) um
while its driver and the west-edge port lie at y = 5.7 and 10.8 um: about
230 um of extra wire, 80.6 ps of wire delay and 243 ps of slew at the port.
The closure stage's repair added one more buffer but left that one in
place.

Not done in this run: a fix for either cause. A closure-stage change that
moves such port buffers back onto their course was written and taken back
unrun, for lack of time in the session; the tile's hold cells need a
decision and a tile rerun (about 45 minutes of closure plus the top, about
1.5 hours on this machine).
