Staggered-shift closure of the top (run top-17)
===============================================

Run top-16 met func and capture but missed staggered shift on two paths, and
flat timing missed three more. This run adds two staggered-shift repairs to
the top's closure stage (commit ``87a68fd``) and moves the staggered-shift
budgets of tiles 1 to 6 to the tile's mean register arrival (commit
``dec4dff``). It starts from the routed top of the clean run (the same
``base`` database as run top-16) and the tile of run tile-11, which did not
change. The clone was moved from ``a1df115`` to ``87a68fd`` with the old file
dates put back, so only the top's closure stage and the new arrival files
were built again.

Reset of u_tile1
----------------

``core_reset_n`` to ``u_tile1/rst_n`` runs from phase 0 to phase 1 in
staggered shift and missed setup by 5.9 ps at SS. One BUFx12 (``place6221``)
drove the reset pins of u_tile0, u_tile1 and u_tile2 over 162 um, and the
closure stage repairs against the func constraints, where the path has
+67 ps. The stage now gives a reset pin of tiles 1 to 6 a BUFx12f of its own
when it shares its driver with another tile and sees over 100 ps of slew.
The new buffer sits one row above the shared one and takes the same input
net, so the path keeps its stage count::

   [INFO FLW-0902] u_tile1/rst_n: own driver reset_driver_tile1 beside place6221, slew was 225 ps
   [INFO FLW-0902] u_tile6/rst_n: own driver reset_driver_tile6 beside place6223, slew was 206 ps

On the routed result the pin sees 81 ps of slew and the path has +42.9 ps::

   1   18.47   25.44   93.47  872.81 ^ reset_driver_tile1/Y (BUFx12f_ASAP7_75t_SL)
               81.37   25.28  898.09 ^ u_tile1/rst_n (rip_tile)

Clock control hold
------------------

``u_clkctl.phase_pulse[2]`` to ``gate_enable[3]`` missed hold by 0.6 ps at FF
in staggered shift. The ``gate_enable`` registers sit behind three clock
delay buffers and are constant in func, so the stage's hold repair does not
see them. Each of the four ``gate_enable`` inputs now gets one
BUFx2_ASAP7_75t_R at the register. Their setup margin in staggered shift is
over 650 ps. The worst of them reads +11.4 ps of hold at FF.

Crossbar ready hold in flat timing
----------------------------------

Flat timing of run top-16 read -2.1 ps of hold at FF on
``xbar1_req_ready[3]`` into u_tile1 (and -0.3 ps into u_tile2) in staggered
shift. The top counted the budget of a phase 1 to 3 port from the tile's
clock pin plus the earliest insertion of the tile's view for input hold
(0.95 x 106.1 ps at FF) and the latest for input setup, while the tile was
closed to budgets that count from the mean arrival of its registers. The
capturing register's own place in the tile's tree was then counted twice,
once in the reference and once at the register (413.8 ps of clock against a
reference of 342.8 ps in the flat path). The budgets now count from the mean
register arrival that ``scripts/tile_arrival.tcl`` writes beside the tile's
views at each corner, derated as before:

.. table:: Mean clock arrival of the tile's registers from its clock pin (tile-11 database)

   ====== ============ ============================ =====================
   corner mean arrival view clock tree path min/max input hold reference
   ====== ============ ============================ =====================
   SS     197.7 ps     174.0 / 218.4 ps             187.8 ps (was 165.3)
   TT     149.6 ps     130.0 / 165.4 ps             142.1 ps (was 123.5)
   FF     123.6 ps     106.1 / 138.8 ps             117.4 ps (was 100.8)
   ====== ============ ============================ =====================

On the top-16 database the new constraints alone take the worst crossbar
ready hold of sign-off in staggered shift at FF from +1.3 ps (u_tile6) to
+17.9 ps. A review of the change from the requirements and the changed text
found no wrong derate direction and one gap, a stale arrival file, which the
constraints now catch against the view's clock tree paths (design review rows
33 and 34).

Closure stage
-------------

The stage took 29 minutes on 14 threads, 24 of them in the detailed route,
which ended with no violation::

   [INFO FLW-0903] 2 tile reset pins given a driver of their own
   [INFO FLW-0905] 4 gate_enable inputs given a hold buffer
   [INFO FLW-0883] 26 cells added, 488 changed, 0 removed
   [INFO FLW-0884] 5024 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 7.61       (final report)

The tile clock trim and the other repairs made the same choices as in run
top-16.

Sign-off
--------

Both sign-off runs of the top (6 jobs each, beside the release run and the
hand-off) met every slack item in every mode at SS, TT and FF, and ended::

   SIGNOFF FAIL rip_top (not signed off): 27 passed; failed: slack; open: sdc; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF FAIL rip_top_shift (not signed off): 27 passed; failed: slack; open: sdc; not applicable: lock, antenna, rebuilt, faults, record
   fail pending/*: nothing fails under the pending row rip_top:slack: remove the row

The runs read ``signoff/pending`` as they started, at ``87a68fd``, when it
still held the slack rows of run top-16. Those rows were removed at
``d5c7038`` two minutes later, once the stage's own extraction showed the
misses gone, and both runs were made again at ``d5c7038`` into their own
folders (``build/signoff_top_r`` and ``build/signoff_top_shift_r``):

::

   SIGNOFF OPEN rip_top (not signed off): 28 passed; open: sdc; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN rip_top_shift (not signed off): 28 passed; open: sdc; not applicable: lock, antenna, rebuilt, faults, record

The reruns give every figure of the first runs, but for the run time of the
RTL simulation.

The sdc item is the fault of the command on the staggered-shift budgets of
tiles 1 to 6, which now reads the new reference as ``[0.1878, 0.5275] ns
against the mean clock arrival at SS (min at most 0, max at least 0.32)``.
It stays a pending row, and ``make shift-budgets`` passes in its place::

   SS: 2744 ports, 4116 delays of tiles 1 to 6 from the tile clock pin plus 187.8 ps early and 207.5 ps late mean register arrival, 0 missing
   FF: 2744 ports, 4116 delays of tiles 1 to 6 from the tile clock pin plus 117.4 ps early and 129.8 ps late mean register arrival, 0 missing
   shift budgets PASS

.. table:: Top sign-off, run top-16 against run top-17 (ps)

   ================================== ======================= =======================
   item                               top-16                  top-17
   ================================== ======================= =======================
   func setup, SS                     +5.3                    +5.4
   func setup, FF                     +163.2                  +163.1
   func hold, FF                      +4.7                    +4.9
   capture setup, SS                  +5.4                    +5.7
   capture hold, FF                   +4.6                    +4.8
   shift setup, SS                    -5.9 (TNS -5.9)         +34.5
   shift setup, FF                    +185.4                  +184.4
   shift hold, FF                     -0.6 (TNS -0.6)         +6.5
   shift hold, SS                     +13.9                   +26.3
   shift_aligned setup, SS            +54.4                   +53.2
   shift_aligned hold, FF             +6.5                    +6.5
   clock skew (sign-off)              44.3                    44.4
   power, func and shift              42.32, 60.45 mW         42.32, 60.45 mW
   IR drop, func and shift (VDD)      1.602%, 1.556%          1.602%, 1.556%
   DRC, LVS, router violations        0, clean, 0             0, clean, 0
   placed cells, cell area            26,992, 3,234.5 um2     26,998, 3,235.3 um2
   ================================== ======================= =======================

Project checks
--------------

The project checks ran on the final databases after the func sign-off run
(``make checks CHECK_STAGE=6_final`` with sign-off's parasitics), and every
one passed, flat timing included:

.. table:: Project checks, run tile-11 with run top-16 against run top-17

   ==================== ============================================= =============================================
   check                top-16                                        top-17
   ==================== ============================================= =============================================
   scan shift           PASS                                          PASS
   four-state reset     PASS                                          PASS
   flat timing          FAIL: shift -27.5 ps setup at SS, -2.1 ps     PASS: func +8.2 ps setup at SS, +0.8 ps hold
                        hold at FF                                    at FF; shift +19.1 ps setup, +0.8 ps hold
   physical             PASS                                          PASS (SLVT 20.9% top, hold buffers 3.56%)
   clock skew           PASS, clk 75.5 ps at SS                       PASS, clk 75.3 ps at SS, 50.0 ps at FF, shift
                                                                      clocks 30.9 to 41.9 ps
   shift budgets        PASS                                          PASS
   ==================== ============================================= =============================================

The worst flat setup in staggered shift is a count broadcast path from
``u_counters.count[436]`` into u_tile6 through the feedthroughs of u_tile4
and u_tile5, at +19.1 ps, which sign-off reads at +34.5 ps through the
views. The views take every input at 25 ps of slew, and ``u_tile4/cnt_in``
is driven at 137 ps by a NAND2x2, the largest NAND2 of the library. The
reset path of u_tile1 is no longer among the worst flat paths. (The views
were made over input slew afterwards, and this database was signed off
again with them: ``runs/tile_views_slew.rst``, run top-17v.)

Hand-off
--------

``make handoff HANDOFF_RUN=top-17`` built the 18 views from the final
databases in the clone at ``d5c7038`` with a clean tree (73 minutes beside
the sign-off runs)::

   rip_tile merged: 8 placements in rip_top, shapes on 36 layers, 64.80 um x 83.16 um
   abstract: 3741 signal pins, 26 bump pins, 598.86 um x 95.58 um
   build/handoff/rip_top_func_FF.lib: 7445 setup and hold arcs and 3696 clocked output tables from 8 loads
   build/handoff/rip_top_shift_FF.lib: 7309 setup and hold arcs and 3696 clocked output tables from 8 loads
   manifest: 18 files of run top-17 at d5c70386c6afb7d89f00b3bc75fb3178e4089945

``make handoff-check`` compared all six timing models with the block's own
port timing at the same corner, and every one passed::

   model check func SS: 11141 arcs compared, worst difference -0.31 ps (tolerance 2.0 ps), 0 misses, ... PASS
   model check func FF: 11141 arcs compared, worst difference -0.18 ps (tolerance 2.0 ps), 0 misses, ... PASS
   model check shift SS: 11005 arcs compared, worst difference -0.31 ps (tolerance 2.0 ps), 0 misses, ... PASS
   model check shift FF: 11005 arcs compared, worst difference -0.18 ps (tolerance 2.0 ps), 0 misses, ... PASS
   MODEL CHECK PASS

``make handoff-check-negative`` failed as it must on these views. The func
model at SS written with ``set_driving_cell`` kept is off on 11,140 of 11,141
arcs (``worst difference +77.56 ps``), and the layout check fails on a copy
with the ``rip_tile`` cell emptied (``Error: rip_tile holds no shapes``).
``make shift-budgets-negative`` failed as it must on the top-17
constraints (``SS input -max xbar1_req_ready[1]: -0.2075 ns from the tile
registers, not 0.4100``). ``make pin-list`` wrote the same positions as for
run top-16.

Release
-------

The top's release run (``signoff run signoff/rip_top.toml --release -j 3``)
started with the sign-off runs at ``87a68fd`` and read the same stale slack
row::

   FAIL  slack        72 of 73 items passed, 1795 s
           fail pending/*: nothing fails under the pending row rip_top:slack: remove the row
   FAIL  sdc          42 of 44 items passed, 11836 s
   SIGNOFF FAIL rip_top (not signed off): 28 passed; failed: slack, sdc; not applicable: lock, antenna, rebuilt, faults

The release run was made again at ``d5c7038`` into ``build/release_top_r``
(4 jobs). It had passed slack (``PASS  slack        72 of 72 items passed``)
and had not reached sdc when this record landed.
The tile's release run of the clean run (``SIGNOFF PASS rip_tile: 28
passed``) stands, since the tile did not change.

What is not done
----------------

* The sdc item of the top, a fault of the command, keeps the top OPEN and
  fails its release run.
* The 15.4 ps by which the views read the count broadcast into u_tile6
  better than flat timing. A slew limit on the tile inputs at the top, which
  the views' 25 ps assumes, was not tried.
* The tile's closure stage still sets no dont-use list (175 ``HB4xp67``
  hold buffers in the tile). Fixing it means a new tile closure run and a new
  top build on its views.
