Continuous integration after the comment pass over the scripts
==============================================================

``.ci/run`` was run in a fresh clone of commit ``a2c17f0``, with an empty
``HOME`` and its own empty ``build/`` folder, while the tile's closure stage
of the clean sign-off run used 14 threads. It took 25.5
minutes and ended with ``3 passed, 0 failed``. The scripts' code is that of
the commit before the comment pass, so this run mainly shows that the SDC
files still carry a written reason for every timing exception and that the
Tcl, Make and Python files still parse.

::

   SIGNOFF PARTIAL rip_top (not signed off): 4 passed; not applicable: lock; ...
   3 passed, 0 failed
