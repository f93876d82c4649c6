Yamuna-TXLL interface
=====================

Yamuna-TXLL packs CXL.cache device-to-host and CXL.mem subordinate-to-master
messages into 68-byte flits, one per ``clk_core`` cycle, and drives each flit
with its CRC-16 on four forwarded-clock lanes toward the ARB/MUX. This manual
gives everything that can be seen at the block's ports and registers. Where
two requests meet on one resource, it gives the outcome or states that the
order is free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.0625 GHz (941 ps). Every port except the APB port is
       synchronous to its rising edge. 100 MHz in scan shift.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk_core``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous at the pin.

Each reset passes through a two-flop synchroniser in its own domain, for
assertion as well as for release. The synchronised reset takes effect on
every register of the domain at one clock edge, so the four lane valids
change together, and so do the ready outputs. ``core_rst_n`` takes effect
at the second ``clk_core`` rising edge at which it is sampled low and ends
at the second edge at which it is sampled high, and likewise ``presetn`` on
``pclk``. The clock of a domain must run while its reset is asserted.

After power-up, ``core_rst_n`` must stay low until ``presetn`` has been
sampled low on three rising edges of ``pclk``.

A reset of one domain alone leaves the other domain running.

* Core reset. Header queues, data rings, staging, credit counters, return
  accumulators, event counters and the core copy of ``CTRL`` return to their
  reset values. Messages and lines that were accepted before the reset took
  effect are discarded. Every ``tl_`` ready is low from the edge at which
  the reset takes effect through the edge E at which it ends, and high from
  E+1, so the first transfer is sampled at E+2. A flit loaded at the edge at
  which the reset takes effect still leaves, and every lane valid is low
  from the next edge until the reset ends. APB accesses to core-domain
  registers complete with ``apb_pslverr`` while the core is seen in reset
  (see `Registers`_).
* APB reset. The APB registers return to their reset values and
  ``apb_pready`` is low while the reset is in effect. The core keeps its last
  control values until the APB side sends ``CTRL`` again after the reset
  ends, which it does within 8 ``pclk`` cycles. Traffic is not interrupted.

Transaction-layer ingress
-------------------------

Every ``tl_`` port transfers on a ``clk_core`` rising edge at which its valid
and its ready are both high. Each ready is driven from a register. A valid
may be raised at any time and need not wait for ready. A sender may drop
valid or change the payload while ready is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``tl_d2h_req_valid``, ``tl_d2h_req_ready``
     - 1
     - in, out
     - D2H request handshake
   * - ``tl_d2h_req_hdr``
     - 78
     - in
     - D2H request, message bits 78 to 1
   * - ``tl_d2h_rsp_valid``, ``tl_d2h_rsp_ready``
     - 1
     - in, out
     - D2H response handshake
   * - ``tl_d2h_rsp_hdr``
     - 19
     - in
     - D2H response, message bits 19 to 1
   * - ``tl_s2m_ndr_valid``, ``tl_s2m_ndr_ready``
     - 1
     - in, out
     - S2M no-data response handshake
   * - ``tl_s2m_ndr_hdr``
     - 29
     - in
     - S2M NDR, message bits 29 to 1
   * - ``tl_s2m_drs_valid``, ``tl_s2m_drs_ready``
     - 1
     - in, out
     - S2M data response header handshake
   * - ``tl_s2m_drs_hdr``
     - 39
     - in
     - S2M DRS header, message bits 39 to 1
   * - ``tl_data_valid``, ``tl_data_ready``
     - 1
     - in, out
     - data line handshake
   * - ``tl_data_line``
     - 512
     - in
     - 64-byte line; bits 128c+127 to 128c are chunk c
   * - ``tl_data_drs``
     - 1
     - in
     - 1 for an S2M DRS line, 0 for a D2H data line
   * - ``tl_data_dh``
     - 16
     - in
     - D2H data header of the line, message bits 16 to 1; ignored when
       ``tl_data_drs`` is 1

A D2H data line and its data header transfer together. An S2M DRS header
(``tl_s2m_drs_*``) and its line (``tl_data_*`` with ``tl_data_drs`` high)
transfer separately, and the n-th DRS header belongs to the n-th DRS line. A
header may arrive before or after its line, by any number of cycles. A DRS
header is sent only once its line can follow it, and a DRS line waits in its
ring until its header is queued, so the order of the two arrivals changes
only the time at which both leave.

Each message travels in the flit with bit 0 (its valid bit) set and the
ingress bits above it, so a D2H request of header ``h`` becomes the 79-bit
message ``{h, 1'b1}``.

Storage seen from the ports: each header channel queues ``HDR_QUEUE_DEPTH``
messages (24), the D2H data headers queue as many, and each data ring holds
64 lines. One line bus serves both rings, so ``tl_data_ready`` falls when
either ring or the data-header queue is nearly full. Lines whose headers or
credits are held back therefore stall the other kind at the bus once their
storage fills, and not before: a DRS ring fills after 64 lines, and D2H data
without credits fills the data-header queue after ``HDR_QUEUE_DEPTH`` lines.

Receive side
------------

The receive side reports, per ``clk_core`` cycle, the credits that the peer
has granted to this transmitter, the receive buffers that have been freed and
must be returned to the peer as credits, and the acks owed. All counts are
unsigned and may be nonzero in any cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rx_txcrd_req``
     - 4
     - in
     - transmit credits granted for D2H requests
   * - ``rx_txcrd_rsp``
     - 4
     - in
     - transmit credits granted for D2H responses
   * - ``rx_txcrd_dh``
     - 4
     - in
     - transmit credits granted for D2H data (a data header with its line)
   * - ``rx_txcrd_ndr``
     - 4
     - in
     - transmit credits granted for S2M NDR
   * - ``rx_txcrd_drs``
     - 4
     - in
     - transmit credits granted for S2M DRS (a header with its line)
   * - ``rx_rxcrd_req``
     - 4
     - in
     - request buffers freed, to be returned in ``ReqCrd``
   * - ``rx_rxcrd_rsp``
     - 4
     - in
     - response buffers freed, to be returned in ``RspCrd``
   * - ``rx_rxcrd_data``
     - 4
     - in
     - data buffers freed, to be returned in ``DataCrd``
   * - ``rx_ack``
     - 1
     - in
     - one ack owed, to be returned as ``Ak``

``rx_`` inputs are counted from the first ``clk_core`` edge at which
``tl_d2h_req_ready`` is sampled high after a core reset, and on every edge
after that. Counts presented while the core is in reset are dropped, so the
receive side must be reset by ``core_rst_n`` as well.

Every message consumes one transmit credit of its class. A data message
(D2H data, S2M DRS) consumes its credit when its line is read from its ring,
which is never after its header is sent. A grant and a consumption in the
same cycle both take effect. A granted credit can be used by the scheduler
from the second edge after it is sampled. Each credit counter holds up to
1,023, and the peer must never have more outstanding than that. Each return
accumulator holds up to 1,023 and each ack accumulator up to 255, which the
receive side must not exceed.

ARB/MUX stall
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``arb_stall``
     - 1
     - in
     - hold off new flits

The link runs below one flit per cycle, so the ARB/MUX holds off the block
with ``arb_stall``, which is synchronous to ``clk_core``. If ``arb_stall`` is
sampled high at edge s, no flit is loaded into the lane registers at edges
s+3 and later until it is sampled low again. At most three flits (at edges s,
s+1 and s+2) are loaded after the ARB/MUX raises it. Once it is sampled low
at edge r, flits may be loaded again from edge r+3. Messages, lines, credit
returns and acks wait while the block is stalled. None is lost.

Lanes
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``lane0_data`` to ``lane3_data``
     - 132 each
     - out
     - flit bits 132n+131 to 132n on lane n
   * - ``lane0_valid`` to ``lane3_valid``
     - 1 each
     - out
     - flit valid, one copy per lane
   * - ``lck0`` to ``lck3``
     - 1 each
     - out
     - forwarded lane clock, ``clk_core`` inverted

A flit is loaded into the lane registers at a ``clk_core`` rising edge. Its
data and valid change after the falling edge of the lane clock and are
sampled by the ARB/MUX at the next rising edge of the lane's own clock, with
at least 410 ps of setup and of hold at the pins. While a lane valid is low,
its data bits are zero. All four lanes carry the same flit in the same cycle.
In scan shift the lane clocks are held low.

Flit
----

A flit is 528 bits. Bits 511 to 0 are four slots of 128 bits, slot k in bits
128k+127 to 128k, and bits 527 to 512 hold the CRC. A flit is one of three
kinds:

* A protocol flit. Slot 0 is the header slot: bits 31 to 0 hold the flit
  header and bits 127 to 32 hold one H format. Slots 1 to 3 each hold one G
  format.
* An all-data flit. All four slots are data chunks and there is no flit
  header. A flit is all-data exactly when four or more chunks are owed at its
  start (see `Rollover`_).
* A control flit (LLCRD). The flit header has ``Type`` set and carries
  credit returns and an ack. All other payload bits are zero.

Flit header
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 0
     - ``Type``
     - 0 protocol flit, 1 control flit
   * - 1
     - reserved
     - 0
   * - 2
     - ``Ak``
     - 1 returns one ack
   * - 3
     - ``BE``
     - 0
   * - 4
     - ``Sz``
     - 0
   * - 7 to 5
     - ``Slot0``
     - H format of slot 0 (0 to 5); 0 in a control flit
   * - 10 to 8
     - ``Slot1``
     - G format of slot 1 (0 to 6); 0 in a control flit
   * - 13 to 11
     - ``Slot2``
     - G format of slot 2
   * - 16 to 14
     - ``Slot3``
     - G format of slot 3
   * - 19 to 17
     - reserved
     - 0
   * - 23 to 20
     - ``RspCrd``
     - response credits returned, 0 to 15
   * - 27 to 24
     - ``ReqCrd``
     - request credits returned, 0 to 15
   * - 31 to 28
     - ``DataCrd``
     - data credits returned, 0 to 15

Messages
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Message
     - Bits
     - Credit class
     - Carries a line
   * - D2H request (Req)
     - 79
     - req
     - no
   * - D2H response (Rsp)
     - 20
     - rsp
     - no
   * - D2H data header (DH)
     - 17
     - dh
     - yes
   * - S2M no-data response (NDR)
     - 30
     - ndr
     - no
   * - S2M data response (DRS)
     - 40
     - drs
     - yes

Bit 0 of every message field is its valid bit. A field whose valid bit is 0
is empty and all its bits are zero. Bits of a slot that no field covers are
zero.

Slot formats
~~~~~~~~~~~~

The formats follow the upstream formats of the CXL 2.0 specification, section
4.2, without the MAC format. Offsets are bit positions within the 128-bit
slot. H formats start at bit 32, after the flit header.

.. list-table::
   :header-rows: 1

   * - Format
     - Fields (offset)
   * - H0
     - DH (32), Rsp (49), Rsp (69), NDR (89)
   * - H1
     - Req (32), DH (111)
   * - H2
     - DH (32), DH (49), DH (66), DH (83), Rsp (100)
   * - H3
     - DRS (32), NDR (72)
   * - H4
     - NDR (32), NDR (62)
   * - H5
     - DRS (32), DRS (72)
   * - G0
     - one 16-byte data chunk (0)
   * - G1
     - Rsp (0), Rsp (20), Rsp (40), Rsp (60)
   * - G2
     - Req (0), DH (79), Rsp (96)
   * - G3
     - DH (0), DH (17), DH (34), DH (51), Rsp (68)
   * - G4
     - DRS (0), NDR (40), NDR (70)
   * - G5
     - NDR (0), DRS (30), DRS (70)
   * - G6
     - DRS (0), DRS (40), DRS (80)

Codes 6 and 7 of ``Slot0`` and 7 of ``Slot1`` to ``Slot3`` are never sent. A
generic slot that carries no message has a format code from 1 to 6 and is all
zero. A header slot that carries no message has format code 0 and is all
zero above the flit header. Within a flit, the messages of one channel
appear in arrival order in slot order, and within a slot in order of
increasing offset. Messages of different channels may be interleaved in any
order.

Rollover
~~~~~~~~

Each data header (DH or DRS) owes four chunks of its line, chunk 0 first.
Owed chunks are sent in the order of their headers, in generic slots, as
soon as possible:

1. At the start of a flit, if four or more chunks are owed, the flit is
   all-data and its slots carry the next four owed chunks, slot 0 first.
2. Otherwise slot 0 is the header slot. In each of slots 1 to 3 in turn, if
   a chunk is owed the slot is G0 and carries the next owed chunk. Otherwise
   it holds another G format.
3. A data header owes its chunks from the field that carries it, so the
   generic slots that follow it in the same flit are data.

A chunk is never sent ahead of its header, and a G0 slot never appears while
no chunk is owed.

Credit returns and acks
~~~~~~~~~~~~~~~~~~~~~~~

Every protocol and control flit returns, in each of ``RspCrd``, ``ReqCrd``
and ``DataCrd``, the smaller of 15 and the count accumulated for that class,
and sets ``Ak`` when an ack is owed. What a flit returns is removed from the
accumulators. All-data flits return nothing. When no message can be sent and
no chunk is owed, but credits or an ack are waiting, a control flit is sent,
so returns never wait for traffic. A flit loaded into the lane registers at
edge L returns what was sampled up to edge L-4, and later samples go in a
later flit.

CRC
~~~

The CRC is CRC-16 with polynomial x^16 + x^15 + x^14 + x^13 + x^12 + x^6 +
x^4 + x + 1 (0xF053, the leading term implied), over flit bits 0 to 511,
bit 0 first, with an initial value of 0xFFFF and no final inversion. The
register shifts left: for each bit b, feedback = b XOR crc[15], crc =
(crc << 1) XOR (feedback ? 0xF053 : 0). The result is flit bits 527 to 512,
crc[15] in bit 527.

Scheduling
----------

In each cycle the scheduler decides one flit from the queued messages, the
lines available to the packer, the transmit credits and the owed chunks. For
the header slot and then for each generic slot that is not data, it takes the
legal format that carries the most messages. The choice between formats of
equal count is free. A message is legal in a slot when it is at the head of
its channel (after those already taken in the same flit), its channel has a
transmit credit left for it (for a data message, its line's read already
consumed the credit), and, for a data message, its whole line is already in
the packer's path. At most four messages of one channel leave in one flit.

A channel whose head message has had a credit but has not been sent in
``CTRL.age_limit`` consecutive flits is aged. Aged channels take the header
slot in turn, and the slot takes the densest format that carries the head of
the channel it serves. It serves the first aged channel with a legal head
after the one it last served as aged, in the order Req, Rsp, NDR, DRS, DH and
round again to Req, starting at Req after a core reset. While an aged channel
has a legal head, a flit starts at most one line, and only in its header slot:
a second data header in the header slot, or a DRS header in a generic slot, is
not legal then. Every message with credits therefore leaves within
``CTRL.age_limit`` + 8 decisions, counted from the first decision at which it
is legal at the head of its channel, leaving out the cycles in which
``arb_stall`` or ``CTRL.tx_enable`` stops decisions.

Each data ring is read in its own order, oldest line first. A ring is read
only when the header of its next line is queued and a credit of its class
remains beyond the lines already read, so a DRS line whose header is late,
or whose credits are withheld, never holds back the reads of D2H data (and
the reverse). The shared line bus is the one coupling between them (see
`Transaction-layer ingress`_).

A flit is sent every cycle while any message can leave or any chunk is owed,
unless ``arb_stall`` or ``CTRL.tx_enable`` prevents it. With no flit, the lane
valids are low.

Latency
-------

Edge 0 is the ``clk_core`` edge at which a message or line transfers at its
port. For a DRS header and its line, which transfer separately, edge 0 is the
later of the two transfers. With no other traffic, credits available and no stall, a header
(data headers included) is loaded into the lane registers at most 7 edges
later, and the last chunk of a line at most 9 edges later. The data bits of
the lane register are visible at the pins from the next lane clock falling
edge.

Throughput
----------

With messages of every channel queued and credits to spare, a flit leaves
every cycle: 1,000 flits in 1,000 cycles. A stream of DRS lines alone, each
with its header, sends at least 800 lines per 1,000 cycles. That figure
follows from the formats: with one DRS header in each header slot, a flit
carries one header and three chunks, so four chunks are owed after four
such flits and the fifth is all-data, which is four lines in five flits. H5
and G6, which carry two or three DRS headers, raise it when more lines are
in the packer's path.

Registers
---------

The APB3 port is a 32-bit slave with a 12-bit byte address. Every access
completes in its access phase with no wait state (``apb_pready`` high),
except while ``presetn`` is in effect. Addresses are word-aligned, and
``apb_paddr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
   * - ``apb_paddr``
     - 12
     - in
   * - ``apb_pwdata``
     - 32
     - in
   * - ``apb_prdata``
     - 32
     - out
   * - ``apb_pready``, ``apb_pslverr``
     - 1
     - out

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - 0x54584C4C
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - pclk, copied to core
     - 0x00000801
     - bit 0 ``tx_enable``; bit 1 ``count_hold`` (from release 1.2); bits 15
       to 8 ``age_limit``
   * - 0x008
     - ``STATUS``
     - RO
     - pclk
     - 0x00000000
     - bit 0 core in reset; bit 1 ``CTRL`` copy in flight; bits 7 to 4
       ``revision`` (from revision C)
   * - 0x010
     - ``FLITS``
     - RO
     - core snapshot
     - 0
     - flits sent, all kinds
   * - 0x014
     - ``CTRL_FLITS``
     - RO
     - core snapshot
     - 0
     - control flits sent
   * - 0x018
     - ``LINES``
     - RO
     - core snapshot
     - 0
     - lines whose last chunk was sent
   * - 0x01C
     - ``STALLS``
     - RO
     - core snapshot
     - 0
     - stalled cycles (see `Stall count`_)
   * - 0x020
     - ``TXCRD0``
     - RO
     - core snapshot
     - 0
     - transmit credits held: bits 9 to 0 req, 19 to 10 rsp, 29 to 20 ndr
   * - 0x024
     - ``TXCRD1``
     - RO
     - core snapshot
     - 0
     - transmit credits held: bits 9 to 0 dh, 19 to 10 drs

Unused bits read as zero and writes to them are ignored. An access to an
offset not listed, or a write to a read-only register, completes with
``apb_pslverr`` high, changes nothing and reads zero. The 32-bit counters
wrap.

``CTRL.tx_enable`` at 0 stops new flits as ``arb_stall`` does. ``age_limit``
is the starvation threshold in flits. A written 0 reads back as 0 and is
taken as 1 by the core. A head's count of unsent flits stops at 255, and
the head is aged whenever the count is at or above the limit in effect, so
a lower limit written during a wait takes effect at the next decision.

Stall count
~~~~~~~~~~~

Revision C (releases 1.4 and 1.5) reads 2 in ``STATUS.revision``.
Revisions A and B (releases 1.0 to 1.3) have no such field and read 0
there. The turn among aged channels of release 1.5 changes no register, so
the field stays 2.

In revisions A and B, ``STALLS`` counts every ``clk_core`` cycle in which
``arb_stall`` was sampled high. In revision C it counts such a cycle only
if a flit would have been decided in it had ``arb_stall`` been low, that is
with the core's copy of ``tx_enable`` at 1 and at least one of these
waiting:

* a req, rsp or ndr message at its queue head with a transmit credit of its
  class,
* a D2H data header with its line, or an S2M DRS header whose line has
  reached the block's staging path, with a credit of its class,
* data chunks still owed by a data header already sent,
* credit returns or acks to be sent.

A stall while nothing could be sent, for lack of traffic, of transmit credit,
of a DRS header's line or of ``tx_enable``, is not counted. A counted stall
sampled at edge s adds to ``STALLS`` at edge s+2 in every revision, and the
counter hold, the snapshots and the resets act on it alike. In the first
cycle after a core reset ends nothing can wait, so no stall is counted
there.

Counter hold
~~~~~~~~~~~~

Release 1.2 adds ``CTRL.count_hold``. Release 1.1 and earlier ignore a write
to bit 1 and read it as 0. The bit is copied to the core with the rest of
``CTRL``. While the core's copy is 1, the four event counters (``FLITS``,
``CTRL_FLITS``, ``LINES`` and ``STALLS``) keep their value, and flits, lines
and stalls of that time are never counted. ``TXCRD0``, ``TXCRD1``, the
snapshots and every other function run on unchanged. When the core's copy
returns to 0, the counters count again from the value they held.

Each counter read returns a snapshot of its own, so a set of four reads
taken while traffic runs mixes moments. To read one consistent set, write
``CTRL`` with bit 1 set, wait until ``STATUS`` bit 1 reads 0, and start the
reads 12 ``pclk`` cycles or more after that read. Every such read of the four
counters returns the same set until ``CTRL`` is written with bit 1 clear.
Then write ``CTRL`` with bit 1 clear to count again. A write that changes
``tx_enable`` or ``age_limit`` must keep bit 1, so software writes ``CTRL``
by read, modify and write.

Resets and the hold:

* A core reset clears the counters and the core's copy of ``count_hold``.
  The APB side keeps ``CTRL`` and sends it again after the reset ends (see
  the crossings below), and the hold returns when that copy reaches the
  core. Events in between are counted: at most those of the first 8
  ``pclk`` cycles plus 4 ``clk_core`` cycles after the reset ends, which is
  90 ``clk_core`` cycles at the nominal clocks (10 ns and 0.941 ns).
  ``STATUS`` bit 1 reads 1 from at most 3 ``pclk`` cycles after the reset
  takes effect until that copy is acknowledged, so the rule for a consistent
  set starts again from the first read of 0 after the reset.
* An APB reset clears ``CTRL``, ``count_hold`` included, and the cleared
  hold reaches the core with the copy that follows the reset. Until then
  the counters keep holding.

Crossings seen at the registers:

* A write to ``CTRL`` updates the APB register at once. The value is copied
  to the core by a request and acknowledge handshake and takes effect there
  within 4 ``pclk`` cycles and 4 ``clk_core`` cycles. A flit decided while the
  copy is in flight uses the old value or the new one; which one is free.
  Writes that follow each other faster are merged, and the last one always
  reaches the core. ``STATUS`` bit 1 is high from the write until the core
  has acknowledged the last value. It falls at most 3 ``pclk`` cycles after
  the last value takes effect in the core, also for the copy that is sent
  again after either reset.
* The core-domain registers (offsets 0x010 to 0x024) read a snapshot that the
  core takes on request. The APB side requests a new snapshot continuously,
  so a read returns values from at most 12 ``pclk`` cycles before the access.
  A read of a counter while it counts returns such a snapshot, and two reads
  of one counter never go backward unless it wraps or either domain is reset.
  After an APB reset the snapshots read zero until the first new one lands,
  which is at most 12 ``pclk`` cycles after the reset ends.
* In a snapshot, ``TXCRD0`` and ``TXCRD1`` show the credit counters as of
  one ``clk_core`` edge x. They hold the grants sampled before x, less the
  credits taken by the headers of flits decided before x and by the line
  reads launched at or before x.
* While the core is seen in reset (``STATUS`` bit 0), accesses to ``CTRL``
  and to the core-domain registers complete with ``apb_pslverr`` high, change
  nothing and read zero. The reset status reaches the APB side through a
  two-flop synchroniser. An access whose access phase begins at the first or
  second ``pclk`` edge after the core reset takes effect may still complete
  without error, with the last snapshot. In the same way, an access whose
  access phase begins at the first or second ``pclk`` edge after the core
  reset ends may still complete with ``apb_pslverr``. A copy of ``CTRL`` in
  flight when the core reset takes effect is abandoned, and the APB side
  sends ``CTRL`` again after the core reset ends.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_mode``
     - 1
     - in
     - 1 in scan test: bypasses the reset synchronisers and holds the lane
       clocks low
   * - ``scan_en``
     - 1
     - in
     - 1 to shift the scan chains
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - chains 0 to 6 on ``clk_core``, chain 7 on ``pclk``

In functional use ``scan_mode`` and ``scan_en`` are held low. The chains are
inserted after synthesis. Each chain's cells and order are listed in the
build's scan report.

Supply
------

``VDD`` and ``VSS`` are the supply and ground pins of the abstract only, and
not ports of the RTL. They are the block's M9 straps, and their use is given
in the *Yamuna-TXLL integration* manual (section *Power*).
