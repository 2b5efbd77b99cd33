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

   ===================================== ============ ============ ============
   figure                                no repair    repair       repair,
                                                                   current
                                                                   budgets
   ===================================== ============ ============ ============
   worst setup slack (ps)                -56.7        +0.8         +0.9
   total negative setup slack (ps)       -2065.8      0            0
   failing setup endpoints               433          0            0
   worst register to register (ps)       +208.0       +169.1       +180.3
   SLVT share of cells                   15.5%        23.7%        21.6%
   placed cells                          20,288       20,228       20,137
   ===================================== ============ ============ ============

The last column is the same RTL with the constraints that followed, which
move 20 ps of the budget from the tile's outputs to its inputs and give every
feedthrough 120 ps (560 and 202 ps on ``cnt`` and ``cfg``, 252 and 510 ps on
``rd`` and ``ev``). The flow copies the constraints at synthesis and reads
the copy in every later step, so that tile was rebuilt from synthesis. The
repair then found 18 failing endpoints and cleared them with 76 resizes (54
a threshold voltage swap), 5 removed buffers and 5 pin swaps. Repair stops at
zero slack, so the ten worst endpoints are all ``rd_in`` to ``rd_out`` just
above it, with six or seven cells each (input buffer, the OR of the tile's
own answer, output buffer and repair buffers):

::

      slack  cells  startpoint   endpoint
        0.9      6  rd_in[3]     rd_out[3]
        1.1      7  rd_in[1]     rd_out[1]
        1.1      6  rd_in[7]     rd_out[7]
        1.4      6  rd_in[17]    rd_out[17]
        1.8      6  rd_in[14]    rd_out[14]
        2.0      6  rd_in[10]    rd_out[10]
        3.0      6  rd_in[8]     rd_out[8]
        3.1      6  rd_in[5]     rd_out[5]
        3.2      6  rd_in[4]     rd_out[4]
        3.4      6  rd_in[2]     rd_out[2]

None of them is an RTL path. The worst paths inside the tile have over
180 ps to spare:

.. table:: Worst path of each kind, slow corner, current budgets

   ===================== ========= ====== ============================================================
   kind                  slack     cells  path
   ===================== ========= ====== ============================================================
   register to register  +180.3    14     ``u_buffer.flit_data[0]`` to ``u_events.event_out[9]``
   register to register  +197.3    14     ``u_buffer.flit_data[0]`` to ``u_route.r1_minimal[2]``
   input to register     +64.4     9      ``xbar_req_ready[2]`` to ``u_buffer.request_route[2][3]``
   register to output    +198.4    4      ``u_events.event_out[13]`` to ``ev_out[13]``
   input to output       +0.9      6      ``rd_in[3]`` to ``rd_out[3]``
   ===================== ========= ====== ============================================================

Hold at the fast corner reads -9.6 ps on 43 endpoints (-124.4 ps in total)
with ideal clocks. Hold is repaired after the clock tree, which these runs
did not build, so that figure is only a reference. Nothing here was run
with extracted parasitics or a built clock tree.
