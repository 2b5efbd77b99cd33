Static IR drop of both workloads
================================

The requirements limit static drop to 3% of the supply per rail at 1.25
times the power of each workload, which is 2.4% at the workload's own power.
The drops of the two levels add, so sign-off judges the top at 1.8% and the
tile at 0.6%. This record puts the two levels together for the functional
workload (all eight ports at line rate, bench run ``workload``) and the
staggered shift workload (bench run ``shift_power``) on the final databases
of the clean ``make signoff``: the tile after its closure stage (run tile-11)
and the top after its closure stage (run top-17, commit ``87a68fd``).

Runs read
---------

No solver was run for this record. ``scripts/ir_maps.py`` reads the power
and IR results that sign-off left in its run folders: ``report.json``, the
instance voltages ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, the
solver log and the DEF of the database.

.. table:: Sign-off runs with IR results

   ============================== ======== ========= ==============================================================
   folder                         level    workload  run
   ============================== ======== ========= ==============================================================
   build/signoff_tile             rip_tile func      tile-11, whole sign-off (``signoff/rip_tile.toml``), PASS
   build/signoff_tile_shift       rip_tile shift     tile-11, whole sign-off as ``rip_tile_shift``, PASS
   build/signoff_top              rip_top  func      top-17, whole sign-off, ir and power passed; tiles counted
                                                     from build/signoff_tile
   build/signoff_top_shift        rip_top  shift     top-17, whole sign-off as ``rip_top_shift``, ir and power
                                                     passed; tiles counted from build/signoff_tile_shift
   ============================== ======== ========= ==============================================================

The maps and figures below come from:

::

   $PYTHON_EXE scripts/ir_maps.py --images runs \
     --workload func build/signoff_top build/signoff_tile \
     --workload shift build/signoff_top_shift build/signoff_tile_shift

Every solve is at the typical corner with a 0.7 V supply, fed at the 39 feed
points of each net under its bumps (top) or at the 15 M6 pin shapes of each
net (tile).

Combined figure
---------------

At the top the solver sees each tile as one instance that draws the power of
the tile's own run (8 x 4.487 mW in func, 8 x 6.875 mW in shift), and it
joins all supply pins of a tile into one node. The voltage of that node is
the top's drop at the tile's M6 pins. The tile's run takes its M6 pins as
ideal and gives the drop from them to its cells. Inside tile *i* the block's
drop is therefore the top's drop at that tile's pins plus the tile's own
drop, and the script adds the tile's worst to the worst tile copy. The
block's figure is the larger of that sum and the worst drop of the top's own
cells. Static drop is linear in the current, so the figure at 1.25 times the
power is 1.25 times the figure at workload power. The script also prints the
top's worst plus the tile's worst as a bound, although the two do not lie at
one place.

Results
-------

.. table:: Power at TT (0.7 V)

   ========================== ============ ============
   figure                     func         shift
   ========================== ============ ============
   block                      42.32 mW     60.45 mW
   eight tiles                35.90 mW     55.00 mW
   one tile                   4.487 mW     6.875 mW
   top's own cells            6.43 mW      5.45 mW
   ========================== ============ ============

.. table:: Worst static drop per rail, in percent of 0.7 V

   ================================== ======== ======== ======== ======== ========
   level                              func     func     shift    shift    limit
                                      VDD      VSS      VDD      VSS
   ================================== ======== ======== ======== ======== ========
   tile (from its M6 pins)            0.196    0.198    0.202    0.227    0.6
   top (from the bumps)               1.602    1.361    1.556    1.438    1.8
   top at the worst tile's pins       0.880    0.780    1.277    1.124
   block, combined                    1.602    1.361    1.556    1.438    2.4
   block at 1.25 times the power      2.002    1.701    1.946    1.798    3.0
   bound (top worst + tile worst)     1.798    1.559    1.758    1.665
   ================================== ======== ======== ======== ======== ========

In millivolts the combined figures are 11.21 (func VDD), 9.53 (func VSS),
10.89 (shift VDD) and 10.07 (shift VSS). Every rail meets the requirement
with a margin of 0.99 points or more at 1.25 times the power, and the top's
own drop stays within its 1.8% share on both rails in both workloads.

.. table:: Where the worst drop lies (block coordinates in um, origin at the south-west corner)

   ============ =================== ==================================================================
   rail         place               cell and region
   ============ =================== ==================================================================
   func VDD     (268.866, 8.100)    ``clkbuf_1_0_0_u_clkctl.pair[3].u_gate.gated_clk``, south-west
                                    corner of the centre region
   func VSS     (268.866, 7.830)    the same buffer
   shift VDD    (269.298, 14.040)   ``clock_repeater_1_17101``, south-west corner of the centre region
   shift VSS    (202.014, 5.670)    ``max_length7083``, south band under the channel between u_tile2
                                    and u_tile3
   ============ =================== ==================================================================

The top's worst points lie on the ``clk`` tree and the pair-gate clocks at
the south-west corner of the centre region and in the south band, about
35 um from the nearest bump of their net. Inside the tiles the block's drop
is the top's drop at the tile's pins plus the tile's own, at most 8.94 +
1.41 mV (shift VDD, u_tile6), which stays below the top's own worst. In shift
the tiles draw 53% more than in func, which raises the top's VDD drop at
their pins from between 4.5 and 6.2 mV to between 6.7 and 8.9 mV.

.. table:: Top's drop at each tile's supply pins (mV)

   ========== ======== ======== ======== ========
   tile       func VDD func VSS shift    shift
                                VDD      VSS
   ========== ======== ======== ======== ========
   u_tile0    5.42     3.93     8.22     5.97
   u_tile1    4.93     4.66     7.46     7.06
   u_tile2    4.47     4.88     6.68     7.33
   u_tile3    6.16     5.46     8.74     7.87
   u_tile4    5.77     5.42     8.27     7.87
   u_tile5    5.40     4.89     8.09     7.36
   u_tile6    5.91     5.04     8.94     7.63
   u_tile7    5.86     3.60     8.89     5.46
   ========== ======== ======== ======== ========

The script's lines for the shift workload, with sign-off's own lines that it
repeats:

::

   workload shift: test=shift_power +top_scan_length=298 (top), test=shift_power +scan_length=300 (tile), mode shift, corner TT, supply 0.700 V
     power: block 60.45 mW, tiles 55.00 mW (8 x 6.875 mW), top cells 5.45 mW
     VDD:
       tile     1.41 mV  0.202 %  (limit 0.6 %)  at clkload26 (22.950, 82.350) in the tile
       top     10.89 mV  1.556 %  (limit 1.8 %)  at clock_repeater_1_17101 (269.298, 14.040), centre region
       block   10.89 mV  1.556 %  (limit 2.4 %)  at (269.298, 14.040), centre region; x 1.25: 1.946 % (limit 3.0 %)
       sign-off, top:  1.5564 % (at most 1.8), 10.9 mV at clock_repeater_1_17101 (269.298, 14.04)
       sign-off, tile: 0.202 % (at most 0.6), 1.41 mV at clkload26 (22.95, 82.35)
   ...
   IR PASS

The maps of run top-16 were drawn twice from the same folders and came out
byte for byte the same. Those of run top-17 were drawn once.

Maps
----

Each map shows one rail of one workload at 1 pixel per um (599 x 96
pixels), north at the top. The colour runs from blue at no drop through
cyan (0.6%), green (1.2%) and yellow (1.8%) to red at 2.4% of the supply
(16.8 mV). Each pixel takes the worst instance pin that falls in it, and
inside a tile the top's drop at that tile's pins is added. The black dots are
the rail's feed points under its bumps, three to a bump, and the white cross
marks the worst point of the block.

.. image:: ir_func_vdd.png

.. image:: ir_func_vss.png

.. image:: ir_shift_vdd.png

.. image:: ir_shift_vss.png

Before and after
----------------

Runs top-9, top-10 and top-11 were read with the same script while their
folders remained. The top-9 func figures are sign-off's lines
from ``runs/top_clock_route.rst``, since that run folder was reused.

.. table:: Block drop (VDD, VSS, in %) by database

   ============ ======================== ================ ================ ================ ================ ================
   workload     top-9                    top-10           top-11           top-14           top-16           top-17
   ============ ======================== ================ ================ ================ ================ ================
   func         41.9, 2.05 (top alone)   1.482, 1.195     1.477, 1.192     1.707, 1.198     1.602, 1.361     1.602, 1.361
   shift        48.557, 2.280            1.468, 1.431     1.469, 1.430     1.731, 1.342     1.556, 1.438     1.556, 1.438
   ============ ======================== ================ ================ ================ ================ ================

The top-9 grid had a followpin rail on the lower edge of the tiles that met
the straps only at its ends (``runs/top_clock_route.rst``). With rows kept
0.54 um clear of the tiles (run top-10) the block came within its limits,
and the ECO of run top-11 moved the figures by less than 0.02 points. In run
top-14 the clock tree's repeaters at the south-west corner of the centre
region draw more (the top's own cells 6.89 mW against 6.58 mW), and VDD rose
by 0.23 points there. Run top-16 is a new build of the top from the clean
run, with a different clock tree after its closure stage, and its VDD figure
fell by 0.1 to 0.18 points while VSS rose by up to 0.16 points. Run top-17 adds 26
cells to the same top and leaves every figure within 0.001 points.

Failing cases
-------------

The script was run on five bad inputs of the top-11 runs, and each failed:

* The top-9 shift run with its tile run: ``FAIL top 48.557 % over 1.8 %``,
  ``FAIL block x 1.25 60.696 % over 3.0 %`` and ``FAIL top 2.280 % over
  1.8 %`` on VSS, ``IR FAIL``, exit 1.
* The top-11 shift run with the tile's func run: ``ERROR shift: the top ran
  mode shift at TT, the tile mode func at TT``, exit 2.
* A copy of the top-11 func run with line 40,000 of ``VDD.voltage.csv`` cut
  short: ``ERROR .../VDD.voltage.csv:40000: cannot read
  'FILLER_282_6086,VDD,M1,329.238'``, exit 2.
* The top-11 shift run with the shift run of the tile before its ECO
  (tile-8): ``ERROR shift: the top counts 54.723 mW of tiles, 8 x 6.838 mW is
  54.704 mW``, exit 2.
* A folder with no IR results (``build/signoff_top_early_check``):
  ``ERROR .../report.json: no power and ir results ('power_mw')``, exit 2.

Not checked
-----------

* Only the typical corner at 0.7 V was solved, as sign-off does. The drop at
  SS (0.63 V) and its effect on timing were not analysed.
* The top's solver joins all supply pins of a tile into one node, so the
  spread of the top's drop along a tile's pins is not seen. The tile's run
  takes every pin at the same voltage.
* The feed points are ideal. Bump, package and chip grid resistance above
  the M9 feed points is not included.
* Static drop only. Dynamic drop at the clock edges, which the staggered
  phases are there to spread, was not analysed, and the activity comes from
  runs without cell delays, so glitch power is left out.
* In the shift workload the link and crossbar inputs take new random values
  in every core cycle, more than a PCS or crossbar register on a shift phase
  would give.
