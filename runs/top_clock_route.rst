Top clock tree, global route and first route
============================================

Runs top-7 to top-9 take ``rip_top`` from its floorplan through the clock
tree and global route with the widened tile. Run top-7 used timing views of
the tile written from its global-route database (a scratch script, not in
the repository), so that the top could start before the tile was routed.
Runs top-8 and top-9 used the views of the routed tile of run tile-7 and
share one placement; top-9 differs in the clock balancing and the global
route settings.

Floorplan
---------

With the tile 64.80 um wide and a 1.08 um margin at the east end, global
routing of run top-7 overflowed on 57 edges, all at x = 592 to 596 um:

::

   violation type: Horizontal congestion
        srcs: net:net104
        comment: capacity:0 usage:1 overflow:1
        bbox = (593.9400, 9.1200) - (594.5100, 9.6900) on Layer -

The nets were those of tie cells that hold u_tile7's outer ``ev_in`` bits,
which must reach the tile's east edge through the margin. Both ends of the
row now keep 3.24 um, and the die is 598.86 um x 95.58 um.

Clock tree
----------

``flow/rip_top/clock_tree.tcl`` runs after the tree builder. It reads the
tile's insertion delay from the slow view (midway between the shortest and
longest tree path), brings each tile's clock pin and the top's registers to
one arrival with BUFx4 buffers, and then repairs timing.

The first trial showed two faults of the script as it stood:

* The builder balanced the clock control registers with the deepest gated
  branch, about 670 ps, while the clock gates whose enables they drive sat
  at about 235 ps. The gate enable missed setup by 98 ps. Each enable
  register is now clocked from its own gate's clock net.
* The two tiles of one pair gate sit at opposite ends of the row. The
  builder gave u_tile2 and u_tile5 arrivals 62 ps apart under one gate, so
  balancing at the gate could not work. Each tile pin is now delayed alone.

The builder also clones the pair gates of tiles 0 and 7, 1 and 6, and 2
and 5, so that each tile has a gate nearby (``clonenet_1_u_clkctl.pair[0]
...``). A ``dont_touch`` on the gates did not stop that, and it stopped the
repair after global route from buffering a clone's enable (RSZ-3006), so it
was removed again. Run tile-8 was built while the flag was still in
``flow/post_cts.tcl``.

.. table:: Late clock arrival at SS with placement parasitics (runs top-8 and top-9)

   ============== ========= ======== ======== ======== ======== ======== ======== ======== ========
   step           top regs  u_tile0  u_tile1  u_tile2  u_tile3  u_tile4  u_tile5  u_tile6  u_tile7
   ============== ========= ======== ======== ======== ======== ======== ======== ======== ========
   tree           514.3     603.3    619.8    646.9    713.8    713.4    633.1    598.2    586.4
   top-8          710.0     724.7    719.0    724.7    713.8    713.4    711.1    719.4    729.2
   top-9          731.0     724.7    719.0    724.7    713.8    713.4    711.1    719.4    729.2
   ============== ========= ======== ======== ======== ======== ======== ======== ======== ========

Tile figures include the tile's mean insertion delay (195.3 ps). The top
registers were first balanced to 710.0 ps, just below the latest tile. The
port budgets count from the mean arrival of the top's registers, and a tile's
own budgets from the mean of its registers, so every tile input then saw its
data up to 19 ps early. The post-tree repair needed 3,763 hold buffers. With
the top registers brought level with the latest tile it needed 2,816, of
which 315 chains end at ``link_data`` and ``link_crc`` pins. The spread of
the branches is 17.6 ps, and the tile's own tree adds 51 ps (the shortest and
longest paths of its slow view, 169.7 and 220.8 ps).

Global route
------------

In run top-8, thirty rounds of the global router left a dozen overflowing edges in the
south band at x = 261 to 266 um, the corner of the centre region under
u_tile3's east edge, where exchange, crossbar and scan wires meet counter
logic. With fifty rounds (run top-9) the router reached no overflow:

::

   M2              384428        154484           40.19%             0 /  0 /  0
   M4              378381        165305           43.69%             0 /  0 /  0
   M7              217216          5186            2.39%             0 /  0 /  0
   Total          1989988        600713           30.19%             0 /  0 /  0

Timing on the global routes was far worse than after the tree. In run
top-8, 3,791 endpoints failed, the worst by 1.06 ns, and the repair had not
converged after twenty minutes, so it was stopped. Timed without repair, the worst
path starts at ``u_counters.count[119]``, a flop that the placer put in the
south band at (232, 3) um under u_tile3, 40 um from its loads in the centre
region. Its net and the nets of its neighbours reach the centre through the
crowded band, with slews of up to 900 ps:

::

   7  103.1  901.9  200.7 1398.1 v u_counters.count[119]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   6    7.2  171.3 1507.7 2905.8 v _20696_/Y (AND2x2_ASAP7_75t_SL)
   worst slack max -1720.92
   worst slack min -232.68

The centre logic needs to be kept out of the bands under the tiles (a
region or blockages in the floorplan script), so that only port buffers,
the clock and test spine and the retiming flops stand there. That was not
done in this run. The top was routed from this global route without repair
(run top-9), so that the first sign-off run shows the whole picture.

Detailed route and sign-off
---------------------------

The detailed router ran 64 passes in 79 minutes on 6 threads and left one
violation, a short on M6 between ``xchg_delta_in[415]`` and
``xchg_delta_in[417]`` under the centre region. Fill, the final report and
the GDS followed (``do-finish do-gds``). ``signoff run
signoff/rip_top.toml --record`` was then run whole, with the tile views of
run tile-8.

::

   fail setup/func/SS: -1.5005 ns (at least 0), u_counters.count[104]$_SDFF_PP0_/QN to u_counters.count[101]$_SDFF_PP0_/D; 1655 of 8519 endpoints miss
   fail hold/func/SS: -0.23763 ns (at least 0), xbar3_req_ready[2] to u_tile3/xbar_req_ready[2]; 704 of 8494 endpoints miss
   fail slew/func/SS: 788 pins over; worst place6188/A 3.286 ns (at most 0.32)
   fail shorts: 1 shorts: xchg_delta_in[415] to xchg_delta_in[417]
   fail drop/VDD: 41.929 % (at most 1.8), 294 mV at wire6876 (176.256, 6.48)
   fail drop/VSS: 2.0504 % (at most 1.8), 14.4 mV at hold9733 (398.493, 6.21)
   fail shorts: 9 shorts: VDD to the obstruction of u_tile0 on M2 at 35.640 6.484 um, ...
   fail synth/test=workload: ... rip_tile_events.v:120: Assertion failed in rip_top_tb.dut.u_u_tile3.u_events

The causes, as far as they were read:

* Timing and slew follow from the placement of counter logic in the south
  band and from the missing repair after global route (see above).
* Both supply failures sit at y = 6.48 um, the lower edge of the tiles. The
  followpin rail of the top row of the south band lies on that edge, touches
  the tiles' M2 obstruction (the nine shorts) and reaches the straps only at
  its ends, so cells in that row (the clock buffer ``wire6876`` among them)
  see a 294 mV drop. A row halo under the tiles, or straps that reach the
  band's rails, is needed.
* The gate-level runs start from random register values. The tiles stay RTL
  in the top's runs, and the assertion on the tile's departure queue fires
  before the tile's first clear. The RTL is frozen and the guarded assertion
  waits as a pending change with this failure as its reason.

The project checks on these databases are in ``tests/README.rst``: the scan
shift passes on the final netlists, flat timing and the clock skew across
both levels fail (the core clock spreads over 955 ps with extracted
parasitics).

The DRC deck (on 120 of the die's 600 windows) and the clock checks ended
after the other checks:

::

   fail rule/V6.S.1-2-3: 18587 of 'Min. spacing between V6 : 45nm' at (327.44, 5.13) in rip_top ...
   fail port_skew/func/SS/clk: 0.31046 ns (at most 0.04545), u_clkctl.test_shift_phase$_DFF_P_/CLK at 0.7607, mean 1.071
   fail slew/func/TT: 1294.1 ps (at most 60), u_clkctl.gate_enable[3]$_DFF_P_/CLK
   SIGNOFF FAIL rip_top (not signed off): 20 passed; failed: gatesim, routing, ir, drc, lvs, slack, clocks, electrical, levels

The V6 markers come from the top's own grid, whose M2 to M7 connection has
no cut pitch (only the macro grid's M6 to M7 connection has one). The slew at
``gate_enable[3]`` comes from moving its clock pin onto its gate's clock net
without a buffer, where the register lies far from that net. Mutants at the
top were 26 of 30 and 19 of 20 (control), coverage 100% of lines and 99.4% of
branches.
