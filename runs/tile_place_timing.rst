Placed timing of the tile
=========================

``rip_tile`` is timed after detailed placement with its scan flops and clock
gates in, at the slow corner (SS, 0.63 V, 100 C) with placement parasitics,
ideal clocks, the func constraints with their 5% derate on cells and nets,
and 27 ps of setup uncertainty on the 0.909 ns clock. ``make tile-timing``
writes the summary, the ten worst endpoints and the worst paths of each kind
to ``3_place_timing.rpt`` and ``3_place_paths.rpt`` in the tile's report
folder.

Without repair after placement
------------------------------

The first placed tile missed by 56.7 ps. Every one of the 433 failing
endpoints was a feedthrough from port to port.

::

   worst slack max -56.7
   tns max -2065.8
   384  cnt_in -> cnt_out
    31  cfg_in -> cfg_out
    18  rd_in -> rd_out

The constraints of that time left 100 ps between the input and output
delays of these ports (500 and 282 ps on ``cnt`` and ``cfg``, 332 and 450 ps
on ``rd``). The flow puts a port buffer on every input and output, and the
placer had not sized the path that lay between them, so each feedthrough
carried two BUFx2 of 22 to 38 ps besides its own cells and 60 um of wire.
The flow repaired setup only before placement and after the clock tree.

A setup repair with placement parasitics now runs after the port buffers
and before legalisation (``flow/place_repair.tcl`` as ``POST_RESIZE_TCL``).
It took 17 s and cleared all 433 endpoints with 595 resizes (516 of them a
threshold voltage swap), 18 removed buffers and 15 pin swaps.

With repair
-----------

.. table:: Tile after placement, slow corner

   ===================================== ============ ============ ===========
   figure                                no repair    repair       repair,
                                                                   new budgets
   ===================================== ============ ============ ===========
   worst setup slack (ps)                -56.7        +0.8         +20.8
   total negative setup slack (ps)       -2065.8      0            0
   failing setup endpoints               433          0            0
   worst register to register (ps)       +208.0       +169.1       +169.1
   SLVT share of cells                   15.5%        23.7%        23.7%
   ===================================== ============ ============ ===========

The last column is the same RTL with the constraints that followed, which
give ``rd`` and ``ev`` 252 ps at the input and 510 ps at the output (20 ps more
for the feedthrough). The ten worst endpoints are then all ``rd_in`` to
``rd_out``, with five or six cells each (input buffer, the OR of the tile's
own answer as an inverter and a NAND2, output buffer):

::

      slack stages  startpoint   endpoint
       20.8      5  rd_in[13]    rd_out[13]
       20.8      5  rd_in[11]    rd_out[11]
       20.9      6  rd_in[2]     rd_out[2]
       21.5      5  rd_in[15]    rd_out[15]
       21.5      5  rd_in[16]    rd_out[16]
       21.7      5  rd_in[12]    rd_out[12]
       21.9      6  rd_in[8]     rd_out[8]
       22.2      6  rd_in[6]     rd_out[6]
       22.2      6  rd_in[4]     rd_out[4]
       22.6      5  rd_in[17]    rd_out[17]

None of them is an RTL path. The worst paths inside the tile have over
160 ps to spare:

.. table:: Worst path of each kind, slow corner

   ===================== ========= ====== ======================================================
   kind                  slack     cells  path
   ===================== ========= ====== ======================================================
   register to register  +169.1    15     ``u_buffer.flit_data[0]`` to ``u_events.event_out[9]``
   register to register  +184.8    13     ``u_route.lfsr[1]`` to ``u_route.r1_candidate[5]``
   input to register     +70.1     9      ``xbar_req_ready[2]`` to ``u_buffer.xbar_data[41]``
   register to output    +161.1    4      ``u_events.event_out[13]`` to ``ev_out[13]``
   input to output       +20.8     5      ``rd_in[13]`` to ``rd_out[13]``
   ===================== ========= ====== ======================================================

Hold at the fast corner reads -9.7 ps on 47 endpoints (-126 ps in total)
with ideal clocks. Hold is repaired after the clock tree, which is not part
of this flow yet, so that figure is only a reference. Nothing here was run
with extracted parasitics or a built clock tree.
