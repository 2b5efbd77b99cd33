Top scan chains
===============

The top's own flops are swapped for scan flops after the floorplan and
stitched by location after global placement, with the scripts that the tile
uses. At the top the scan enable is the net at ``u_tile0/test_se``, which
``u_clkctl``'s scan enable register drives (``SCAN_ENABLE_PIN``), and the
chains run from ``test_top_scan_in`` to ``test_top_scan_out``
(``SCAN_IN_PORT``, ``SCAN_OUT_PORT``). ``flow/rip_top/scan_keep.tcl`` lists
the flops that stay off the chains as name patterns with a reason. They keep
their plain flop, and the swap writes them to ``scan_off_chain.rpt``, which
``make top-scan-report`` copies to ``runs/top_scan_off_chain.rpt``.

.. table:: Flops of rip_top

   ===================================================== =======
   group                                                 flops
   ===================================================== =======
   on the six chains                                     1,786
   clock control (``u_clkctl``)                          22
   WIR and bypass register (``u_wir``)                   8
   scan retiming flops (``u_scan_retime``)               130
   first stages of the other synchronizers               5
   total                                                 1,951
   ===================================================== =======

The clock control group holds the divider, the capture window, the gate
enables, the scan enable register and both stages of the synchronizers of
the update toggle and the wrapper reset. The five first stages belong to the
APB request, acknowledge and reset synchronizers and to the core and counter
reset synchronizers, whose second stages are on the chains. 1,786 flops give
six chains of 297 or 298 flops.

Trial on the placed top
-----------------------

The swap and the stitch were first run in a scratch session on the
floorplan database of top run 6, which has the same netlist and no scan.
The swap stopped on the tiles:

::

   [INFO FLW-0813] scan swap: 1786 flops to SDFH, 165 kept off the chains
   [ERROR FLW-0814] 8 flops have no scan twin: {u_tile0 (rip_tile)} {u_tile1 (rip_tile)} ...

The tile's timing view has a clock pin, so its master counts as sequential.
Hardened blocks are now skipped by the check, and the second trial passed:

::

   [INFO FLW-0821] scan: 1786 flops, 6 chain ports, at least 6 chains needed
   [INFO FLW-0823] scan: 6 chains of 297 to 298 flops

The cells were unplaced in that session, so the order within each chain
means nothing there. The top has not yet been rebuilt with scan in the flow,
and no shift simulation has been run on its chains.
