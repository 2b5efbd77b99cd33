Tile clock tree and routing
==========================

``rip_tile`` is taken from its placed database (run tile-4) through the
clock tree, repair, global and detailed routing, fill and GDS with
``make tile-final``. The figures below are the flow's own, from placement
or global-route parasitics. Sign-off figures are in the sign-off record.

Clock tree
----------

The tree is built with ``set_wire_rc -clock -layer M5`` (``flow/clock_rc.tcl``),
since the platform's clock wire estimate is about three times M5's
resistance. Buffers are BUFx4, BUFx8 and BUFx12 in SLVT, and sinks are
clustered by 16 within 20 um. The builder put the 142 clock gates on one
tree and the 986 flops clocked directly by ``clk`` on another, built a tree
of depth 3 under every gate and added 13 delay buffers to balance the two
kinds of branch. It took 26 s.

.. table:: Clock arrival at the tile's 3,892 registers, placement parasitics

   ======= ======== ======== ======== ========
   corner  minimum  median   maximum  spread
   ======= ======== ======== ======== ========
   SS      214.5    236.2    249.5    35.0
   FF      128.8    139.1    150.7    21.9
   ======= ======== ======== ======== ========

Times are in ps, each the mean of the early and late arrival. The earliest
registers are route table entries (222.7 ps at SS) and some buffer entries.
The configuration, control, event and route registers, which hold most of
the port paths, all lie between 237 and 250 ps.

Repair after the tree
---------------------

``SKIP_CTS_REPAIR_TIMING`` is set, and ``flow/post_cts.tcl`` reads the SDC
again with ``clock_tree_built`` set, so that the port delays count from the
registers' mean arrival, then repairs setup and hold and legalises. The
hold margin is 6 ps on top of the SDC's 8 ps uncertainty, for the 4 to 6 ps
by which flat timing reads hold inside a block worse than the block alone.

::

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   final |  1 |  2 |  0 |  0 |  0 | -0.0% |  9.640 |  0.0 |  0.0 |  0 | u_buffer.u_output_gate.u_icg/ENA
   [INFO RSZ-0046] Found 1943 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2201 hold buffers.

The one setup miss was the enable of the output register's clock gate
(-97.7 ps), which the tree makes earlier than the flops. Nearly all hold
misses were shift paths, where a flop's QN drives the next flop's SI
directly and the tree puts the two up to 35 ps apart (worst -62.2 ps,
``u_control.reset_age[3]/SI``). The hold buffers added 5.2% to the cell
area. After global route the tile holds 2,290 of them, 166.9 um2 or 5.1% of
the cell area, within the 8% that the specification allows.

Global route
------------

The stock layer adjustment of 0.25 was kept. Global routing took 7 s and
left no overflow. The repair that follows it added 89 hold buffers and one
resize.

.. table:: Global route usage

   ====== ========= ========= ======== ==========
   layer  resource  demand    usage    overflow
   ====== ========= ========= ======== ==========
   M2     112,844   56,937    50.5%    0
   M3     172,538   85,060    49.3%    0
   M4     132,474   62,844    47.4%    0
   M5     127,177   19,816    15.6%    0
   M6     81,060    25,316    31.2%    0
   ====== ========= ========= ======== ==========

At global route the worst setup slack at SS was +0.5 ps with no failing
endpoint, the worst hold slack at FF +6.0 ps, and the cell area 3,272.7 um2
(67.1% of the core).

Detailed route
--------------

Detailed routing (M2 to M6, with M1 for pin access) was still running when
work on this run stopped, so no routed tile, GDS, tile views or sign-off run
exists yet. The violation count fell over the first four passes. The first
three took 25, 40 and 34 minutes on a machine shared with other jobs (about
7.5 of the 8 threads busy), and the fourth 23:

::

   [INFO DRT-0199]   Number of violations = 8691.
   [INFO DRT-0199]   Number of violations = 1360.
   [INFO DRT-0199]   Number of violations = 1149.
   [INFO DRT-0199]   Number of violations = 70.

After the first pass most markers were end-of-line keep-out and shorts on
M2 (2,505 and 732) and spacing on M3 (715). After the third, 354 M2
end-of-line keep-out and 249 M3 spacing markers were left. The fifth pass
had 36 left at 40% of the tile.

Note that the utilization after the tree and hold repair (67.1% of the core)
is eleven points over the 56% target, and the 2,290 hold buffers are mostly
on the scan shift paths. Global routing used M2 to M4 at about half and M5
at 16%. A lower placement density or larger layer adjustments on M2 and M3
would likely shorten detailed routing, but neither was tried.

Not run
-------

Fill, the final report, GDS, the tile's timing views and ``signoff run``
were not reached. The routed database will be
``5_route.odb`` in the tile's results folder once the router ends. The tile
placement in that folder was rebuilt at 08:22 for run tile-5, after this
clock tree was built from the tile-4 placement, so ``make tile-final`` will
start again from the clock tree.
