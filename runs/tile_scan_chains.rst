Tile scan chains at 3,892 flops
===============================

The first synthesis of ``rip_tile`` at the default ``ROUTE_TABLE_DEPTH`` of
128 gave 19,470 cells (2,618 um2), among them 3,892 flip-flops and 142 clock
gates. ``make tile-place`` swapped every flop for its scan twin after the
floorplan and stitched the chains by location after global placement, with
the twelve chain ports that the RTL had then.

::

   [INFO FLW-0813] scan swap: 3892 flops to SDFH
   [INFO FLW-0821] scan: 3892 flops, 12 chain ports, at least 13 chains needed
   [WARNING FLW-0822] 3892 flops need 13 chains of at most 320, the tile has 12 ports
   [INFO FLW-0823] scan: 12 chains of 324 to 325 flops

Twelve chains hold 324 or 325 flops each, above the 320 that the interface
specification allows in its Scan section. Thirteen chains are the fewest that
fit, so the ``SCAN_CHAINS`` default of ``rip_tile`` and the tile chain count
of ``rip_top`` were raised to 13 in the RTL. The top then has 13
``test_scan_in`` and 104 ``test_scan_out`` ports. The stitcher warns rather
than stops when the ports are too few, so that placement and timing can go
on, and the floorplan check fails on the chain length.

.. table:: Chains before and after

   ============================ ============= =============
   figure                       12 ports      13 ports
   ============================ ============= =============
   scan flops                   3,892         3,892
   chain length                 324 to 325    299 to 300
   within 320 flops             no            yes
   ============================ ============= =============

The chains are traced again from each ``test_scan_in`` bit by
``scripts/check_floorplan.tcl`` on the placed database. A shift simulation
through the chains has not been run.
