Continuous integration after the clean run of tile-14 and top-21
================================================================

``.ci/run`` was run in a fresh clone of commit ``9b939d2``, with an empty
``HOME`` and its own empty ``build/`` folder, on an otherwise idle machine.
It took about 13 minutes (03:42 to 03:55) and ended with ``3 passed, 0
failed``. Against run ci-9 (commit ``6dd8657``) the commits change the
tile's and the top's closure stages, the top's floorplan and grid step, a
probe script and the records. The test command runs the tile through
placement and the top through synthesis with their checks and early
sign-off, so it reads none of the flow changes; this run shows that the
lock, design, bench, coverage, mutants, the tile through placement, the
floorplan check with its failing case (``MAX_ROUTING_LAYER M7``, which
fails as it must) and the early sign-off of both levels still pass.

::

   SIGNOFF PARTIAL rip_tile (not signed off): 4 passed; not applicable: lock; ...
   SIGNOFF PARTIAL rip_top (not signed off): 4 passed; not applicable: lock; ...
   3 passed, 0 failed
