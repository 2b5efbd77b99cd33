Pin order
=========

The block outline is 598.86 um x 95.58 um with its origin at the south-west
corner. The eight tiles stand in one row 6.48 um above the south edge. Tiles
``u_tile0`` to ``u_tile3`` are placed at R0 from the west, and ``u_tile4`` to
``u_tile7`` are mirrored (MY) east of the centre region, which holds the top's
own logic between x = 267.30 um and x = 331.56 um. Every link and crossbar pin
of the block is placed on the track nearest to the matching pin of its own
tile, so the PCS and the crossbar see each tile's bus directly above or below
that tile.

The pin list (``doc/pin_list.csv``) gives every signal pin with its
direction, layer, edge and centre, and is written from the final database by
``make pin-list``. The positions below are from the rip_top database of run
top-11. The pin lists written from runs top-14, top-16 and top-17 (the final
database) hold the same positions, since the floorplan places the pins and no
later stage moves them. Where the two differ, the list holds.

.. table:: Tile outlines

   ====================== ============ =============== ===============
   tile                   orientation  x from (um)     x to (um)
   ====================== ============ =============== ===============
   ``u_tile0``            R0           3.24            68.04
   ``u_tile1``            R0           69.66           134.46
   ``u_tile2``            R0           136.08          200.88
   ``u_tile3``            R0           202.50          267.30
   ``u_tile4``            MY           331.56          396.36
   ``u_tile5``            MY           397.98          462.78
   ``u_tile6``            MY           464.40          529.20
   ``u_tile7``            MY           530.82          595.62
   ====================== ============ =============== ===============


North edge
----------

The north edge carries the eight links, each above its own tile, on M5 only.
The pins of tile *i* follow the tile's own pin order, which runs from west to
east for tiles 0 to 3 in the order ``link{i}_valid``, ``link{i}_vc[0:1]``,
``link{i}_head``, ``link{i}_tail``, ``link{i}_data[0:127]``,
``link{i}_crc[0:31]``, ``link{i}_credit[0:3]`` and ``link{i}_up``, with bit 0
of each bus at its west end. Tiles 4 to 7 are mirrored, so the same order runs
from east to west and bit 0 of each bus is at its east end. Neighbouring pins
are 0.384 um apart in most places, and never closer than 0.336 um or farther
than 0.432 um within a tile, because every pin takes the M5 track (0.048 um
grid) nearest to its tile pin.

.. table:: North edge port groups, x range in um (pin count)

   ====== ===================================== ======================== ======================== =============================
   tile   ``valid``, ``vc``, ``head``, ``tail`` ``data``                 ``crc``                  ``credit``, ``up``
   ====== ===================================== ======================== ======================== =============================
   0      3.852 to 5.388 (5)                    5.724 to 53.484 (128)    53.916 to 65.580 (32)    65.916 to 67.452 (5)
   1      70.284 to 71.772 (5)                  72.156 to 119.916 (128)  120.300 to 131.964 (32)  132.348 to 133.836 (5)
   2      136.716 to 138.204 (5)                138.588 to 186.348 (128) 186.732 to 198.396 (32)  198.780 to 200.268 (5)
   3      203.100 to 204.636 (5)                204.972 to 252.780 (128) 253.164 to 264.828 (32)  265.164 to 266.700 (5)
   4      394.236 to 395.772 (5)                346.092 to 393.900 (128) 334.044 to 345.708 (32)  332.172 to 333.708 (5)
   5      460.668 to 462.156 (5)                412.524 to 460.284 (128) 400.476 to 412.140 (32)  398.604 to 400.092 (5)
   6      527.100 to 528.588 (5)                478.956 to 526.716 (128) 466.908 to 478.572 (32)  465.036 to 466.524 (5)
   7      593.484 to 595.020 (5)                545.388 to 593.148 (128) 533.292 to 544.956 (32)  531.420 to 532.956 (5)
   ====== ===================================== ======================== ======================== =============================

No pin is placed on the north edge above the centre region.


South edge
----------

The south edge carries the crossbar ports of each tile below that tile, on
M5, and the counter exchange with the clock and resets below the centre
region. The crossbar pins of tile *i* run from west to east for tiles 0 to 3
in the order ``xbar{i}_req_valid[0:3]``, ``xbar{i}_req_port[0:23]``,
``xbar{i}_req_ready[0:3]``, ``xbar{i}_valid``, ``xbar{i}_vc[0:1]``,
``xbar{i}_head``, ``xbar{i}_tail``, ``xbar{i}_port[0:5]``, ``xbar{i}_nonmin``,
``xbar{i}_crc_err`` and ``xbar{i}_data[0:127]``, with bit 0 of each bus at its
west end, and from east to west for the mirrored tiles 4 to 7. Neighbouring
pins are 0.288 um or 0.336 um apart. The tile keeps its scan pins on the same
edge, a pair about every 4.7 um, and its clock, reset, scan enable and
``tile_id`` pins after ``data[34]``, so the crossbar pins leave gaps of about
0.9 um at each scan pair and of 2.8 um at the clock. These tile pins are
connected inside the block and have no block pin.

.. table:: Crossbar port groups, x range in um (pin count)

   ====== ============================================= ========================================= ========================
   tile   ``req_valid``, ``req_port``, ``req_ready``    ``valid``, ``vc``, ``head``, ``tail``,    ``data``
                                                        ``port``, ``nonmin``, ``crc_err``
   ====== ============================================= ========================================= ========================
   0      4.188 to 15.084 (32)                          15.372 to 19.788 (13)                     20.076 to 67.116 (128)
   1      70.620 to 81.516 (32)                         81.804 to 86.172 (13)                     86.460 to 133.548 (128)
   2      137.004 to 147.948 (32)                       148.236 to 152.604 (13)                   152.892 to 199.932 (128)
   3      203.436 to 214.332 (32)                       214.620 to 219.036 (13)                   219.324 to 266.364 (128)
   4      384.540 to 395.436 (32)                       379.836 to 384.252 (13)                   332.508 to 379.548 (128)
   5      450.924 to 461.868 (32)                       446.268 to 450.636 (13)                   398.940 to 445.980 (128)
   6      517.356 to 528.252 (32)                       512.700 to 517.068 (13)                   465.324 to 512.412 (128)
   7      583.788 to 594.684 (32)                       579.084 to 583.500 (13)                   531.756 to 578.796 (128)
   ====== ============================================= ========================================= ========================

The exchange pins of counter *k* are kept together, the five bits of
``xchg_delta_out[5k+4:5k]`` followed by the seven bits of
``xchg_delta_in[7k+6:7k]``, and the counters follow each other from west to
east. Counters 0 to 31 lie in the west half of the centre region and counters
32 to 63 in the east half. Within a half the pins alternate between M5 and M7,
starting on M5, and each layer's pins are spread evenly over its own tracks,
leaving out every track under an M7 power strap or within 0.15 um of one,
since a pin there cannot be reached past the strap's vias. Pins on one layer
are 0.096 um to 0.192 um apart, with a gap of about 1 um at each strap, and
the twelve pins of one counter span about 0.7 um, or up to 2.5 um where a
strap falls among them. The clock and core resets sit in the 3 um gap between
the halves on M5.

.. table:: Exchange, clock and reset pins

   ================================== ======= ======================= ===========
   pins                               layers  x range (um)            pin count
   ================================== ======= ======================= ===========
   counters 0 to 31                   M5, M7  267.804 to 297.936      384
   ``clk``                            M5      298.284                 1
   ``rst_n``                          M5      299.484                 1
   ``cnt_rst_n``                      M5      300.636                 1
   counters 32 to 63                  M5, M7  300.944 to 331.068      384
   ================================== ======= ======================= ===========

Counter 0 spans 267.804 um to 268.496 um and counter 63 spans 330.384 um to
331.068 um.


West edge
---------

The APB and test pins are on the west edge on M4 and M6, alternating between
the two layers. The APB group lies in the north band, from y = 85.644 um to
y = 95.248 um, and the test group in the south band, from y = 0.300 um to
y = 7.452 um, with ``test_wrck`` lowest. The pin list gives each position.


Supply pins
-----------

VDD and VSS are brought in from the bumps, which stand on a 45 um grid with
VDD and VSS alternating. The abstract view gives one supply pin for each bump,
a 12 um square on the M9 strap of that bump's net and on the M8 straps of the
same net under it, centred on the feed points of the IR analysis. The signal
pin list does not include them.
