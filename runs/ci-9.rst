Continuous integration on the records of the clean run
======================================================

``.ci/run`` was run in a fresh clone of commit ``6dd8657``, with an empty
``HOME`` and its own empty ``build/`` folder, beside the top's release run
and ``make handoff``. It took 26.3 minutes and ended with ``3 passed, 0
failed``. Against run ci-8 (commit ``a2c17f0``) the commit changes the top's
closure stage, the layout picture targets and the records. The test command
runs neither of the first two, so this run shows that the lock, design,
bench, coverage, mutants, the tile through placement, the floorplan check
with its failing case and the early sign-off of both levels still pass.

::

   SIGNOFF PARTIAL rip_tile (not signed off): 4 passed; not applicable: lock; ...
   SIGNOFF PARTIAL rip_top (not signed off): 4 passed; not applicable: lock; ...
   3 passed, 0 failed
