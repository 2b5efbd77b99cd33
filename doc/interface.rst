Coimbrite-RIP interface
=======================

Coimbrite-RIP is one input group of a 64-port dragonfly switch. It takes eight
flit links from the PCS, checks and buffers their flits, routes each packet to a
minimal or a nonminimal switch output, and presents requests and flits to the
crossbar allocator. The block has two levels, ``rip_top`` and ``rip_tile``.
Every port is sampled or launched on the rising edge of ``clk`` unless a table
says otherwise.

This manual describes release 1.1. It differs from release 1.0 in the tile
register ``CONTROL``, the value of ``ID``, the decode of tile word offset
0x006 and the contents of the scan chains, and each of these is marked where
it is given. The ports and pins of both levels are the same in both releases,
but scan patterns of release 1.0 do not apply to release 1.1 (section
`Scan`_).

Cycles are counted in ``clk`` periods. Cycle *n* ends on the rising edge that
registers the values presented in it. "In cycle *n*" means that a signal has
the stated value between the edges that open and close cycle *n*.


Block ports (rip_top)
---------------------

In the names below *i* is 0 to 7 and selects the tile and link. ``C`` = 13 is
the number of scan chains in one tile and ``T`` = 6 the number of top chains
(`Scan`_).

.. table:: Link ports, north edge above tile *i*

   ================== ===== ===== ==================================================
   port               dir   bits  meaning
   ================== ===== ===== ==================================================
   link{i}_valid      in    1     a flit is presented in this cycle
   link{i}_vc         in    2     virtual channel of the flit
   link{i}_head       in    1     first flit of a packet
   link{i}_tail       in    1     last flit of a packet (a one-flit packet has both)
   link{i}_data       in    128   payload, with the destination group in a head
   link{i}_crc        in    32    CRC-32 of the flit (`Flit check`_)
   link{i}_credit     out   4     one returned credit for VC *v* when bit *v* is 1
   link{i}_up         out   1     the tile is running and accepts flits
   ================== ===== ===== ==================================================

.. table:: Crossbar ports, south edge below tile *i*

   ==================== ===== ===== ================================================
   port                 dir   bits  meaning
   ==================== ===== ===== ================================================
   xbar{i}_req_valid    out   4     VC *v* requests an output
   xbar{i}_req_port     out   24    output wanted by VC *v*, bits 6v+5 to 6v
   xbar{i}_req_ready    in    4     the allocator grants VC *v*
   xbar{i}_valid        out   1     a granted flit is presented
   xbar{i}_data         out   128   its payload
   xbar{i}_vc           out   2     its VC
   xbar{i}_head         out   1     its head bit
   xbar{i}_tail         out   1     its tail bit
   xbar{i}_port         out   6     the output chosen for its packet
   xbar{i}_nonmin       out   1     the packet takes a nonminimal output
   xbar{i}_crc_err      out   1     the flit failed its CRC check
   ==================== ===== ===== ================================================

.. table:: Counter exchange ports, south edge at the centre

   ================ ===== ===== ======================================================
   port             dir   bits  meaning
   ================ ===== ===== ======================================================
   xchg_delta_out   out   320   this group's net delta of output *k*, bits 5k+4 to 5k,
                                two's complement, -8 to +8
   xchg_delta_in    in    448   the summed delta of the other seven groups for output
                                *k*, bits 7k+6 to 7k, two's complement, -56 to +56
   ================ ===== ===== ======================================================

.. table:: APB ports, west edge (``apb_clk`` domain)

   ============== ===== ===== =========================================
   port           dir   bits  meaning
   ============== ===== ===== =========================================
   apb_clk        in    1     APB clock, 100 MHz, asynchronous to clk
   apb_rst_n      in    1     APB reset, active low, asynchronous
   apb_psel       in    1     APB select
   apb_penable    in    1     APB access phase
   apb_pwrite     in    1     write transfer
   apb_paddr      in    16    byte address
   apb_pwdata     in    32    write data
   apb_prdata     out   32    read data
   apb_pready     out   1     transfer completes in this cycle
   apb_pslverr    out   1     the transfer failed and had no effect
   ============== ===== ===== =========================================

.. table:: Test ports, west edge

   ======================= ===== ====== ==================================================
   port                    dir   bits   meaning
   ======================= ===== ====== ==================================================
   test_wrck               in    1      wrapper clock, asynchronous to clk
   test_wrstn              in    1      wrapper reset, active low, asynchronous
   test_wsi                in    1      wrapper serial input (``test_wrck``)
   test_wso                out   1      wrapper serial output (``test_wrck``)
   test_selectwir          in    1      selects the instruction register
   test_shiftwr            in    1      shift
   test_capturewr          in    1      capture
   test_updatewr           in    1      update
   test_shift_phase        out   1      high in the core cycle that phase 0 of the shift
                                        clocks opens (``clk``)
   test_scan_run           in    1      issue shift periods (``clk``, sampled as in
                                        `Shift`_)
   test_scan_in            in    C      tile chain inputs, shared by all eight tiles
   test_scan_out           out   8C     tile chain outputs, bits iC+C-1 to iC for tile *i*
   test_top_scan_in        in    T      top chain inputs
   test_top_scan_out       out   T      top chain outputs
   ======================= ===== ====== ==================================================

.. table:: Clock and reset ports, south edge at the centre

   ============ ===== ==========================================================
   port         dir   meaning
   ============ ===== ==========================================================
   clk          in    core clock, 1.1 GHz
   rst_n        in    core reset of this group, active low, asynchronous
   cnt_rst_n    in    counter reset, active low, asynchronous, shared by every
                      group of the chip
   ============ ===== ==========================================================

The link, crossbar and exchange ports are synchronous to ``clk``. Their external
delays are 320 ps (link), 410 ps (crossbar) and 500 ps (exchange), counted
from the mean clock arrival at the port registers. ``test_shift_phase`` has
500 ps. The APB and wrapper ports are timed against their own clocks with
4 ns. ``apb_pready`` is also held low directly by ``apb_rst_n``.

In the shift modes the scan ports and ``test_scan_run`` are timed with 1 ns of
external delay against the ``clk`` edge that opens phase 0. The link and
crossbar ports keep their budgets, counted from the shift phase of their tile.
With STAGGER set, the ports of tile *i* are on phase min(*i*, 7-*i*), and the
PCS and crossbar registers at those ports must be clocked on the same phase.
With STAGGER clear every port is on phase 0. The exchange ports stay on phase 0
in both. For phases 1 to 3 the port registers lie only inside the tiles, so the
budget counts from the tile's clock pin plus the mean clock arrival of the
tile's registers at that corner, which is where the tile's own constraints
count from. ``test_scan_run`` changes only with
the scan data at that edge, three core cycles before it is sampled. In the test
modes the APB registers run on the gated core clock, so the tester holds the
APB inputs steady and does not strobe the APB outputs. No APB transfer may be
in progress when a test instruction is loaded. In func and capture the scan
ports carry no data and are timed with 250 ps, as the tile's are.


Flits and packets
-----------------

A flit is presented on a link in one cycle with ``link{i}_valid`` high. The
PCS may present a flit on VC *v* only while it holds a credit for *v*. It
starts with none. The tile returns three credits on every VC after
``link{i}_up`` rises, and one credit for every buffer entry that it frees
afterwards.

A packet is a head flit, any number of body flits and a tail flit, all on one
VC. A one-flit packet has both head and tail set. The flits of one VC are never
reordered. Packets of different VCs may interleave on a link and on the
crossbar.

A head carries the destination group in its low data bits. The route table
is indexed by ``data[A-1:0]``, where A is log2 of ``ROUTE_TABLE_DEPTH``. The
other data bits are payload and are passed unchanged.


Flit check
----------

``link{i}_crc`` is the CRC-32 (polynomial 0x04C11DB7) of the 132-bit message
``{vc[1:0], head, tail, data[127:0]}``, taken most significant bit first from
an all-ones start value, with no bit reflection and no final inversion. A flit
whose CRC does not match is still buffered and forwarded, with
``xbar{i}_crc_err`` set, and is counted in ``CRC_ERRORS``. A flit never leaves
before its own check result is known.

An error in the ``vc`` field alone, in either bit or both, leaves one of three
syndromes, and each names the VC that the flit was sent on. Such a flit is
buffered on that VC and leaves on it (``xbar{i}_vc``), so its credit returns
on the VC that the PCS spent it on.


Buffering and errors
--------------------

Each tile buffers three flits per VC. A flit arriving on a VC with no free
entry is dropped and counted in ``OVERRUNS``, and no credit is returned for it.
An entry whose credit is high in cycle *n* is free for a flit presented in
cycle *n*\ -1 or later, so a flit presented on a credit that the PCS holds is
never dropped, also after an error in the ``vc`` field alone of an earlier
flit. The tile never overwrites a buffered flit.

An error of several bits that changes ``vc`` and another field, or an error
whose syndrome equals one of the three ``vc`` syndromes although ``vc`` is
intact, puts the flit on a VC other than the one it was sent on. The VC that
it was sent on then lacks one credit until the next ``rst_n``. If the flit is
buffered, its credit returns on the VC that holds it, which then has one
credit more than free entries, so one later flit on that VC can be dropped as
an overrun. If the flit meets a full VC, only the credit is lost.

A VC is open at the input from an accepted head without tail to the next
accepted tail. A body or tail flit that arrives on a VC that is not open is
discarded. It is counted in ``DISCARDS``, makes no request and no event, and
frees its entry, with its credit, once it reaches the front of its VC (the
credit is high in cycle 3 after the flit was presented or in the cycle after
the credit of the flit ahead of it on its VC, whichever is later). All
following non-head flits of that VC are discarded in the same way up to the
next head. A head that is dropped as an overrun closes the VC at the input, so
its body flits are discarded too.

A head that arrives on a VC that is still open (its packet lost its tail) is
accepted and starts a new packet.


Routing
-------

Each head reads two route table entries: the minimal entry at its destination
group, and the candidate entry at the low A bits of the tile's LFSR. An entry
holds a minimal port (6 bits), an adaptive-allowed bit and a valid bit.

The packet takes the candidate's port, and ``nonmin`` is set, when all of the
following hold. Otherwise it takes the minimal entry's port.

* ``ADAPTIVE`` is 1 and the minimal entry is valid and adaptive-allowed.
* ``MINIMAL_ONLY`` in the tile's ``CONTROL`` is 0 (release 1.1).
* The candidate entry is valid and its port differs from the minimal port.
* count(min) > ``THRESHOLD`` and count(min) > 2 x count(cand).

count(*p*) is the six-bit saturated count of output *p* as the tile last
registered it (`Contention counts`_). A head whose minimal entry is not valid
still goes to that entry's port field, minimally, and is counted in
``ROUTE_MISSES``. The packet's minimal port is the minimal entry's port in
every case. It is the port named by the packet's arrival and departure
events.

The LFSR is 16 bits wide and advances every cycle while the tile runs, as
``lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}``. Its
reset value is ``16'hACE1 ^ {tile_id, 13'b0}``. The candidate index is taken
from the LFSR value in the cycle in which the head is in the link input
register, and the counts from the value of ``cnt_in`` in that same cycle. The
LFSR holds its reset value through the first cycle in which ``link_up`` is
high and advances from the end of that cycle.

A route table write and a head's read of the same entry in the same cycle are
not ordered. The head gets either the old or the new entry, never a mix of
their bits.

Minimal-only routing
~~~~~~~~~~~~~~~~~~~~

In release 1.1 one tile can be held to minimal routes while the others adapt.
While ``MINIMAL_ONLY`` is 1, the tile sends every head to its minimal entry's
port with ``nonmin`` clear, whatever ``ADAPTIVE``, ``THRESHOLD`` and the
counts, and ``NONMIN`` does not count. A head whose minimal entry is not valid
goes to that entry's port field and is counted in ``ROUTE_MISSES``, as with
``ADAPTIVE`` at 0. The route table reads, the LFSR, the events,
the credits and the other tiles are not affected. ``ADAPTIVE`` keeps the value
written to it and reads it back, and acts on the tile again once
``MINIMAL_ONLY`` is 0.

Changes to the routing registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A head is routed with the values of ``ADAPTIVE``, ``THRESHOLD`` and
``MINIMAL_ONLY`` that the tile holds when the head is at the selector. For a
head presented on the link in cycle *c* that is cycle *c*\ +3 (section
`Pipeline`_).

At the tile, a ``CONTROL`` write whose request is on the tile's ``cfg_in`` in
cycle *t* (section `Tile ports (rip_tile)`_) writes ``CONTROL`` at the end of
cycle *t*\ +1. The tile's registered copy of ``ADAPTIVE`` is gated by
``MINIMAL_ONLY`` and takes the new value at the end of cycle *t*\ +2, so the
selector first uses it in cycle *t*\ +3. Heads presented on the link in cycle
*t* or later are routed with the new value, and heads presented in cycle
*t*\ -1 or earlier with the old one. A head presented in the cycle in which
the request is on ``cfg_in`` therefore takes the new value. A broadcast write
is on the ``cfg_in`` of all eight tiles in the same cycle, because ``cfg``
passes through the tiles on buffers alone, so the same link cycle divides old
from new on every link. A head is counted in ``NONMIN`` at the end of its
selector cycle, so after a write of 1 the head presented in cycle *t*\ -1 can
still be counted, at the end of cycle *t*\ +2.

At the APB ports a write to ``ADAPTIVE``, ``THRESHOLD``, ``CONTROL`` or a
``ROUTE`` entry takes effect within a window, because the transfer is carried
into ``clk`` and its completion back into ``apb_clk`` through synchronizers.
Heads presented on a link after the ``apb_clk`` edge that completes the write
(``apb_pready`` high) are routed with the new value, and heads presented before
its access phase with the old one. A head presented in between may take either
value. The new value takes effect in one ``clk`` cycle, the same on every link
that the write reaches, so once a head takes it every head presented later on
any of those links takes it as well.


Crossbar requests and grants
----------------------------

Every VC requests on its own. ``xbar{i}_req_valid[v]`` is high while the front
flit of VC *v* is checked and, for a head, routed. ``xbar{i}_req_port`` then
holds the output of the flit's packet. A body flit requests the port of its
own packet, and an output that is busy holds up only the VCs that want it.

VC *v* is granted in a cycle in which both ``xbar{i}_req_valid[v]`` and
``xbar{i}_req_ready[v]`` are high. The allocator must grant at most one VC of
a tile in any cycle. ``xbar{i}_req_ready`` is ignored on a VC that is not
requesting. A grant is final. The granted flit is presented on the crossbar
flit ports in the next cycle, with ``xbar{i}_valid`` high for exactly one
cycle, and ``link{i}_credit[v]`` is high in that same cycle.

In the cycle after a grant the VC's request shows its next flit, if that flit
is checked and routed, so one VC can be granted in consecutive cycles. A grant
and a new request on one VC therefore never refer to the same flit.
``xbar{i}_req_ready`` only loads registers, so no output depends on it in the
same cycle.


Pipeline
--------

A flit presented on the link in cycle 0 passes these registers. The allocator
is taken to grant in the first cycle of a request.

.. table:: Flit timing at the block ports

   ======================================== ============ ============
   event                                     body flit    head flit
   ======================================== ============ ============
   link input register (L)                   end of 0     end of 0
   buffer entry and CRC stage 1 (B),         end of 1     end of 1
   route table read (R1)
   CRC flag (C)                              end of 2     end of 2
   count muxes (R2)                                       end of 2
   selector, route stored with entry (R3)                 end of 3
   ``xbar_req_valid`` first high             cycle 3      cycle 5
   flit on the crossbar ports, credit        cycle 4      cycle 6
   ======================================== ============ ============

The credit round trip counts from the PCS launching a flit to the PCS
launching another on the returned credit, with one register in the PCS for the
credit and one for the flit. It is 6 cycles for a body flit and 8 for a head.
Three entries per VC then carry at most 3/6 of a flit per cycle on one VC of
body flits, and 3/8 on one VC of one-flit packets. One flit per cycle
(140.8 Gb/s at 1.1 GHz) needs flits on at least two VCs with long packets and
on three with one-flit packets.


Events
------

Every cycle a tile reports at most one arrival and at most one departure in
its 14-bit event register.

.. table:: Event format

   ======= =====================
   bits    field
   ======= =====================
   13      arrival valid
   12:7    arrival port
   6       departure valid
   5:0     departure port
   ======= =====================

Both ports are the packet's minimal port. A head presented on the link in
cycle 0 is reported as an arrival on ``ev_out`` in cycle 2, the cycle after its
route table read. Heads that are dropped as overruns and discarded flits
report nothing. A departure is reported on ``ev_out`` at the earliest in the
cycle after its flit is on the crossbar ports.

A packet is closed, and its departure is due, when one of these leaves the
tile: its tail, or the next head on its VC (the packet lost its tail). A
one-flit head that follows a packet with a lost tail closes two packets at
once. Due departures go to the event register one per cycle, in order, the
older packet first when one flit closes two, directly when nothing waits and
otherwise through a queue of four entries. The queue cannot overflow. A flit
closes two packets only when its VC has an open packet, and at most four VCs
have one, so the backlog never exceeds four. Every reported arrival is matched
by exactly one reported departure of the same port.

An event register that loads at edge *e* reaches the top event register at
*e*\ +1, the own delta register (on ``xchg_delta_out``) at *e*\ +2, the
counter at *e*\ +3, every tile's count register at *e*\ +4 and the R2
registers at *e*\ +5. The event latency is this distance from the tile event
register to the R2 register whose compare first includes the event. For an
event of another group it is *e*\ +6+L, where L is the number of register
stages in the chip's reduction tree. L must be at most 2, which gives the
8-cycle bound.


Contention counts
-----------------

The top holds 64 ten-bit counters, one per switch output. Each counts the
packets of the whole chip whose minimal port is that output and that have
arrived but not yet departed. Every cycle each counter is updated once:

``count <= min(max(count + own + other, 0), 1023)``

where *own* is this group's registered delta for the output (the value on
``xchg_delta_out``) and *other* is the registered value of
``xchg_delta_in``. Arrival and departure of one output in one cycle, and the
deltas of several tiles and of other groups, add in one step, so their order
does not matter. The floor and the ceiling apply to the sum, never to its
parts.

The own delta of output *k* is the number of arrivals at *k* minus the number
of departures from *k* reported by the eight tiles in the top event register
(-8 to +8). Each tile registers the broadcast counts every cycle. The count of
output *k* is ``min(count, 63)`` in six bits.

The counters and the exchange are cleared only by ``cnt_rst_n``, which is
asserted for every group of the chip at once. ``rst_n`` alone leaves them
running, so that this group keeps tracking the packets of other groups and
sends the departures of its own drain.


Configuration registers
-----------------------

APB transfers are 32 bits wide and word aligned. Bits that a register does not
define read as zero and ignore writes. A transfer to an address that is not
listed, a read of the broadcast space, a transfer with ``apb_paddr[1:0]`` not
zero, and any transfer while the core is in reset end with ``apb_pslverr`` high
and have no effect. So does a tile read that is not answered within seven
``clk`` cycles. Every tile answers its reads, also at the edges of ``rst_n``,
so this time-out guards against a fault and is not reached in operation. A
write to a read-only register completes without error and has no effect. Every
transfer is carried into the ``clk`` domain and back, and takes four wait
states at 100 MHz. An APB read returns the value that the register holds in
one ``clk`` cycle between the ``apb_clk`` edge that samples its access phase
and the edge that completes it.

.. table:: Top registers

   ================= ========= ====== ===== ============================================
   address           name      access reset meaning
   ================= ========= ====== ===== ============================================
   0x0000            ID        RO     --    0x52495003 in release 1.2 (0x52495002 in
                                            release 1.1, 0x52495001 in release 1.0)
   0x0004            ADAPTIVE  RW     0     bit 0 enables nonminimal routing
   0x0008            THRESHOLD RW     0     bits 5:0, the count above which the minimal
                                            output counts as congested
   0x0400 + 4k       COUNT     RO     0     bits 9:0, counter of output *k* (k < 64)
   ================= ========= ====== ===== ============================================

Software tells the releases apart by ``ID`` and writes ``CONTROL`` only where
``ID`` reads 0x52495002 or later.

The tile of index *t* answers at ``0x8000 + 0x1000 t``. Its registers are
16 bits wide, at a word offset W, so at byte address ``0x8000 + 0x1000 t +
4 W``. A write to ``0x4000 + 4 W`` goes to every tile.

.. table:: Tile registers

   =========== ============== ====== ===== ==============================================
   W           name           access reset meaning
   =========== ============== ====== ===== ==============================================
   0x000       STATUS         RO     0     bit 0 is ``link_up``
   0x001       CRC_ERRORS     RC     0     flits with a bad CRC, saturating at 0xFFFF
   0x002       OVERRUNS       RC     0     flits dropped for a full VC, saturating
   0x003       DISCARDS       RC     0     non-head flits on a VC with no open packet
   0x004       ROUTE_MISSES   RC     0     heads whose minimal entry was not valid
   0x005       NONMIN         RC     0     heads routed to a nonminimal output
   0x006       CONTROL        RW     0     new in release 1.1, bit 0 ``MINIMAL_ONLY``
                                           holds the tile to minimal routes
                                           (`Minimal-only routing`_), bits 15:1 read
                                           0 and ignore writes
   0x100 + e   ROUTE          RW     0     entry *e* (e < ``ROUTE_TABLE_DEPTH``), bits
                                           5:0 minimal port, bit 6 adaptive-allowed,
                                           bit 7 valid
   =========== ============== ====== ===== ==============================================

RC registers clear on any write. A count that is incremented in the cycle in
which the clear is applied starts again from 1. A read returns the count with
every increment up to the end of the cycle in which the request is on the
tile's ``cfg_in``. ``CRC_ERRORS`` counts every flit with a bad CRC that is
written into the buffer, discarded flits included. Overruns are not checked.
Bits 15:8 of a ROUTE write are ignored.

The top accepts the tile word offsets 0x000 to 0x006 and the ROUTE entries,
for one tile and, for writes, in the broadcast space. A transfer to any other
tile offset (0x007 to 0x0FF, and 0x100 + ``ROUTE_TABLE_DEPTH`` to 0x3FF) ends
with ``apb_pslverr`` and has no effect. Release 1.0 accepts offsets up to
0x005 only, so there a transfer to offset 0x006 ends with ``apb_pslverr``,
a broadcast write to 0x4018 included.


Resets
------

``rst_n``, ``apb_rst_n``, ``test_wrstn`` and ``cnt_rst_n`` are asynchronous at
their pins. Each is synchronized into its own domain and acts there
synchronously, except for the wrapper instruction register, which
``test_wrstn`` clears at once.

.. table:: What each reset does alone

   ============== ================================================================
   reset          effect
   ============== ================================================================
   rst_n          Every tile stops accepting flits, drops ``link_up`` and
                  ``xbar_req_valid``, reports a departure for every packet whose
                  arrival it has reported and whose departure it has not, and
                  then clears its buffers, route table, error counts,
                  ``CONTROL`` and configuration copies. ``ADAPTIVE`` and
                  ``THRESHOLD`` clear. The counters, the event path and
                  ``xchg_delta_out`` keep running.
                  APB transfers that the ``clk`` side takes during the reset end
                  with an error (see below for the edges). Test logic is not
                  affected.
   cnt_rst_n      The 64 counters, the top event registers, the own delta
                  registers (``xchg_delta_out``) and the ``xchg_delta_in``
                  register clear and stay at zero. Flits keep flowing, and the
                  events of packets that arrive during the reset are lost, so
                  the counts are exact again only once the packets buffered
                  before its release have drained. The configuration registers,
                  ``CONTROL`` included, keep their values.
   apb_rst_n      The APB interface clears and answers nothing (``apb_pready``
                  low). A transfer that was being carried into ``clk`` when the
                  reset came may or may not take effect, but never in part.
                  The configuration registers, ``CONTROL`` included, keep
                  their values.
   test_wrstn     Both stages of the instruction register are set to FUNC
                  (000) without a ``test_wrck`` edge, and the bypass register
                  clears. The block returns to functional clocks within four
                  ``clk`` cycles. ``test_wrstn`` must be low over at least
                  three rising edges of ``clk`` with ``clk`` running, at
                  power-up as at every other assertion, because the clock
                  control takes it through a synchronizer on ``clk``. A
                  shorter pulse sets the WIR to FUNC but can leave the clock
                  control in its test mode or its power-up mode, which can
                  hold every clock of the group stopped.
                  The configuration registers, ``CONTROL`` included, keep
                  their values.
   ============== ================================================================

``cnt_rst_n`` reaches its reset register at the third ``clk`` edge after its
pin, so the registers that it clears are cleared from the fourth edge after it
falls and load again at the fourth edge after it rises. It must be held low for
at least four cycles. ``rst_n`` must be held low for at least 64 ``clk``
cycles. The tiles see it three ``clk`` edges after the pin, through a two-stage
synchronizer and a register. In the cycle that this edge opens, ``link{i}_up``
and ``xbar{i}_req_valid`` still take the values of normal operation and a grant
is honoured, but a flit presented on the link is ignored. Both are low from the
next cycle. The drain ends within 40 cycles of the tiles seeing the reset, and
its last departure reaches ``xchg_delta_out`` within two more. A flit presented
on a link while ``link{i}_up`` is low is ignored. A flit that is already in the
link input register when the tile first sees the reset is accepted and drained.
A grant made in the first cycle of the reset is still honoured with its flit,
and its credit is returned while ``link{i}_up`` is low. The PCS ignores credits
while ``link{i}_up`` is low. After ``rst_n`` rises, ``link{i}_up`` rises within
eight cycles and ``link{i}_credit`` is 4'b1111 in the first three cycles in
which ``link{i}_up`` is high. A flit may then be presented in the cycle after
the first credit.

At power-up ``cnt_rst_n`` and ``rst_n`` are asserted together and held for at
least 64 cycles with ``clk`` running, so that departures of the drain from a
random start are cleared by ``cnt_rst_n``. The WIR has no other reset, and
``test_wrstn`` must therefore be asserted at power-up as well. It needs no
``test_wrck`` edge.

The ``clk`` side of the APB interface checks the core reset once for each
transfer, as it stands after the fifth ``clk`` edge that follows the
``apb_clk`` edge at which the transfer's access phase is sampled (the sixth if
the request synchronizer resolves late). If the reset is asserted there, the
transfer ends with ``apb_pslverr`` and has no effect. A tile read that is
still waiting for its answer when the reset is asserted ends the same way. The
check reads the register that also resets the tiles, which is released three
``clk`` edges after ``rst_n`` rises (four if its synchronizer resolves late).

.. table:: APB transfers at the release of ``rst_n``

   ================================================ ===========================
   access phase sampled                             outcome
   ================================================ ===========================
   after ``rst_n`` rises, or before it with at      completes normally
   most one ``clk`` edge between the sample and
   the rise
   before the rise, with two or three ``clk``       either outcome
   edges between the sample and the rise
   before the rise, with four or more ``clk``       ``apb_pslverr``, no effect
   edges between the sample and the rise and the
   reset asserted
   ================================================ ===========================

At 100 MHz at most one ``apb_clk`` edge falls in the window of either outcome.
A transfer that is in progress when ``rst_n`` falls also ends either way. A
transfer never takes part effect, and a transfer that was ended with an error
is never executed later.

``apb_rst_n`` acts on the interface through a two-stage synchronizer on
``apb_clk``, while the pin itself holds ``apb_pready`` low. After the pin
rises, the interface takes a transfer at the third ``apb_clk`` edge at the
earliest (the fourth if the synchronizer resolves late), and only once the
acknowledge of a transfer that the reset met has fallen. A transfer whose
setup phase falls inside that latency is not lost. Its access phase is held
with ``apb_pready`` low until the interface takes it, and it then completes
normally.

``CONTROL`` is cleared by ``rst_n`` alone, together with the tile's other
configuration, and a ``CONTROL`` write that takes effect as the reset begins
is cleared with it. The first access after ``rst_n`` rises completes normally
and reads ``CONTROL`` as 0. The first access after ``apb_rst_n`` or
``cnt_rst_n``, or after ``test_wrstn`` in FUNC, completes normally and reads
``CONTROL`` as it was before that reset. After ``apb_rst_n`` that may be the
value of a ``CONTROL`` write that the reset met.


Test
----

The wrapper instruction register (WIR) is three bits wide and shifts from
``test_wsi`` towards ``test_wso``, bit 0 nearest ``test_wso``.

.. table:: Instructions

   ========== ======== ==========================================================
   WIR[1:0]   name     effect
   ========== ======== ==========================================================
   00, 11     FUNC     functional clocks, scan enable low
   01         SHIFT    scan enable high, shift periods while ``test_scan_run``
   10         CAPTURE  scan enable low, each update of CAPTURE, the one that
                       loads it included, opens every clock gate for exactly
                       two ``clk`` cycles
   ========== ======== ==========================================================

WIR[2] is STAGGER. It has effect only with SHIFT.

With ``test_selectwir`` high the WIR shift stage captures the current
instruction on ``test_capturewr``, shifts on ``test_shiftwr`` and is copied
into the update stage on ``test_updatewr``, all on the rising edge of
``test_wrck``. With ``test_selectwir`` low the one-bit bypass register sits
between ``test_wsi`` and ``test_wso``. It shifts on ``test_shiftwr`` and holds
its value on ``test_capturewr`` and ``test_updatewr``. ``test_wso`` is the
WIR's bit 0 or the bypass register.

Shift
~~~~~

In SHIFT a divider in the ``clk`` domain counts periods of four core cycles.
Shift phase *p* (``shift_clk0`` to ``shift_clk3``) rises on core edge *p* of
the period. ``test_shift_phase`` is high in the core cycle that phase 0 opens,
in every period of SHIFT whether the period is issued or not, and is low in
FUNC and CAPTURE. ``test_scan_run`` is sampled at the core edge that ends the
cycle two cycles after the one in which ``test_shift_phase`` is high. If it is
high there, all four phases of the next period are issued, otherwise none, so
every tile always receives whole periods and the same number of shifts. CAPTURE
is loaded only while ``test_scan_run`` holds shifting stopped.

With STAGGER set, tile *i* rides phase min(*i*, 7-*i*) and the top rides phase
0. With STAGGER clear, every tile and the top ride phase 0. The scan inputs
are retimed at the top on phase 0 so that every tile loads the same bit in the
same period in either case. The retiming flops advance only in issued
periods. A bit that is on ``test_scan_in`` at the phase-0 edge that opens
issued period *n* is shifted into every tile chain in issued period *n*\ +1,
so loading L bits takes L+1 issued periods. Each tile chain output is retimed
on phase 0 and appears on ``test_scan_out`` one issued period after it left
the tile. The top chains take ``test_top_scan_in`` directly on phase 0.

The instruction is carried into ``clk`` only when the synchronized update
toggle changes, so the clock control never passes through FUNC between two
test instructions. ``test_wrstn`` has a synchronizer of its own that forces
FUNC.

Scan
~~~~

Each tile has C chains and the top T chains, each of at most 320 flops, the
chains of one tile balanced within one flop. Scan flops of ASAP7 have an
inverting output, so a chain may invert data between neighbours. The flops of
the clock control, the WIR and bypass register, and every stage of the
synchronizers that carry the instruction and ``test_updatewr`` into ``clk``
are on no chain, and neither are the first stages of the other synchronizers
and the scan retiming flops.

Shifting replaces the state of every register on a chain, the APB interface
included. After SHIFT the block is therefore taken back into functional use
with the power-up sequence of ``cnt_rst_n``, ``rst_n`` and ``apb_rst_n``.

In release 1.1 the ``CONTROL`` flop of every tile sits inside one tile chain
of 299 flops, between two of its flops, so that chain has 300 flops and its
ends and ports are those of release 1.0. A bit shifted in at that chain's
input leaves it one issued period later than in release 1.0, with the
opposite polarity. Capture loads ``CONTROL`` as it loads every other register. Scan
patterns of release 1.0 therefore do not apply to release 1.1. Patterns for
release 1.1 are generated from the chain report that the change's ECO stage
writes for the tile, which names that chain. The top chains are the same in
both releases.


Tile ports (rip_tile)
---------------------

The tile is hardened once and placed eight times, four as built west of the
centre and four mirrored east of it. Its "centre side" faces the top logic
and its "outer side" faces away. As built, the centre side is the east edge.
Bit *k* of each inward bus lies at the same height as bit *k* of its outward
partner, so that mirrored neighbours line up (``ev_out[55:42]`` has no
partner). Tile pins are on M3 on the north and south edges and on M4 on the
east and west edges.

.. table:: Tile ports

   ================== ===== ====== ========== ================================================
   port               dir   bits   edge       meaning
   ================== ===== ====== ========== ================================================
   clk                in    1      south      gated core clock of the tile's pair
   rst_n              in    1      south      synchronized core reset, active low
   tile_id            in    3      south      tile index, tied at the top
   link_*             --    --     north      as ``link{i}_*`` above
   xbar_*             --    --     south      as ``xbar{i}_*`` above
   cnt_in             in    384    centre     counts, six bits per output, output *k* at
                                              bits 6k+5 to 6k
   cnt_out            out   384    outer      ``cnt_in`` through buffers
   cfg_in             in    39     centre     configuration bus (below)
   cfg_out            out   39     outer      ``cfg_in`` through buffers
   ev_in              in    42     outer      events of the tiles further out
   ev_out             out   56     centre     ``{ev_in, own event}``
   rd_in              in    18     outer      read-back of the tiles further out
   rd_out             out   18     centre     ``rd_in`` ORed with the tile's own answer
   test_se            in    1      south      scan enable
   test_scan_in       in    C      south      chain inputs
   test_scan_out      out   C      south      chain outputs
   ================== ===== ====== ========== ================================================

``cnt``, ``cfg``, ``ev`` and ``rd`` pass through the tile on buffers alone, so
the top needs no channel between tiles. Only the tile's own 14-bit event, its
count register and its copy of the configuration bus are registered. Tiles
are chained from the centre outwards. Tile 3 (west) and tile 4 (east) connect
to the top, and the outermost tiles, 0 and 7, tie ``ev_in`` and ``rd_in`` to
zero. The top's event bus from the west is therefore ``{tile 0, tile 1,
tile 2, tile 3}``, tile 3 in bits 13:0, and from the east ``{tile 7, tile 6,
tile 5, tile 4}``.

.. table:: Configuration bus ``cfg_in``

   ======= ==========================================================
   bits    field
   ======= ==========================================================
   0       request valid, one cycle
   1       write
   2       broadcast write to every tile
   5:3     tile index
   15:6    word offset W
   31:16   write data
   37:32   ``THRESHOLD``
   38      ``ADAPTIVE``
   ======= ==========================================================

.. table:: Read-back bus ``rd_out``

   ======= ==========================================================
   bits    field
   ======= ==========================================================
   0       answer valid
   1       error, no register at W
   17:2    read data
   ======= ==========================================================

A tile that sees a request for itself in cycle *t* (at its ``cfg_in``) writes
the register at the end of cycle *t*\ +1, or drives its answer on ``rd_out``
in cycle *t*\ +2. A ``CONTROL`` write acts on the selector from cycle
*t*\ +3 (`Changes to the routing registers`_). Writes are not answered, so
the top checks the whole address map, including the tile's, before it issues
a request. A tile that is not addressed drives zero. The route table has a
third read port for these reads.

The top ends a tile read with ``apb_pslverr`` and read data 0 when the answer
has its error bit set, as it does when no answer comes. A tile sets the bit
only for an offset with no register, which the top's decode never passes on,
so the bit is not set in operation. The tile of release 1.0 sets it for
offset 0x006, and the tile of release 1.1 answers that offset without it.
