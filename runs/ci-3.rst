Continuous integration with coverage
====================================

``.ci/run`` was run in a fresh clone of commit ``f3c36f5``, with an empty
``HOME`` and its own empty ``build/`` folder, while the top's sign-off run
used most of the machine. It took 14 minutes and ended with
``3 passed, 0 failed``. Coverage is part of the function groups from the
RTL freeze on.

.. table:: Results

   ============================ ========= ========================================
   part                          verdict   figures
   ============================ ========= ========================================
   tile design, bench,           PARTIAL   coverage passed, mutants passed (9 set
   coverage, mutants                       aside by rule), 309 s for mutants
   top design, bench,            PARTIAL   coverage passed, mutants passed with 5
   coverage, mutants                       survivors, 841 s for mutants; bench
                                           140.8 Gb/s, latency 8
   tile through placement,       pass      floorplan check 0 failed at 56.1%;
   floorplan check, early                  its failing case (M7 as top layer)
   sign-off of both levels                 failed as expected
   ============================ ========= ========================================

The lock check reads ``N/A`` in a clone that has no locked limits beside it,
so the locked files were compared only in the working checkout's sign-off
runs. The five survivors at the top are those listed in the README, and bit
14 of the error counter no longer survives.
