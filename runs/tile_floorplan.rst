Tile floorplan and its check
============================

The tile die of 60.48 um by 83.16 um lies on the placement grid as given,
1,120 sites of 0.054 um by 308 rows of 0.27 um, so it was not adjusted. The
core keeps 0.54 um from each edge, which leaves 1,100 sites by 304 rows
(4,876 um2). ``flow/rip_tile/floorplan.tcl`` places all 1,355 ports by
query, ``flow/rip_tile/pdn.tcl`` builds the grid, and
``scripts/check_floorplan.tcl`` holds the placed database to the targets
(``make tile-check``).

.. table:: Ports by edge

   ====== ======= ===== ========================================================
   edge   layer   ports contents
   ====== ======= ===== ========================================================
   north  M3      170   ``link_*``
   south  M3      205   ``xbar_*``, ``clk``, ``rst_n``, ``test_se``, ``tile_id``,
                        a ``test_scan_in`` and ``test_scan_out`` bit at each end
                        of every chain's column
   east   M4      497   ``cnt_in``, ``cfg_in``, ``ev_out``, ``rd_out``
   west   M4      483   ``cnt_out``, ``cfg_out``, ``ev_in``, ``rd_in``
   ====== ======= ===== ========================================================

East and west share one set of 497 heights, so bit *k* of ``cnt_in`` faces
bit *k* of ``cnt_out`` (likewise ``cfg``, ``rd``, and ``ev_out`` against
``ev_in`` for *k* below 42) and a mirrored neighbour meets each bit on a
straight M4 wire. ``ev_out[55:42]`` has no partner on the west edge.

Utilization
-----------

The floorplan was sized for 56%. The synthesized netlist fills 53.7% of the
core, and the swap to scan flops adds 0.073 um2 to each of the 3,892 flops.

.. table:: Tile utilization

   ================================== ========= ============
   netlist                            area      utilization
   ================================== ========= ============
   synthesized                        2,619 um2 53.7%
   scan flops                         2,903 um2 59.5%
   with taps and end caps             2,929 um2 60.0%
   placed, with buffers and repair    2,935 um2 60.2%
   ================================== ========= ============

The placed tile is 4.2 points above the plan. The check accepts 56% within
5 points, so it passes, but the floorplan leaves less room for the clock tree
and hold buffers than was planned. Holding 56% with scan needs a core of
about 5,240 um2, for example 330 rows (89.1 um die height) at the present
width, which would make the block about 101.5 um tall. That is a change to
the plan and has not been made.

Check results
-------------

On the placed tile every item passes: routing layers (``MAX_ROUTING_LAYER``
and the database both M6, as the locked limits give), no signal pin above
M6, ``check_placement`` and ``check_power_grid`` on VDD and VSS clean, every
cell supply pin on its net, SLVT 23.7% of 20,228 cells, all ports on their
edge, 483 bundle pairs at equal heights, 3,892 scan flops with their enable
driven from ``test_se`` and on 13 chains of 299 and 300.

The check was also run with a wrong setting on the command line, as CI
does, and failed as it should:

::

   $ make tile-check SETTINGS='MAX_ROUTING_LAYER=M7'
   FAIL  routing_layer_setting        MAX_ROUTING_LAYER M7, target M6
   ok    routing_layer_database       database top layer M6
   ...
   1 failed
   make: *** [Makefile:66: tile-check] Error 1

``make ci`` from an empty build folder took 17.0 minutes on 8 threads: 10.8
for the tile from synthesis to detailed placement (global placement 2.7,
resizing and repair 1.8, detailed placement 1.6), 2.2 for the top's
synthesis, then the check, its failing case and the early sign-off of both
levels, each with SIGNOFF PARTIAL and no failed item. The bench and sign-off
groups of CI come on top of that.

.. image:: rip_tile_place.png

The picture shows the placed tile, north up, coloured by unit: ``u_buffer``
red, ``u_route_table`` olive, ``u_route`` grey, ``u_events`` pink,
``u_config`` purple, ``u_control`` brown, the tile's own logic blue, port
buffers orange and taps green.
