Clean make signoff (runs tile-14 and top-21)
=============================================

One ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone whose
``build/`` started empty, on the 15-core machine, from 23:08 to 02:14
(3 h 6 min). It started at ``3f09311``. At 00:35, while the tile's closure
stage was routing and before any stage of the top had started, the clone
was moved on to ``e678b5d``, which changes only
``flow/rip_top/floorplan.tcl`` and ``flow/rip_top/bumps.tcl`` (the
exchange pins and the power straps, below). No file that the tile's stages
read differs between the two commits, and every stage of the top (its
synthesis at 00:37 included) ran at ``e678b5d``. So the run is one
invocation from an empty ``build/``, but not at one commit from its start;
a run begun at ``e678b5d`` reads the same inputs at every stage.

To show that, ``make tile-final`` was run again from 02:20 to 03:41 in a
fresh clone at ``e678b5d`` with an empty ``build/`` (run tile-14r, same
thread counts). Its results equal those of the clean run: the synthesis
netlist but for the source paths in its attributes, the global-route and
final DEF of the base flow and of the closure stage, both final netlists,
the parasitics but for their date, the GDS but for its time stamps, the
abstract, the three timing views and the three arrival files.

Verdicts
--------

::

   rip_tile (build/signoff_tile): SIGNOFF PASS
   rip_tile_shift (build/signoff_tile_shift): SIGNOFF PASS
   rip_top (build/signoff_top): SIGNOFF OPEN
   rip_top_shift (build/signoff_top_shift): SIGNOFF OPEN
   project checks: PASS

Both top runs: ``29 passed; open: sdc``. The sdc item is the ``tool:`` row
of ``signoff/pending``, tried again in this run with the same reading as in
runs top-17 to top-20 (signoff 1.6d):

::

   fail input_delay/shift: link1_crc[0], link1_crc[10], link1_crc[11] and 987 more: [0.1877, 0.5275] ns against the mean clock arrival at SS (min at most 0, max at least 0.32)
   fail output_delay/shift: link1_credit[0], link1_credit[1], link1_credit[2] and 27 more: [-0.2075, 0.1323] ns against the mean clock arrival at SS (min at most 0, max at least 0.32)

``make shift-budgets``, which stands in for it, passed in the same run
(2,744 ports, 4,116 delays of tiles 1 to 6 at each corner, none missing).
Slack, electrical and routing, which failed or were open in run top-20, pass.

What changed since run top-20, and why
--------------------------------------

Each change comes from a report of run top-20 or of the trial below.

* Tile closure stage (``52be5b2``): the link inputs get 35 ps of hold
  margin in place of 25. In run top-20, u_tile0, which gets no clock trim at
  the top, missed hold at FF by 1.1 ps (func) and 1.4 ps (capture) on its
  link inputs, where the top's closure stage had read +5 ps. The stage's
  own hold repair runs at 8 ps in place of 6, since sign-off read +0.6 ps at
  FF on the buffer's entry-to-entry hops with 6.
* Top floorplan (``52be5b2``): the test pins reach 1 um above the south band
  in place of 6 um, and ``test_wrck`` is the lowest. In run top-20, 68 test
  pins stood beside u_tile0 and all turned the corner from the band into the
  3.24 um west margin; global route overflowed there (all 10 of its 10
  overflows, x = 1.1 to 4.0 um, y = 6.3 to 7.4 um), and ``test_wrck``, whose
  clock rule takes double tracks, was routed round the north band (34 fF,
  0.338 ns of slew at ``wire7113/A``). 19 test pins now stand beside the
  tile.
* Top closure stage (``52be5b2``): the tile clock trim aims at 14 ps of
  setup in place of 10, since aimed at 10 it left +2.6 ps at sign-off; the
  reroute rounds also free the signal nets with a pin within 2, 4 and 6 um
  of each violation, three rounds, since rerouting only the named nets built
  the same M6 short twice. The first detailed route of this run was clean,
  so these rounds did not run; their parsing and net search were run on the
  router report and database of run top-20 (45 to 150 nets a round).
* Top floorplan and grid step (``e678b5d``): exchange pins go only on
  tracks clear of the M7 power straps (0.15 um beyond each strap, plus half
  a pin), and the grid step stops (FLW-0843) if an exchange pin lies under a
  strap. The check finds 130 such pins in the floorplan of run top-20, and
  none in this run. The cause came from the trial below.

Trial on the new test-pin range (run top-21t)
---------------------------------------------

At ``52be5b2`` the top's floorplan to detailed route was run by hand on the
views of tile-13 with 4 threads in a folder of its own, beside the clean
run's tile stages. At global route:

.. table:: Top global route stage, run top-20 against trial top-21t

   ================================== ================ ================
   item                               top-20           top-21t
   ================================== ================ ================
   global route overflow              10 (SW corner)   0
   worst slack before repair (ps)     -187.5           -40.5
   worst slack after repair (ps)      -25.7            -10.2
   TNS after repair (ps)              -63.6            -43.9
   ================================== ================ ================

Its detailed route then stayed at one violation for over 20 iterations, at
the same place where run top-20's closure stage had failed:

::

   violation type: Short          net:xchg_delta_in[415] net:xchg_delta_in[419]  (326.869, 0.064) on M6
   violation type: Metal Spacing  net:VSS net:xchg_delta_in[418]                 (327.264, 0.179) on M5

A VSS M7 strap runs at x = 326.968 to 327.512 um from y = 0.243 um, and its
via stack to the lowest M1 and M2 rails leaves M5 and M6 pads 0.24 um above
the south edge, over exchange pins on M5 and M7. The trial was stopped, and
the pins were moved off the straps (``e678b5d``) before the clean run's top
began.

Tile (run tile-14)
------------------

::

   worst slack max -29.4 / min -27.3     (against the margins, before repair)
   [INFO RSZ-0051] Resized 284 instances: 30 up, 0 up match, 0 down, 254 VT
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max 0.3 / min -9.3        (after repair, against the margins)
   [INFO FLW-0873] 766 cells added       (all BUFx2_ASAP7_75t_R)

The hold repair stopped at -9.3 ps against constraints that carry the input
margins (35 and 40 ps of hold on the link and crossbar ready inputs) and
8 ps of repair margin. Traced afterwards with ``scripts/probes/tile_margin_hold.tcl`` (OpenSTA on
the final netlist, those constraints and sign-off's FF parasitics), the
endpoint is
``u_buffer.xbar_vc[1]$_DFF_P_/D`` from ``xbar_req_ready[2]`` (input buffer,
two NAND2, one hold buffer) at -9.9 ps, so that input keeps 30.1 ps of its
40 ps hold margin; the next endpoint reads +3.1 ps. This is the path on
which the top's hold at FF is thinnest (``xbar0_req_ready[2]`` into u_tile0,
+1.0 ps in capture). The tile's own sign-off, which times the ports without
those margins, reads +3.6 ps of hold at FF. The changed nets routed clean in one round. The tile
stages took 88 minutes (flow 48, closure stage 37, views and arrival files 2).

Top (run top-21)
----------------

The base flow ran from 00:37 to 01:19 and its detailed route ended clean.
Global route: no overflow; worst slack -19.3 ps before repair and -8.8 ps
(TNS -22.0 ps) after it, on the global route estimate. The closure stage
took 12 minutes:

::

   u_tile1 clock: 2 half steps on 1 delay buffers, input setup 7.0 to 17.2 ps at SS, hold 18.2 to 14.8 ps at FF
   u_tile2 clock: 1 half steps on 1 delay buffers, input setup 13.7 to 17.1 ps at SS, hold 15.8 to 14.9 ps at FF
   u_tile3 clock: 1 half steps on 1 delay buffers, input setup 11.8 to 15.2 ps at SS, hold 14.5 to 13.5 ps at FF
   u_tile4 clock: 2 half steps on 1 delay buffers, input setup 9.3 to 19.3 ps at SS, hold 16.7 to 13.4 ps at FF
   u_tile5 clock: 1 half steps on 1 delay buffers, input setup 10.9 to 14.3 ps at SS, hold 18.8 to 17.8 ps at FF
   u_tile6 clock: 2 half steps on 1 delay buffers, input setup 4.2 to 14.3 ps at SS, hold 20.9 to 17.6 ps at FF
   u_tile7 clock: 2 half steps on 1 delay buffers, input setup 5.9 to 15.9 ps at SS, hold 15.3 to 12.0 ps at FF
   [INFO FLW-0883] 9 cells added, 474 changed, 0 removed
   [INFO FLW-0884] 4954 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

Sign-off figures
----------------

TNS is 0 in every mode at every corner of both levels.

.. table:: Sign-off figures of runs tile-14 and top-21 (ps)

   ================================ ======================== ===========================
   item                             rip_tile (tile-14)       rip_top (top-21)
   ================================ ======================== ===========================
   func setup, SS / TT / FF         +6.9 / +40.6 / +55.8     +15.0 / +112.5 / +162.0
   func hold, SS / TT / FF          +21.8 / +11.1 / +3.6     +24.2 / +11.1 / +1.3
   capture setup, SS / TT / FF      as func                  +15.0 / +112.6 / +162.1
   capture hold, SS / TT / FF       as func                  +24.2 / +10.9 / +1.0
   staggered shift setup, SS / FF   +377.7 / +472.3          +3.8 / +143.3
   staggered shift hold, SS / FF    +21.8 / +3.6             +24.2 / +4.4
   aligned shift setup SS / hold FF (tile has one shift)     +3.8 / +4.4
   clock skew (sign-off)            33.0                     32.2
   IR func, VDD / VSS               0.215% / 0.210%, 4.67 mW 1.330% / 1.105%, 43.75 mW
   IR staggered shift, VDD / VSS    0.228% / 0.277%, 7.05 mW 1.327% / 1.258%, 61.85 mW
   DRC deck, LVS                    0, pass                  0, pass
   router violations                0                        0
   placed cells                     23,319                   26,994
   ================================ ======================== ===========================

Worst paths of the top: setup at SS in func on ``xbar5_req_ready[2]`` into
u_tile5 (+15.0 ps); in both shift modes on ``test_shift_phase`` from its
register to its port (+3.8 ps, against +26.7 ps in run top-20; the port now
stands 4.3 um lower, and the two paths were not compared cell by cell); hold at FF on ``xbar0_req_ready[2]`` into u_tile0 (+1.3 ps
func, +1.0 ps capture), then ``xchg_delta_in[160]`` into the counters
(+2.6 and +2.2 ps). The link inputs of u_tile0 no longer lead the hold list.

Project checks
--------------

``make checks`` on the final databases and sign-off's parasitics, in the
same run: scan shift, four-state reset, flat timing, physical, clock skew
and shift budgets all PASS.

.. table:: Flat timing (both netlists, sign-off's parasitics; ps)

   ============== ============= ============ ============= ============
   mode           setup SS      hold SS      setup FF      hold FF
   ============== ============= ============ ============= ============
   func           +13.5         +22.1        +162.0        +1.8
   capture        +13.5         +22.1        +162.1        +1.4
   shift          +3.8          +22.1        +143.3        +3.6
   shift_aligned  +3.8          +22.1        +143.3        +3.6
   ============== ============= ============ ============= ============

Flat and hierarchical timing agree within 1.5 ps on the worst setup paths
(func +13.5 against +15.0 at SS, shift +3.8 against +3.8) and read hold at
FF 0.4 to 0.5 ps better flat (func +1.8 against +1.3, capture +1.4 against
+1.0).

.. table:: Clock skew, spread of propagated arrival over every register of the clock (ps)

   ============ ========== ========== ===================================
   clock        SS         FF         derated, common path removed, SS/FF
   ============ ========== ========== ===================================
   clk          68.6       46.5       137.5 / 91.7
   shift_clk0   47.5       37.8       114.9 / 83.6
   shift_clk1   35.4       30.5       109.5 / 74.9
   shift_clk2   36.0       31.3       109.7 / 75.2
   shift_clk3   36.2       28.2       79.8 / 53.6
   apb_clk      2.0        1.9        6.5 / 4.7
   test_wrck    0.4        0.2        3.0 / 1.9
   ============ ========== ========== ===================================

SLVT share: 24.7% tile, 20.8% top, 24.2% block (at most 32%). Hold-buffer
area: 6.70% tile (3,064 cells), 3.42% top, 6.34% block (under 8%).

What this run did not do
------------------------

* The reroute rounds of the top's closure stage did not run (its first
  detailed route was clean).
* The IR figure of the whole block at 1.25 times the power (the drops of
  both levels added) was not worked out for this run; the integration notes
  keep that of runs tile-11 and top-17.
* No release run (``--release``) was made of either level.
