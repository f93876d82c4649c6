Yamuna-TXLL protocol and reference models
=========================================

The credit, order and rollover rules of Yamuna-TXLL are model-checked in two
Murphi models, and its cycle-level figures come from a Python reference
model. The message model checks the rules between the transaction layer,
the transmitter and the peer, with one flit as the unit of time. The pipeline
model checks the scheduler pipeline of the specification cycle by cycle,
from the ring read to the packer. The reference model follows the interface
specification bit for bit and gives the figures that the testbench must
reach. All three are in ``model/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Action
   * - ``make model``
     - generates, compiles and runs both Murphi models with rumur, and fails
       on an error or when a model does not finish within ``MODEL_TIMEOUT``
       (600 s). Runs outside CI.
   * - ``make model-ref``
     - runs the reference model's self-test, and fails when the CRC vectors
       in ``tests/cases/`` differ from what the model writes. Part of
       ``make test``.
   * - ``make model-vectors``
     - rewrites ``tests/cases/crc_vectors.hex``

The verifiers are compiled with ``-O2 -mcx16`` and run on 4 threads
(``MODEL_THREADS``). Build outputs and the full logs go to ``build/model``.

Message model
-------------

The model (``txll_messages.m``) holds the five header queues, the two data
rings, the lines in the packer's path, the owed chunks, the transmit credits
of every class and the return accumulator, and an abstract receiver. Rules
fire one at a time in any order: a header arrives, a line crosses the data
bus, the peer grants a credit, a receive buffer is freed, a ring is read, or
a flit is sent.

A ring is read when its next line's header is queued, a credit of its class
is left and the path has room, and the read takes the credit. A protocol
flit is assembled slot by slot. The header slot takes any format that is
densest overall, or densest among the formats that carry some channel's
head, which covers every format the age rule can force. Each generic slot
carries the next owed chunk if one is owed, and otherwise any densest G
format. Fields are filled in offset order, and a data header appends its
line's four chunks to the owed list. A flit starts as all-data when four or
more chunks are owed, and a control flit is sent when nothing else can go
and a return is waiting.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Size
     - Reason
   * - DRS and D2H data header queues
     - 2
     - two data headers of one channel meet in one slot (H5, G5)
   * - Req, Rsp and NDR queues
     - 1
     - each competes with a data header for a slot
   * - data rings
     - 1 line each
     - a full ring stops the shared data bus
   * - lines in the packer's path
     - 2
     - the two staging halves, one line of each ring or two of one
   * - credits per class
     - 2 for data, 1 for Req, Rsp and NDR
     - two lines of one class in the path
   * - return accumulator
     - 1, one per flit
     - ReqCrd, RspCrd, DataCrd and Ak follow the same rule
   * - sequence tags
     - 1 bit per channel and per ring
     - an exchanged, lost or repeated message changes the tag

The receiver expects the tags of each channel to alternate, and keeps a
list of owed lines. A chunk must belong to the oldest owed line, with the
next chunk index, and carry that line's tag, so a DRS header paired with the
wrong line is an error. A message is an error when the receiver has no
granted credit of its class left for it.

Deadlock is checked by draining. From any reachable state the model can
switch to one of three drain modes, in which no header or line arrives except
a DRS header or line that completes a pair, and the peer keeps granting
credits. In the first mode every class is granted. In the second, D2H data
credits are withheld for ever, and in the third DRS credits are withheld and
no missing DRS header or line ever comes. In a drain mode every rule removes
work, completes a pair or adds a credit up to its limit, and the last two
can happen only a bounded number of times, so every path ends. The verifier runs
with ``--deadlock-detection stuck``, and a drain that ends before every
queue, ring, owed chunk and return of the granted classes is empty is
reported as a deadlock. This shows that every schedule drains, not only that
some schedule can.

.. list-table:: Checks
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Check
   * - order per channel
     - receiver tag per channel
   * - data after its header, chunk order, line paired with its header
     - receiver owed-line list
   * - credits never below zero, no message beyond credit
     - range of the credit counters, receiver credit count, invariant that
       the transmitter never holds more than the peer granted
   * - no deadlock, with either data class withheld
     - the three drain modes
   * - returns sent with nothing queued
     - a drain must also empty the return accumulator, which only a control
       flit can do while nothing is queued

Each check was seen to fail on a broken copy of the model.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Broken copy
     - Result
   * - DRS ring read without its header queued
     - deadlock with DRS withheld: headerless DRS lines fill the path and
       hold back D2H data
   * - ring read without a credit
     - credit below zero
   * - no control flit
     - deadlock with a return waiting and nothing queued
   * - all-data flit only from five owed chunks
     - deadlock
   * - a third line in the path
     - more lines owed than staging holds

The model leaves out the following.

* ``arb_stall``. In a model whose rules fire in any order, a stall is a
  stretch in which no flit rule fires, and every such stretch is explored.
  The stall is modelled cycle by cycle in the pipeline model.
* The per-flit limit of four messages of one channel, which the queue depths
  never reach, and the 15 of each return field, which is reduced to one.
* Timing: the grant latency, the read path and the pipeline registers.
* The age counters, the turn among aged channels and the limit of one new
  line while an aged head waits. A flit that leaves a line out under that
  limit sends what a flit sends when the line has not arrived yet, which the
  model explores.
* Queues of two for Req, Rsp and NDR, and rings of two lines. Either runs
  past five minutes.

Pipeline model
--------------

The model (``txll_pipeline.m``) steps one ``clk_core`` edge per rule. The
registers are the ring occupancy, the DRS header count, the transmit credit
counters of both data classes, the read address, the SRAM output, the
read-data register, the two staging halves, the owed-chunk list, the
decision register and the registered ``arb_stall``. At each edge one
environment event is applied (a D2H line, a DRS line, a DRS header, both, a
grant of either class, a change of ``arb_stall``, or nothing), and the
scheduler makes one choice: no data header, or one or two data headers of
one class in the header slot or in a generic slot after the owed chunks. In
the same step:

#. The packer reads the decision register, and every chunk it names must sit
   in a staging half.
#. A half whose line has no undecided chunk is freed at this edge, because
   the decision register holds its last chunks.
#. The line in the read-data register is available while it is not
   headered and a half is free or freed at this edge.
#. The decision takes owed chunks first, then the chosen data headers, from
   the oldest available line of the class, then their chunks.
#. The read-data register moves into a free or freed half (half 0 first),
   the SRAM output into the read-data register and the read address into the
   SRAM, each when the stage ahead moves or is empty. Otherwise each holds.
#. A ring read is launched into a free or moving read address when the ring
   holds a line, a credit is left and, for DRS, a header is queued beyond the
   lines already read. The read takes the credit.

A second start state runs a data-only DRS stream: a line, a header and a
grant at every edge, a queue of eight, and the densest choice, which puts
every available DRS line in the header slot. A counter adds five for each
DRS header and subtracts four for each edge from the first header on,
clipped at 8. Its invariant is that it never falls below -12, which holds
only if at least four lines leave in every five cycles in steady state.

.. list-table:: Checks
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Check
   * - a chosen data header's chunks are present when the packer needs them
     - packer lookup of every chunk in the decision register
   * - staging never overwritten while needed
     - the half that the read-data register enters must be free after the
       freed halves are released, and no headered line may stay in the
       read-data register
   * - owed chunks never exceed the staged data
     - invariant that the owed count equals the undecided chunks of the
       headered lines in staging, and that every owed line is in staging
   * - order and pairing
     - receiver tags per class and owed-line list, as in the message model
   * - credits never below zero
     - assertion at the ring read
   * - four lines in five cycles for a DRS stream
     - rate counter invariant

The checks were seen to fail on broken copies. With a line counted as
available only while a half is already empty, the rate invariant fails, and
the reference model gives 667 lines per 1,000 cycles for that copy. With a
half freed one chunk early, the packer finds a chunk missing.

The model leaves out the following.

* The ingress registers and the grant register, each a uniform delay of one
  edge. Arrivals enter the ring or queue directly and grants the counter.
* Req, Rsp and NDR. A choice of fewer data headers than are available stands
  for the slots they take.
* Returns, acks and control flits, which the message model and the reference
  model cover.
* Two events in one cycle, other than a DRS line with its header.
* Oldest-first between the rings. When both rings are eligible either may be
  read.
* Line tags are kept modulo 3, enough to tell apart the lines of one class in
  staging and the read-data register.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - States
     - Rules fired
     - Time on 4 threads
     - Result
   * - message
     - 6,012,984
     - 20,844,408
     - 122 s
     - no error
   * - pipeline
     - 2,430,345
     - 24,421,899
     - 162 s
     - no error

Reference model
---------------

``txll_ref.py`` uses the Python 3.11 standard library only. It contains the
CRC-16 bit-serially as the interface specification gives it, an encoder and a
decoder for every flit kind and format with the field offsets, the rollover
rule, the credit counters and return accumulators, and a transmitter that
steps one edge at a time through the pipeline of the specification. The
scheduler takes the densest format per slot, breaking ties toward the lowest
format code, applies the age rule with the aged channels' turn and the limit
of one new line while an aged head waits, keeps to the limit of four messages
per channel, and falls back to a control flit. A receiver decodes every flit
at the lanes and checks its CRC, formats, empty fields, rollover, per-channel
order, chunks, credits and returns.

``python3 model/txll_ref.py --selftest`` checks the CRC against a polynomial
division, every format in a round trip and against its slot, the decoder's
rejection of a CRC error, a stray G0, a message where a chunk is owed and a
reserved bit, the latencies, the figures below, the age bound at the reset
value of ``CTRL.age_limit``, a control flit with nothing queued, and the
three flits after ``arb_stall``. It prints the figures and a closing
``N passed, N failed`` line, and exits nonzero on any failure.
``--vectors FILE`` writes 64 CRC vectors, one 528-bit flit per line in hex
(CRC, underscore, payload), readable with ``$readmemh``.

.. list-table:: Figures
   :header-rows: 1
   :widths: 45 20 35

   * - Figure
     - Value
     - Limit
   * - ``flits_per_kcycle``, sustained workload
     - 1000
     - 1000
   * - ``lines_per_kcycle``, DRS stream
     - 834
     - at least 800
   * - Req, Rsp and NDR header latency
     - 4 edges
     - 7
   * - D2H data and DRS header latency
     - 6 edges
     - 7
   * - line latency, last chunk
     - 7 edges
     - 9
   * - longest wait of a head with credits, ``age_limit`` 8
     - 10 cycles
     - 16

In the DRS stream the flits repeat every six cycles: H5 with two DRS headers,
an all-data flit, three flits of H3 with one DRS header each, and an all-data
flit. That is five lines in six cycles, so a window of 1,000 cycles holds 833
or 834 lines. The sustained workload offers every channel at every edge, keeps every
credit counter above 64, and reports a return of each class at every edge
and an ack at about half of them. Its flits are protocol and all-data flits
only.

Decisions
---------

The documents leave these points open, and the models take them as follows.

* The read-data register holds its line until a staging half is free or
  freed. The SRAM output and the read address hold behind it, so the read is
  issued again at the same address. The credit is taken once, when the read
  is first launched.
* A line is available from the read-data register only when the freeing of
  its half is known from registered state, which is a decision register that
  holds that half's last chunks. The decision being computed never frees a
  half in the same cycle.
* The read launched at edge 1 for a line and its DRS header captured at edge
  0 sees the header in its ingress register, which the pipeline table
  requires.
* A ready output is high while its queue or ring has room for the entry in
  its ingress register and one more.
* The age counter counts flits of every kind in which the head was legal and
  not sent, and restarts when the head is sent or stops being legal. A stalled
  cycle sends no flit and does not count.
* A generic slot with no message carries code 1.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - No.
     - Finding
     - Consequence
   * - 1
     - With D2H data credits withheld, D2H lines fill the data header queue
       and ``tl_data_ready`` falls, so a DRS line can no longer cross the bus
       and its queued DRS header never leaves. Trace: a DRS header arrives, a
       D2H line arrives and fills its ring, every class but D2H data is
       granted, and the drain stops with the DRS header queued. The
       interface specification states this coupling for a full DRS ring
       (section *Transaction-layer ingress*) but not for D2H data, whose
       header queue fills after ``HDR_QUEUE_DEPTH`` lines rather than 64.
       Section *Scheduling* says the rings never hold each other back.
     - accepted as the bus coupling. The drain check allows a DRS header
       whose line is held at a blocked bus.
   * - 2
     - A DRS header that arrives k edges before its line reaches the lanes
       k + 6 edges after its own transfer, beyond the limit of 7 for k of 2
       or more. The limit holds when counted from the later of the header's
       and the line's transfer (6 edges, and 7 for the last chunk).
     - the interface specification, section *Latency*, does not say from
       which transfer a data header counts. The reference model checks the
       later one.
   * - 3
     - A line counted as available only once its half is already empty
       gives two lines per three cycles (667 per 1,000) in a DRS stream,
       below the 800 required.
     - the read-data bypass of the specification is required, and the
       pipeline model holds it.
   * - 4
     - A DRS header whose line never comes stays queued for ever.
     - not a fault. The drain modes assume that the transaction layer
       completes every pair, except with DRS withheld.
   * - 5
     - The occupancy at which ``tl_data_ready`` and the header readies fall
       is not given.
     - the models take the rule in *Decisions*.
