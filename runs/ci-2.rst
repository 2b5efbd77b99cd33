Continuous integration from a clean clone
=========================================

``.ci/run`` was run in a fresh clone of commit ``9b8186f``, with an empty
``HOME`` and its own empty ``build/`` folder, on a machine loaded by a
detailed route of eight threads. It took 25 minutes and ended with
``3 passed, 0 failed``.

.. table:: Results

   ============================ ========= ========================================
   part                          verdict   figures
   ============================ ========= ========================================
   tile lock, design, bench,     PARTIAL   mutants 30 of 30 and 19 of 20 (an
   mutants                                 earlier commit), 461 s for mutants
   top lock, design, bench,      PARTIAL   26 of 30 and 18 of 20, 1,072 s for
   mutants                                 mutants; bench 140.8 Gb/s, latency 8
   tile through placement,       pass      floorplan check 0 failed; its failing
   floorplan check, early                  case (M7 as top layer) failed as
   sign-off of both levels                 expected
   ============================ ========= ========================================

The top's survivors are an inverted clock on one route-table entry gate (a
same-cycle read and write may return either entry), the APB clock mux and a
clock gate's test enable (both only active in the test modes, which the RTL
bench cannot shift), the APB time-out counter (no tile ever fails to answer),
the APB command-address load (the APB master holds the address for the whole
transfer) and bit 14 of an error counter (16,384 events).
