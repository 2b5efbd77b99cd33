Release 1.2 rebuilt in one invocation, with release runs (runs tile-17 and top-24)
===================================================================================

Release 1.2 (runs tile-16 and top-23) was built in several invocations of
``make`` with mends between them. This run repeats it from a clean clone of
``7634c0c`` with an empty ``build/``, on the 15-core machine, in one
invocation::

   make signoff SIGNOFF_RECORD=--release

Both levels' sign-off ran with ``--release``, so every open item counts as a
failure, and the lock check compared the locked limits, which lay beside the
clone.

Timeline
--------

========= ===================================================================
time      step
========= ===================================================================
08:10     start at ``7634c0c``
08:33     tile base flow at its final database
08:56     tile closure stage and in-place SLVT stage
08:58     tile views and arrival files, one corner a session
09:16     tile sign-off of both workloads ends
09:51     top flow, closure stage and in-place SLVT stage at GDS
10:38     top sign-off and project checks end: both fail (below)
10:53     top sign-off of both workloads and the project checks again at
          ``d8838aa``, on the same databases, by the commands of
          ``make signoff``'s last two steps
11:37     end
========= ===================================================================

A fault found by this run
-------------------------

The top's sign-off and the flat timing and skew checks read
``constraints/rip_top_shift.sdc`` without ``TILE_VIEWS``, and its default
still named ``rip_tile/eco``, the tile's final variant before the in-place
SLVT stage was added. From an empty ``build/`` that folder holds no arrival
files, so the first pass stopped in every staggered-shift session::

   Error: constraints/rip_top_shift.sdc:92: couldn't open
   ".../build/flow/results/asap7/rip_tile/eco/rip_tile_slow.arrival": no such file or directory

Sign-off of the top then failed on many checks, flat timing and skew failed
on the shift sessions, and the shift budgets check found no
``effective.sdc``. ``d8838aa`` points the default at ``rip_tile/final``; the
flow sets ``TILE_VIEWS`` itself and was not affected. In the build of run
top-23 ``rip_tile/eco`` still held arrival files written before the in-place
SLVT stage existed, and those runs read them. With the final tile's arrival
files this run gives the same figures to 0.1 ps (below).

Verdicts
--------

::

   rip_tile (build/signoff_tile): SIGNOFF PASS            (--release, 29 passed, 7634c0c)
   rip_tile_shift (build/signoff_tile_shift): SIGNOFF PASS (--release, 29 passed, 7634c0c)
   rip_top (build/signoff_top): SIGNOFF FAIL               (--release, 30 passed; failed: sdc, d8838aa)
   rip_top_shift (build/signoff_top_shift): SIGNOFF FAIL   (--release, 30 passed; failed: sdc, d8838aa)
   project checks: PASS                                    (d8838aa)

The top fails at a release on the sdc ``tool:`` rows alone, which a release
run cannot leave open. They read ``[0.1908, 0.5309] ns`` on link inputs and
``[-0.2109, 0.1292] ns`` on link outputs of tiles 1 to 6 at SS, as in run
top-23; signoff is still 1.6d. ``make shift-budgets`` passes.

Figures
-------

Every figure below equals the one of runs tile-16 and top-23 to the digit
given there.

.. table:: Worst slack at sign-off (ps)

   ====================== ========== ========== ========== ==========
   mode                   tile SS    tile FF    top SS     top FF
                          setup      hold       setup      hold
   ====================== ========== ========== ========== ==========
   func                   +1.6       +3.2       +6.0       +5.3
   capture                +1.6       +3.2       +6.3       +5.2
   staggered shift        +379.9     +3.2       +8.0       +6.1
   aligned shift                                +39.6      +6.1
   ====================== ========== ========== ========== ==========

* Tile: 24,102 cells, 65.0% utilization, equiv 3,893 of 3,893 registers,
  IR drop 0.232% (4.56 mW) func and 0.238% (7.00 mW) staggered shift, 0
  router violations, DRC 0.
* Top: IR drop 1.320% (42.91 mW) and 1.357% (61.45 mW).
* Project checks: scan shift through every chain staggered, aligned and
  after CAPTURE (tile 6 of 300 and 7 of 299, top 4 of 298 and 2 of 297),
  the WIR, the four-state reset run, flat timing (setup +4.7 ps func,
  +5.0 ps capture, +7.0 ps staggered shift, +39.6 ps aligned at SS; hold
  +2.9 ps at FF), SLVT 13.1% tile, 16.4% top, 13.5% block, hold buffers
  6.63%, 3.67%, 6.31%, skew of ``clk`` 77.5 ps at SS and 48.0 ps at FF, shift
  budgets.
* Scan enable fall (``scripts/probes/scan_enable_fall.tcl`` in the sign-off
  capture sessions; flat from the flat timing): tile setup +71.0 ps at SS,
  hold +14.0 ps at FF; top +65.8 ps and +11.6 ps; flat +64.1 ps and
  +11.5 ps; the three held synchronizer SE pins +345.1 ps and +23.7 ps.

The final databases' digests differ from those of tile-16 and top-23
(``runs/databases.csv``). The earlier databases are not on this machine, so
the two were not compared file by file.

Hand-off
--------

In the same clone at ``bbb6dfb`` (clean tree, database digests of runs tile-17
and top-24 in ``runs/databases.csv``), 11:53 to 12:30:

* ``make handoff``: ``manifest: 24 files of run top-24 at bbb6dfb``.
* ``make handoff-check``: MODEL CHECK PASS on all twelve models (func and
  staggered shift at SS, TT and FF, late and early), worst difference
  -0.20 ps against the tolerance of 2 ps, early models optimistic for hold
  by at most 0.01 ps.
* ``make handoff-check-negative``: all four cases fail as they must (driving
  cell kept, +93.24 ps; late model read for hold, +91.36 ps; late model
  read for min, 3,700 misses; a GDS whose tile holds no shapes).
* ``make pin-list``: 3,741 pins, the same rows as before; only the header's
  run changed (top-24).

CI
--

Run ci-15: ``.ci/run`` from a clean clone of ``83de404`` with an empty HOME,
12:05 to 12:14, while the hand-off ran beside it: ``3 passed, 0 failed``.
