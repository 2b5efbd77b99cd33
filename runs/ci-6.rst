Continuous integration after the top's ECO
==========================================

``.ci/run`` was run in a fresh clone of commit ``36af60d``, with an empty
``HOME`` and its own empty ``build/`` folder, while a sign-off of the top and
a power run used the rest of the machine. It took 14.8 minutes and ended with
``3 passed, 0 failed``. The parts and their verdicts were those of run ci-5:
design, bench, coverage and mutants of both levels passed (the top with the
five survivors of the README), the tile was placed and held to its floorplan
targets, the failing case of the floorplan check failed as expected, and the
early runs of both levels passed, the top's now through
``signoff/rip_top_setup.toml``. The lock check reads ``N/A`` in a clone that
has no locked limits beside it.
