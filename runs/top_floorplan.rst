Top floorplan and placement
===========================

``rip_top`` is built with the eight tiles as fixed macros. In the runs
recorded here their views came from the placed tile. ``flow/rip_top/floorplan.tcl`` places
the tiles and every port by query, ``flow/rip_top/pdn.tcl`` builds the grid
and ``flow/rip_top/bumps.tcl`` writes the bump feed points. The die is
562.14 um by 95.58 um, and the core keeps 0.27 um from the north and south
edges and 0.54 um from the others.

.. table:: Tile placement

   ========= ============ =========== ==============
   instance  orientation  x (um)      y (um)
   ========= ============ =========== ==============
   u_tile0   R0           3.240       6.480
   u_tile1   R0           65.340      6.480
   u_tile2   R0           127.440     6.480
   u_tile3   R0           189.540     6.480
   u_tile4   MY           314.298     6.480
   u_tile5   MY           376.398     6.480
   u_tile6   MY           438.498     6.480
   u_tile7   MY           500.598     6.480
   ========= ============ =========== ==============

``place_macro`` moves the mirrored tiles 18 nm east of the requested
position, so that their pins fall on the routing tracks. Neighbouring tiles
are 1.62 um apart, too narrow for a row, and the centre region between
``u_tile3`` and ``u_tile4`` is 64.28 um wide. ``u_tile0`` stands 3.24 um from
the west edge, to leave room for the wires of the APB and test ports, and
``u_tile7`` ends 1.06 um from the east edge. Rows run to the tiles' north
and south edges with no halo, which leaves 23 rows (6.21 um) in the south
band and 21 rows (5.67 um) in the north band.

Link ports stand on M5 right above the tile pin that they feed, crossbar
ports right below theirs. The 768 exchange ports lie under the centre on M5
and M7, each output's delta beside its input, about 12.5 ports per um where
the two layers offer 18 slots per um, with ``clk``, ``rst_n`` and
``cnt_rst_n`` in a 3 um gap in the middle. APB ports are on the west edge at
the height of the north band and test ports at the height of the south band,
on M4 and M6.

The grid has M1 and M2 rails, M7 straps (0.544 um at a 10.8 um pitch), M8
straps (1.6 um at 10.8 um) and M9 straps (1.6 um) in pairs 4 um either side
of every bump column and midway between them. The tiles' M6 pins meet the M7
straps through V6 cuts at a 0.078 um pitch. The bumps form a 12 by 2
checkerboard at 45 um, and ``power_sources.toml`` in the top's results folder
lists three feed points a bump on the M9 strap of its net, 36 for each net.
``make top-bumps`` copies it to ``flow/rip_top/power_sources.toml``, where
the sign-off configuration can read it.

First attempt
-------------

The first floorplan stopped in the macro placer, which ORFS runs whenever a
design has macros:

::

   [INFO MPL-0062] Found fixed macro u_tile0.
   [ERROR MPL-0006] Found macro that does not fit in the core.

Its default halo of 10 um around an 83.16 um tile does not fit the 95 um core.
With ``MACRO_PLACE_HALO = 0 0`` it finds only fixed macros and leaves them:

::

   [INFO MPL-0017] No unfixed macros.
   [INFO MPL-0013] Skipping macro placement.

West ports
----------

With the APB and test ports spread over the whole west edge, a trial global
route of the placed top (``make top-congestion``) overflowed beside
``u_tile0``. The 3.24 um margin there could not take the wires that climb
from the ports to the bands, and the router took the rest over the tile,
where M2, M4 and M6 have no capacity. 651 of the reported boxes were over
``u_tile0``, for example the scan output retiming flops in the south band
driving their port buffers 20 um up the margin. Moving the APB ports to the
height of the north band and the test ports to that of the south band,
alternating M4 and M6, removed almost all of it.

.. table:: Trial global route of the placed top

   ======== ==================== ====================
   layer    overflow, spread     overflow, at bands
   ======== ==================== ====================
   M2       325                  2
   M3       234                  2
   M4       69                   3
   M5       50                   2
   M6       1                    5
   M7       10                   0
   total    689                  14
   ======== ==================== ====================

The 14 that remain lie in four boxes at the south-east corner of ``u_tile2``
(x 186.4 to 187.5 um, y 6.3 to 8.0 um).

Tile views
----------

The tile views were written from the placed tile, one corner a session.
With no clock tree yet, the tile's clock pin drives
its 3,892 flops and 142 gates on one net, and ``write_timing_model`` gave
that net's delay as the tile's clock tree path (1,683.6 ps minimum and
3,249.2 ps maximum at SS). Every path into a tile then failed at the top:

::

   882.0 ^ u_tile5/clk (rip_tile)
   -1683.6 -801.6   macro clock tree delay
   -258.5 -1060.0   library setup time
   ...
   -1432.2   slack (VIOLATED)

The top is timed with ideal clocks at this stage, so for the next two runs
the clock tree path of the three views was written as zero. Views of a tile
with a clock tree keep the path, and the flow now takes them from the routed
tile. Those two runs used the tile of run tile-4, placed with the earlier
port budgets of the tile.

Placement and timing
--------------------

The top is timed as the tile is (``make top-timing``), with the tiles' views
and ideal clocks. With the corrected views the worst paths were the count
broadcast to the end tiles (``u_counters.count[19]`` through the
feedthroughs of three tiles to ``u_tile7/cnt_in[10]``, 10 cells) and the
retimed scan outputs on their way to the west edge. The setup repair that
the tile runs after port buffering was then added to the top as well, and
cleared all 21 failing endpoints with seven resizes.

.. table:: Top after placement

   =================================== ================ ================
   figure                              ideal-clock      with setup
                                       views            repair
   =================================== ================ ================
   worst setup slack at SS (ps)        -44.6            +12.2
   total negative setup slack (ps)     -148.2           0
   worst hold slack at FF (ps)         -4.7             -4.7
   global placement overflow           0.190            0.190
   trial global route overflow         0                0
   placed cells (taps included)        26,571           26,571
   utilization with the tiles          80.9%            80.9%
   SLVT share of cells                 19.6%            19.6%
   =================================== ================ ================

The worst setup path after repair is ``u_scan_retime.test_scan_out[80]`` to
its port, +12.2 ps over eight cells, and the count broadcast to
``u_tile7/cnt_in[10]`` has +35.5 ps. These figures hold only as long as the
tile's clock tree delay is matched by the top's, since the views are ideal. The global placer stopped at an overflow
of 0.190 rather than 0.1 because its routability mode, which counts the
tiles as full, reverted to its least congested iteration. The trial global
route of the same placement has no overflow. The floorplan check passes
every item on the placed top: routing layers M7, tiles R0 and MY and fixed,
six channels of 1.62 um, no cell in a channel, 3,741 ports on their edge and
over their tile or the centre.

.. image:: rip_top_place.png

The tiles are purple. The top's logic fills the centre, the counters
(``u_counters``, cyan) and events (``u_events``, navy) towards the exchange
ports in the south, ``u_apb`` (brown) in the north-west corner of the centre.

Not run
-------

In these runs the top's own flops were not yet swapped to scan flops or
stitched into its six chains, and the floorplan check does not yet trace the
top's chains. Clock tree, hold repair, routing, extraction and the full
sign-off have not been run at either level, and every figure above is from
placement parasitics with ideal clocks.
