Routed tile and its first sign-off run
======================================

Run tile-7 takes ``rip_tile`` from synthesis to GDS at the widened outline
(64.80 um x 83.16 um) with ``make tile-final``, and run ``signoff run
signoff/rip_tile.toml`` on the result. The synthesized netlist, RTL and
constraints are those of commit ``b926d05``; the flow is that of ``897e2db``.

Floorplan and placement
-----------------------

The tile was widened from 60.48 um to 64.80 um so that placed cells fill
56% of the core, as the floorplan section of the specification derives.

.. table:: Placement, before and after the wider outline

   ======================== ============ ============
   figure                   tile-5       tile-7
   ======================== ============ ============
   core area                4,875 um2    5,230 um2
   placed cells             20,137       20,129
   placed cell area         2,926 um2    2,927 um2
   utilization              60.0%        56.0%
   SLVT share               21.6%        21.6%
   ======================== ============ ============

Clock tree, global and detailed route
-------------------------------------

The post-tree repair inserted 2,089 hold buffers (4.9% of the area) and
brought setup to +0.4 ps with placement parasitics. Global route, with the
per-layer adjustments of ``flow/route_layers.tcl`` (M2 0.45, M3 0.35, M4
0.25, M5 and M6 0.15), left no overflow. Its repair added 109 hold buffers,
and left setup at +0.04 ps and hold at the 6 ps margin. M5 still carries
only 17% of its tracks, M2 to M4 about half.

::

   M2               86626         46585           53.78%             0 /  0 /  0
   M3              154104         77238           50.12%             0 /  0 /  0
   M5              151951         26434           17.40%             0 /  0 /  0

The detailed router took 64 minutes on 8 threads and ended clean:

.. table:: Detailed-route violations after each pass

   ====== ========= =========
   pass   tile-6    tile-7
   ====== ========= =========
   1      8,691     7,722
   2      1,360     1,045
   3      1,149     821
   4      70        16
   5      (stopped) 2
   6                0
   ====== ========= =========

Sign-off
--------

The whole run took 17 minutes with four jobs and ended ``SIGNOFF FAIL``:
23 checks passed, and gatesim, slack, electrical and record failed.

.. table:: Sign-off figures of run tile-7

   ============================== ===================================
   figure                         value
   ============================== ===================================
   setup WNS, func and capture    -5.2 ps at SS (7 of 684 output
                                  endpoints, TNS -16.7 ps), +53.4 ps
                                  at FF
   setup WNS, shift               +379.0 ps at SS, +474.1 ps at FF
   hold WNS, every mode           +1.0 ps at FF, +17.8 ps at SS
   clock skew                     41 ps, latency 226 ps at SS
   IR drop                        0.18% (limit 0.6%)
   DRC and LVS                    0 violations, LVS clean
   utilization after routing      62.4%, 3,236 um2 of cells
   power                          4.46 mW (workload)
   coverage                       100% lines, 99.1% branches
   mutants                        100%, control 100%
   ============================== ===================================

The failures and their fixes:

* ``slack``: ``output_setup/func/SS -0.005194 ns, cnt_in[183] to
  cnt_out[183]; 7 of 684 endpoints miss``. The count feedthroughs lost 5 ps
  between global and detailed route. The tile's repair now keeps a setup
  margin of 10 ps (``SETUP_SLACK_MARGIN``).
* ``electrical``: ``port_buffers: 113 ports meet logic with no buffer or
  pad between``. These are the 50 feedthroughs of ``cfg`` bits 24 to 31 and
  of ``ev``, which are bare wires in the RTL, and the 13 chain outputs, which
  the stitch script connected straight to the last flop. Both now get a
  buffer (``flow/feedthrough.tcl``, ``scripts/scan_stitch.tcl``).
* ``gatesim``: every run failed on both netlists with ``traffic did not
  drain``. The same failure appeared on the RTL with random initial values,
  which only the gate-level runs use. The bench's allocator left its mask of
  held VCs uninitialized, so under random values it granted nothing; the mask
  is now cleared at construction. The shift run still fails on the RTL with
  random initial values and on the routed netlist; that cause is open.
* ``record``: ``runs/signoff.csv`` has no row yet, which a run with
  ``--record`` writes.

Not checked here
----------------

The timing views written from this run (``make tile-views``) served the top
placement and clock tree of run top-9. Flat timing and the scan shift
simulation were not run on this tile.

Second routed tile (run tile-8)
-------------------------------

Run tile-8 repeats the tile from its floorplan with the fixes above: a
buffer on each of the 50 feedthroughs and the 13 chain outputs, and 10 ps of
setup margin in every repair. Its post-tree repair also ran with the clock
gates set ``dont_touch``, a line of ``flow/post_cts.tcl`` that was removed
afterwards because it stopped the top's repair (see the top's record). A
rebuild from the committed scripts can therefore differ from tile-8 in the
sizes that repair gives around the clock gates.

The router needed six passes again (7,823, 1,087, 744, then 4, 4 and 0
violations). Sign-off (``signoff run signoff/rip_tile.toml --record``) ended
``SIGNOFF FAIL`` with 25 checks passed and only ``slack`` failing:

::

   fail output_setup/func/SS: -0.004684 ns (at least 0), cnt_in[352] to cnt_out[352]; 1 of 684 endpoints miss

.. table:: Sign-off figures, tile-7 and tile-8

   ============================== ============== ==============
   figure                         tile-7         tile-8
   ============================== ============== ==============
   setup WNS func, capture (SS)   -5.2 ps        -4.7 ps
   failing endpoints (SS)         7              1
   setup WNS func (FF)            +53.4 ps       +55.8 ps
   setup WNS shift (SS)           +379.0 ps      +378.0 ps
   hold WNS (FF)                  +1.0 ps        +0.7 ps
   clock skew                     41 ps          34 ps
   IR drop, workload              0.18%          0.20%
   DRC, LVS                       0, clean       0, clean
   ports without a buffer         113            0
   gate-level runs passing        0 of 18        18 of 18
   cell area                      3,236 um2      3,251 um2
   utilization after routing      62.4%          62.7%
   power, workload at TT          4.46 mW        4.45 mW
   ============================== ============== ==============

The one failing path is a count feedthrough. Its input buffer (BUFx2)
drives 18.2 fF, the internal loads and the output buffer, and the
feedthrough has 120 ps between the budgets of 560 ps and 202 ps:

::

   0.5600    0.7992 ^ input external delay
   0.0626    0.8645 ^ input325/Y (BUFx2_ASAP7_75t_L)
   0.0590    0.9235 ^ output932/Y (BUFx2_ASAP7_75t_L)
                     0.9192   data required time

An upsized input buffer on this net, as an ECO on the routed tile, is the
next step. It was not made in this run.

The IR figure covers the functional workload only. The staggered-shift
workload has no power run in the sign-off configuration yet, so its IR
drop was not measured.
