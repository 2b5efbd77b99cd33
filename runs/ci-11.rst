Continuous integration of release 1.1
=====================================

``.ci/run`` was run in a fresh clone of commit ``e8ae36c``, with an empty
``HOME`` and its own empty ``build/`` folder, while the release's hand-off
check used two threads. It took 11 minutes (16:40 to 16:52) and ended with
``4 passed, 0 failed``. Against run ci-10 the test command also applies the
change's patches to a copy and runs lock, design and bench of both changed
levels on it, the ``control`` test included. The lock was compared with the
locked limits, which lay beside the clone.

::

   SIGNOFF PARTIAL rip_tile_change1 (not signed off): 3 passed; not run: coverage, mutants, ...
   SIGNOFF PARTIAL rip_top_change1 (not signed off): 3 passed; not run: coverage, mutants, ...
   4 passed, 0 failed

The commits after ``e8ae36c`` change only run records and documents.
