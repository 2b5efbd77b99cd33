Clean sign-off run, tile part (run tile-11)
===========================================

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

Top global route
----------------

The top's global route stage (on the tile-11 views) read, after its repairs
and before detailed routing, ``worst slack max -10.04``, ``tns max -87.63``
and ``worst slack min 4.73`` at the global-route estimate, against -157.1 ps
of setup in the same stage of run top-13 on the tile-9 views. The run was
stopped there.

What is not done
----------------

The top's flow began at 15:31 beside the tile's sign-off and had reached the
end of its global route stage when the run was stopped to land this record, so there is
no top of this run, no top sign-off, no project check on its databases, no
hand-off view and no release of the top. The project checks (scan shift,
four-state reset, flat timing, physical figures, skew) were not run on the
tile of this run either, since ``make signoff`` runs them on both levels at
the end.
