Clean sign-off run (runs tile-11, top-15 and top-16)
===================================================

``make signoff SIGNOFF_RECORD=--record`` was started at 10:42 in a fresh clone
of commit ``fed8e61`` with an empty ``build/`` folder. The top's synthesis
reads only the RTL and its constraints, so ``make top-synth`` was started by
hand beside the tile's flow. After the tile's base route the run was stopped
as the tile's closure stage began, the clone was moved to commit ``a2c17f0``
(the closure stages on 14 threads in place of 8, and comments of the scripts,
whose code is unchanged), the changed files got back their checkout time, and
``make signoff`` resumed from the routed tile. No stage before the closure
stage ran twice.

The run did not reach the top's flow in time to land in this session, so the
top figures of the README still come from run top-14.

Tile base flow
--------------

The base flow gave the same database as runs tile-8 and tile-9: the final
report reads ``worst slack max -4.68`` (the ``cnt_out[352]`` feedthrough of
run tile-8) and the closure stage read the same slacks and made the same
repairs as trial tile-10. Detailed routing takes most of the time:

.. table:: Stage times of the tile's base flow at 8 threads

   ======================== ==========
   stage                    time
   ======================== ==========
   synthesis                1.6 min
   floorplan and placement  9.5 min
   clock tree               2.6 min
   global route             6.6 min
   detailed route           153.4 min
   fill, report, GDS        3.1 min
   ======================== ==========

The detailed router needed seven passes, and passes 1 to 3 took 38, 37 and
25 minutes for 961, 663 and 17 violations::

   Completing 100% with 5416 violations.
   Completing 100% with 961 violations.
   Completing 100% with 663 violations.
   Completing 100% with 17 violations.
   Completing 100% with 4 violations.
   Completing 100% with 0 violations.

Tile closure stage
------------------

The closure stage (``flow/rip_tile/eco.tcl``) times the routed tile against
a session copy of its constraints with 25 ps more hold at the link and
crossbar inputs and 30 ps (crossbar ready) and 20 ps (count inputs) more
setup, repairs on an incremental global route, and routes every signal net
again, since routing only the changed nets stopped on DRT-1231 in run
tile-10::

   [INFO FLW-0871] 226 cells resized
   [INFO RSZ-0051] Resized 280 instances: 28 up, 0 up match, 0 down, 252 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   worst slack max 0.3
   worst slack min 6.0
   [INFO FLW-0873] 175 cells added
   [INFO FLW-0872] 651 nets with new, re-laid, moved or reconnected cells
   [INFO FLW-0875] 21372 signal nets to route again

The slacks are the global-route estimate against the margins. The 175 cells
added are all hold buffers (``hold*`` in the final netlist against the base
one), although RSZ-0032 counts 3 and the repair's table reports 0.5% more
area.

The detailed route of every signal net took 93 minutes on 14 threads and
ended clean, with no antenna violation::

   Completing 100% with 6627 violations.
   Completing 100% with 1387 violations.
   Completing 100% with 1167 violations.
   Completing 100% with 44 violations.
   Completing 100% with 1 violations.
   Completing 100% with 0 violations.
   [INFO ANT-0002] Found 0 net violations.

The final report of the closure stage, on the tile's own constraints, reads
``worst slack max 6.83`` and ``tns max 0.00`` at SS.

Tile sign-off
-------------

Both sign-off runs of the tile passed, beside the top's flow, on 3 jobs each
(44 minutes)::

   SIGNOFF PASS rip_tile: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rip_tile_shift: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

The lock check reads ``N/A`` in the clone, which has no locked limits beside
it. ``signoff lock`` in the working checkout, whose limits files are those of
the clone, passed.

.. table:: Tile sign-off, run tile-9 (ECO of the feedthroughs) against run tile-11 (closure stage with input margins)

   ============================== ================= =================
   figure                         tile-9            tile-11
   ============================== ================= =================
   setup, func and capture, SS    +7.0 ps           +6.8 ps
   setup, func, FF                                  +55.9 ps
   hold, FF                       +0.7 ps           +0.8 ps
   hold, SS                       +16.6 ps          +15.8 ps
   setup, shift, SS               +378.0 ps         +378.2 ps
   clock skew                     33.6 ps           34.5 ps
   cell area                      3,251 um2         3,269 um2
   utilization after routing      62.7%             63.0%
   power, func and shift          4.45, 6.84 mW     4.49, 6.88 mW
   IR drop, func and shift        0.198%, 0.222%    0.198%, 0.227%
   DRC, LVS, router violations    0, clean, 0       0, clean, 0
   ============================== ================= =================

The tile's sign-off judges its ports against its own budgets, so
the input margins show only in the top's sign-off, which this run has not
reached.

The release run of the tile (``signoff run signoff/rip_tile.toml --release``
on the same databases, 6 jobs, 26 minutes) passed the release bars, the run
record among them::

   SIGNOFF PASS rip_tile: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults

Top flow
--------

The top's flow began at 15:31 beside the tile's sign-off, on the tile-11
views. Its global route stage read, after its repairs and before detailed
routing, ``worst slack max -10.04``, ``tns max -87.63`` and ``worst slack min
4.73`` at the global-route estimate, against -157.1 ps of setup in the same
stage of run top-13 on the tile-9 views. The run was stopped there at the end
of the previous session. In this session the checkout was given back its old
file dates and ``make signoff SIGNOFF_RECORD=--record`` resumed. It ran the
tile's two sign-off runs again (they are not file targets) beside the top's
detailed route, with the same verdicts, and the top's routed database before
its closure stage read::

   worst slack max -5.16
   tns max -18.33

Every miss was a crossbar ready input of u_tile4 to u_tile7 at SS, against
the mean arrival of the top's registers.

Top closure stage, first attempt (run top-15)
---------------------------------------------

The closure stage of ``a2c17f0`` made the routed top worse::

   [INFO FLW-0898] 537 drivers of tile inputs sized up for slew
   [INFO RSZ-0032] Inserted 4 hold buffers.
   worst slack max -30.41     (final report, after its detailed route)
   tns max -413.35

The session had no dont-use list, which the flow sets in each stage's own
script, so hold repair chose ``HB4xp67`` cells, and one of them (127 ps at SS)
went on the scan enable trunk right after ``u_clkctl.scan_enable``, ahead of
every scan enable of the top and the tiles. ``u_tile0/test_se`` went from
+83.7 ps before the stage to -30.4 ps. The run's sign-off was stopped at
its start.

Top closure stage, second attempt (run top-16)
----------------------------------------------

Commit ``697e267`` sets the dont-use list in the closure stage and adds a
tile clock trim. The tree delays each tile's clock in steps of one BUFx4
(about 20 ps) and leaves it up to 20 ps early, so the stage moves delay
buffers of a tile from SLVT to RVT, about 10 ps at SS and 3 ps of input hold
at FF each, while the tile's worst input setup is under 6 ps and its input
hold at FF stays above 12 ps. The choice is made on the extracted wires
before any edit::

   [INFO FLW-0900] u_tile4 clock: 1 delay buffers to RVT, input setup -2.6 to 7.3 ps at SS, hold 23.4 to 20.1 ps at FF
   [INFO FLW-0900] u_tile6 clock: 2 delay buffers to RVT, input setup -5.1 to 15.3 ps at SS, hold 25.7 to 19.1 ps at FF
   [INFO FLW-0900] u_tile7 clock: 2 delay buffers to RVT, input setup -5.2 to 15.1 ps at SS, hold 20.7 to 14.1 ps at FF
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0883] 20 cells added, 483 changed, 0 removed
   [INFO FLW-0884] 3655 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 7.64       (final report)

Tiles 1, 2, 3 and 5 got one buffer each as well. The stage took 29 minutes
on 14 threads, 26 of them in the detailed route.

Top sign-off
------------

Both sign-off runs of the top (6 jobs each, 87 minutes, 66 of them in the
sdc check) ended::

   SIGNOFF FAIL rip_top (not signed off): 26 passed; failed: electrical; open: slack, sdc
   SIGNOFF FAIL rip_top_shift (not signed off): 26 passed; failed: electrical; open: slack, sdc

Electrical failed only because its pending rows from run top-14 had nothing
left under them (``nothing fails under the pending row rip_top:electrical:
remove the row``). Those rows were removed afterwards, which makes the two
verdicts OPEN on slack and sdc. Slack is met in func and capture at every
corner. Staggered shift misses on two paths:

* setup -5.9 ps at SS on ``core_reset_n`` to ``u_tile1/rst_n``, a phase 0 to
  phase 1 path with 100 ps of uncertainty. One BUFx12 drives the reset pins of
  u_tile0 to u_tile2 over 162 um, with 192 ps of slew at u_tile1.
* hold -0.6 ps at FF on ``u_clkctl.phase_pulse[2]`` to
  ``u_clkctl.gate_enable[3]``, whose flops sit behind three clock delay
  buffers.

The closure stage repairs against the func constraints alone, which time
neither path (the reset path has +67 ps in func with 27 ps of uncertainty,
and the clock control's phase registers are constant in func). The next
closure run should give u_tile1's reset its own driver from the stage before
and put one BUFx2 in front of each ``gate_enable`` input. That change was
written, but its one trial stopped on a script path error before its edits,
so it is not in the flow.

The sdc item is the known fault of the command on the staggered-shift
budgets of tiles 1 to 6 (``[0.1653, 0.5493] ns against the mean clock
arrival``, as in run top-14), which stays a pending row with ``make
shift-budgets`` in its place.

.. table:: Top sign-off, run top-14 against run top-16 (ps)

   ================================== ======================= =======================
   item                               top-14                  top-16
   ================================== ======================= =======================
   func setup, SS                     -25.8 (TNS -200.7)      +5.3
   func setup, FF                                             +163.2
   func hold, FF                      -20.1                   +4.7
   capture hold, FF                                           +4.6
   shift setup, SS                    -9.2                    -5.9
   shift hold, FF                                             -0.6
   shift_aligned setup, SS                                    +54.4
   shift_aligned hold, FF                                     +6.5
   slew, capacitance                  2 pins over at SS       pass
   clock skew (sign-off)                                      44.3
   power, func and shift              42.48, 60.54 mW         42.32, 60.45 mW
   IR drop, func and shift (VDD)      1.707%, 1.731%          1.602%, 1.556%
   DRC, LVS, router violations        0, clean, 0             0, clean, 0
   placed cells, cell area            28,655, 3,361 um2       26,992, 3,235 um2
   ================================== ======================= =======================

Project checks
--------------

``make signoff`` then ran the project checks on the final databases and
printed the verdicts::

   rip_tile (build/signoff_tile): SIGNOFF PASS
   rip_tile_shift (build/signoff_tile_shift): SIGNOFF PASS
   rip_top (build/signoff_top): SIGNOFF FAIL
   rip_top_shift (build/signoff_top_shift): SIGNOFF FAIL
   project checks: FAIL

.. table:: Project checks on the final databases (tile-11, top-16)

   ==================== ======================================================================= ========
   check                figures                                                                 result
   ==================== ======================================================================= ========
   scan shift           13 tile chains and 6 top chains, STAGGER set and clear, and capture     PASS
   four-state reset     no control output unknown                                               PASS
   flat timing          func +8.1 ps setup at SS, +0.8 ps hold at FF; capture and aligned       FAIL
                        shift pass; staggered shift -27.5 ps setup at SS, -2.1 ps hold at FF
   physical             SLVT 25.3% tile, 20.9% top, 24.7% block; hold buffers 5.63% tile,       PASS
                        3.56% top, 5.39% block; channels 1.13 to 1.62 um
   clock skew           clk 75.5 ps at SS and 50.1 ps at FF, shift clocks 30.9 to 42.1 ps,      PASS
                        apb_clk 1.7 ps, test_wrck 0.3 ps
   shift budgets        4,116 delays of tiles 1 to 6 at SS, TT and FF, none missing             PASS
   ==================== ======================================================================= ========

The skew is the spread of propagated clock arrival over every register of
the clock at one corner, as the specification defines it. With late against
early derates and the common path removed, the same script reads 144.6 ps for
``clk`` at SS, 93.0 ps at FF and 56.6 to 113.1 ps for the shift clocks; the
timing checks carry those derates themselves.

Flat timing fails in staggered shift only. Its setup miss is the reset path of
the sign-off miss, read 21.6 ps worse flat, because u_tile1's reset pin sees
192 ps of slew and the view takes every input at 25 ps. The hold misses are
the crossbar ready inputs of u_tile1 (-2.1 ps) and u_tile2 (-0.3 ps) at FF,
which sign-off reads at +2.1 ps through the view, and the ``gate_enable``
path that sign-off also reports. In staggered shift those inputs count from
the tile's clock pin plus the view's early insertion (100.8 ps at FF), while
the flop that misses sits 71 ps later in the tile's tree.

Hand-off and release
--------------------

``make handoff HANDOFF_RUN=top-16`` and ``make pin-list`` were run on these
databases in the clone at ``beb541d``, whose only changed file was the run
table that ``--record`` writes, so the manifest names the commit
``beb541d...-dirty``. It wrote 18 views in 72 minutes beside the release run
and CI::

   rip_tile merged: 8 placements in rip_top, shapes on 36 layers, 64.80 um x 83.16 um
   abstract: 3741 signal pins, 26 bump pins, 598.86 um x 95.58 um
   build/handoff/rip_top_func_FF.lib: 7445 setup and hold arcs and 3696 clocked output tables from 8 loads
   manifest: 18 files of run top-16 at beb541da655e616d20abc383c729034a0e3bd406-dirty

The SS and FF parasitics of each level are the same file (one SHA-256 in
the manifest), because the kit has one set of RC rules, as sign-off notes.
The check of the timing model (``make handoff-check``) had not finished when
this record landed. Its comparison script (``tests/handoff/model_check.py``)
was run by hand on the func port timing at SS and TT that the check had
already written::

   model check func SS: 11141 arcs compared, worst difference -0.31 ps (tolerance 2.0 ps), 0 misses, ... PASS
   model check func TT: 11141 arcs compared, worst difference +0.25 ps (tolerance 2.0 ps), 0 misses, ... PASS

The func model at FF and the three staggered-shift models were not compared
with the block in this run, and the check's failing case was not run on
these views.

The top's release run, ``signoff run signoff/rip_top.toml --release -j 8``
at ``beb541d`` (79 minutes), ended::

   SIGNOFF FAIL rip_top (not signed off): 28 passed; failed: slack, sdc; not applicable: lock, antenna, rebuilt, faults

The release bars leave nothing open, so the two pending items fail there.
The tile's release run on the same tile databases passed (``SIGNOFF PASS
rip_tile: 28 passed``, above). The pin list of run top-16 holds the same
positions as that of run top-14.

What is not done
----------------

* The two staggered-shift misses of the top. A closure-stage change that
  gives u_tile1's reset a driver of its own from the stage before and puts
  one BUFx2 in front of each ``gate_enable`` input was written. Its one
  trial stopped on a script path error before its edits and was not run
  again, so the change is not in the flow.
* The crossbar ready hold in staggered shift seen by flat timing.
* The tile's closure stage sets no dont-use list (175 ``HB4xp67`` hold
  buffers in the tile).
* ``make handoff-check`` on the views of this run (four of its six models
  not compared).

