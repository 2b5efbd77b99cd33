Tile views over input slew (sign-off run top-17v)
=================================================

Flat timing of run top-17 read the count broadcast from
``u_counters.count[436]`` into u_tile6 at +19.1 ps of setup in staggered
shift at SS, and the top's sign-off through the tile's views read the same
path at +34.5 ps, 15.4 ps better. The requirement is that the two agree
within a few ps. This record gives the cause, the change to the views
(commit ``bfa2c2d``) and the sign-off of the unchanged top-17 database with
the new views, called run top-17v here.

Cause
-----

``write_timing_model`` characterises every input of the tile at one slew,
and its tables have no input slew axis. ``scripts/tile_views.tcl`` set that
slew to the top's clock pin slew (25 ps at SS, 18 ps at TT, 13 ps at FF).
The top drives the tiles' data inputs much more slowly than that.
``scripts/probes/tile_input_slew.tcl`` on the top-17 database with
sign-off's SS extraction counts the 5,368 tile input pins as follows:

.. table:: Slew at the tile input pins of the top, run top-17, SS

   ============== ======
   slew           pins
   ============== ======
   up to 20 ps    3,797
   20 to 40 ps    168
   40 to 60 ps    143
   60 to 80 ps    102
   80 to 100 ps   240
   100 to 150 ps  666
   150 to 200 ps  102
   200 to 300 ps  6
   tie cells      144
   ============== ======

The flat path enters u_tile4 at 157 ps of slew from ``_21002_``, a NAND2x2
(the largest NAND2 of the library), and then runs through the feed-through
buffers of u_tile4 and u_tile5 into u_tile6. The view of u_tile4 took that
input at 25 ps, so the input buffer behind it, and the feed-through arc as a
whole, read early. The 1,100 or so pins above 60 ps are nearly all count and
configuration broadcast inputs and test inputs of the middle tiles, driven
by the top's counter and configuration logic.

Change
------

The view writer now runs seven times at each corner, once for each data
input slew of 6.25, 12.5, 25, 50, 100, 200 and 400 ps, with the clock pin
left at the clock slew above. From those seven models:

- each feed-through arc (the 483 arcs of ``cnt``, ``cfg``, ``ev`` and
  ``rd``) becomes a table over input slew and output load, made of the
  writer's own load tables at the seven slews;
- each setup and hold arc (602 inputs) becomes a table over the slew at the
  input, timed with the derates as before, from the worst slack of the
  paths that start at the input at each slew;
- the clock-to-output arcs and clock tree paths are the writer's, and the
  script stops if they differ between the seven models by more than
  0.01 ps, or if the models differ in anything but their values.

At the old characterisation slew the new tables hold the old values (the
hold arc of ``cnt_in[260]`` at SS reads 95.73 ps rising at 25 ps in both).
Over the range, the setup arc of that input at SS goes from -42.4 ps at
6.25 ps of slew to -17.5 ps at 400 ps, and the feed-through delay to
``cnt_out[260]`` at 11.52 fF from 106.8 ps to 129.5 ps. The three views took
about two minutes each. The LEF and the tile's arrival files did not change.

Sign-off of top-17 with the new views
-------------------------------------

The top's database is that of run top-17: its closure stage ran on the old
views, and nothing of the top was built again. Both sign-off runs of the top
were made at ``bfa2c2d`` with the new views (5 jobs each, beside the
hand-off):

::

   SIGNOFF OPEN rip_top (not signed off): 28 passed; open: sdc; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN rip_top_shift (not signed off): 28 passed; open: sdc; not applicable: lock, antenna, rebuilt, faults, record

They took 84 minutes each. Power, IR drop, clock skew, DRC and LVS read as
in run top-17 (42.32 and 60.45 mW, 1.602% and 1.556% VDD drop, 44.4 ps of
sign-off skew, DRC 0, LVS clean), since the views carry no power or layout.
The sdc item gives the same reading as before (``[0.1878, 0.5275] ns
against the mean clock arrival at SS``). It had also been run alone once more
at ``fa65886`` (``signoff run signoff/rip_top.toml --only sdc``, 65 minutes)
with the same result, so the ``tool:`` row stands.

.. table:: Top sign-off with single-slew views (top-17) and with slew-indexed views (top-17v), ps

   ============================ ====================== ======================
   item                         top-17                 top-17v
   ============================ ====================== ======================
   func setup, SS / FF          +5.4 / +163.1          +9.7 / +165.3
   func hold, SS / FF           +26.3 / +4.9           +22.4 / +2.8
   capture setup, SS / FF       +5.7 / +163.5          +10.0 / +165.7
   capture hold, SS / FF        +26.3 / +4.8           +22.3 / +2.8
   shift setup, SS / FF         +34.5 / +184.4         +20.8 / +184.4
   shift hold, SS / FF          +26.3 / +6.5           +26.3 / +6.5
   shift_aligned setup, SS / FF +53.2 / +184.4         +53.2 / +184.4
   shift_aligned hold, SS / FF  +26.3 / +6.5           +26.3 / +6.5
   ============================ ====================== ======================

TNS is 0 in every mode at every corner in both. The worst hold at FF is now
the crossbar ready inputs of u_tile0 (``xbar_req_ready[2]``, +2.8 ps), which
the top drives at about 5 ps of slew, below the 13 ps that the old fast view
assumed, so the new view asks 2 ps more hold there.

Agreement with flat timing
--------------------------

Flat timing does not read the views, so its figures of run top-17 stand for
the same databases (``make checks`` of this run gives them again below).

.. table:: Worst setup at SS, flat against hierarchical (ps)

   ================ ====== ==================== =====================
   mode             flat   sign-off, old views  sign-off, new views
   ================ ====== ==================== =====================
   func             +8.2   +5.4                 +9.7
   staggered shift  +19.1  +34.5                +20.8
   ================ ====== ==================== =====================

The hierarchical analysis now reads 1.5 ps and 1.7 ps better than the flat
one on the worst setup paths, against 15.4 ps before in staggered shift. In
func it read 2.8 ps worse before, because the outer tiles' inputs see less
than 25 ps of slew.

The new worst hold of the top was timed flat as well, with
``tests/flat_timing/load_flat.tcl`` in func at FF on the same netlists and
extraction (``report_checks -path_delay min -through`` each pin):

.. table:: Hold at FF through the crossbar ready inputs of u_tile0, func (ps)

   ===================== ====== ==================== =====================
   pin                   flat   sign-off, old views  sign-off, new views
   ===================== ====== ==================== =====================
   ``xbar_req_ready[0]`` +3.15  +4.87                +2.86
   ``xbar_req_ready[1]`` +5.04  +6.69                +4.76
   ``xbar_req_ready[2]`` +3.18  +4.85                +2.81
   ``xbar_req_ready[3]`` +3.94  +5.17                +3.46
   ===================== ====== ==================== =====================

The old fast view read these up to 1.7 ps better than flat timing; the new
one reads them 0.3 to 0.5 ps worse.

Project checks
--------------

``make checks CHECK_STAGE=6_final`` ran again on the same databases after
the func sign-off run, and every check passed with the figures of run
top-17: scan shift, four-state reset, physical (SLVT 20.9% at the top, hold
buffers 3.56%), clock skew (clk 75.3 ps at SS and 50.0 ps at FF, shift
clocks 30.9 to 41.9 ps), shift budgets, and flat timing (func +8.2 ps setup
at SS, +0.8 ps hold at FF inside the tiles; staggered shift +19.1 ps and
+0.8 ps; aligned shift +53.2 ps).

Release run and hand-off
------------------------

The top's release run at ``bfa2c2d`` (``signoff run signoff/rip_top.toml
--release -j 4``, beside the other runs) ended::

   SIGNOFF FAIL rip_top (not signed off): 29 passed; failed: sdc; not applicable: lock, antenna, rebuilt, faults

It passed slack (72 of 72 items), DRC, LVS and IR. Its only failure is the
sdc item of the pending ``tool:`` row, which a release run may not leave
open.

``make handoff HANDOFF_RUN=top-17`` built the 18 views again at ``bfa2c2d``
with a clean tree, from the top-17 database and the new tile views, and
``make handoff-check`` passed all six models::

   model check func SS: 11141 arcs compared, worst difference -0.31 ps (tolerance 2.0 ps), 0 misses
   model check func TT: 11141 arcs compared, worst difference +0.25 ps (tolerance 2.0 ps), 0 misses
   model check func FF: 11141 arcs compared, worst difference -0.18 ps (tolerance 2.0 ps), 0 misses
   model check shift SS: 11005 arcs compared, worst difference -0.31 ps (tolerance 2.0 ps), 0 misses
   model check shift TT: 11005 arcs compared, worst difference +0.25 ps (tolerance 2.0 ps), 0 misses
   model check shift FF: 11005 arcs compared, worst difference -0.18 ps (tolerance 2.0 ps), 0 misses
   MODEL CHECK PASS

What this record does not show
------------------------------

- The top was not built again from its floorplan on the new views. The
  floorplan stage depends on the tile's views, so a clean ``make`` rebuilds
  the top on them; that rebuild was not run.
- The views still take each output's load as the writer sees it, and each
  input's slew as one figure for rise and fall.
