Yamuna-TXLL specification
=========================

Yamuna-TXLL is the transmit half of the CXL 2.0 link layer for the 68-byte
flit. It takes CXL.cache device-to-host (D2H) and CXL.mem subordinate-to-master
(S2M) messages from the transaction layer, packs them into one flit per
``clk_core`` cycle, appends CRC-16 and drives the 528-bit flit on four
forwarded-clock lanes toward the ARB/MUX. Throughput is one flit per cycle,
which is more than the x16 link at 32 GT/s can take (about 0.94 billion flits
per second), so the ARB/MUX holds the block off when it must.

The block is hardened flat as ``yamuna_txll`` in ASAP7 at 1.0625 GHz (941 ps)
and signed off at SS, 0.63 V, 100 C with 5% OCV, with hold also at FF. It has
38,499 synthesised cells and eight SRAM macros, and in run signoff-5 it was
routed with 49,326 cells, 8,566 of them hold buffers and 1,883 clock-tree
cells. A flat run from an empty build took 2 h 34 min to 3 h 34 min on eight
threads (runs signoff-1 to signoff-4), and a partition boundary would cut the
lane clock paths, whose window must be closed on one clock tree.

What is seen at the ports and registers is defined in the interface
specification (*Yamuna-TXLL interface*). The flit, slot formats, rollover,
credit and CRC rules given there are not repeated here.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Unit
     - Module
     - Function
   * - top
     - ``yamuna_txll``
     - port list, unit instances, reset synchronisers
   * - package
     - ``txll_pkg``
     - widths, format codes and field offsets shared by the units
   * - ingress
     - ``txll_ingress``
     - port registers and valid/ready of the four header channels and the
       data bus
   * - header queues
     - ``txll_hdr_queue`` (five instances)
     - flop FIFOs of ``HDR_QUEUE_DEPTH`` entries for Req, Rsp, NDR, DRS and
       the D2H data header taken from the bus sideband, with one write and
       four read ports (head to head+3)
   * - data buffer
     - ``txll_data_buffer``
     - write and read sequencing of the two 64-line rings over the eight
       SRAMs, the choice of ring for each read, and the 512-bit read-data
       register
   * - staging
     - ``txll_stage``
     - eight 16-byte chunks (two lines) and their refill
   * - scheduler
     - ``txll_scheduler``
     - format scorer and selector, age rule, control flit choice, and the
       one-cycle loop from registered flags to dequeue counts and chunk
       selects
   * - packer
     - ``txll_packer``
     - header-slot and generic-slot assembly and the chunk crossbar (1,024
       staged bits into 512 slot bits)
   * - credit and ack
     - ``txll_credit``
     - transmit credit counters, return and ack accumulators, flit-header
       fields
   * - CRC
     - ``txll_crc``
     - CRC-16 of the 512-bit payload, between the slot register and the lane
       registers
   * - lanes
     - ``txll_lane_tx`` (four instances)
     - lane data and valid registers and the forwarded-clock cell
   * - registers
     - ``txll_apb_regs``
     - APB3 slave, control, status, event counters and their crossings to
       ``clk_core``
   * - wrappers
     - ``txll_sram_2p``, ``txll_clock_gate``, ``txll_lane_clock``,
       ``txll_sync``, ``txll_reset_sync``
     - the SRAM macro, the ICG cell, the lane clock NOR2, two-flop
       synchronisers and reset synchronisers

The sizing parameter is ``HDR_QUEUE_DEPTH``, planned at 16 and accepted from 8
to 24. One entry in each of the five queues adds 181 bits of header, so one
step of depth moves the count by roughly 700 cells. The depth is set once,
after the first synthesis, to bring the placed instance count nearest 49,000.
At 16 the first synthesis gave 32,560 cells and 35,407 placed instances (run
place-1), and at 24 it gave 38,505 cells with the eight macros (run place-2,
about 740 cells a step), so the depth is set to 24, the largest accepted,
which gave 41,398 placed instances before the clock tree, taps included (run
place-2). That is the planned size. The frozen RTL now synthesises to 38,499
standard cells besides the macros (run signoff-5). The planned size is smaller
than the first estimate of 49,000 instances, which assumed about 42,000 cells
besides the flops, where synthesis at depth 24 gave 25,428 logic cells and
3,374 buffers (run place-2), and nothing is added to reach the estimate. The
design check counts the placed instances against 41,398 (within 10%) and
reports clock-tree and hold buffers apart.

Pipeline and latency
--------------------

Edge 0 is the ``clk_core`` edge at which a message or line is captured in its
ingress register. The table gives each edge for a lone header and for a
line with its data header on an idle link.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Edge
     - Header
     - Line
   * - 0
     - ingress register
     - ingress register
   * - 1
     - queue entry and registered head flags
     - SRAM write, and the read address launched for the same line when its
       ring is caught up and eligible
   * - 2
     - decision register
     - SRAM read
   * - 3
     - slot register
     - read-data register, line counted as available
   * - 4
     - lane register with CRC (header done, limit 7)
     - staging register, decision with the data header and chunks 0 to 2
   * - 5
     -
     - slot register, decision with chunk 3
   * - 6
     -
     - lane register with the data header (limit 7)
   * - 7
     -
     - lane register with chunk 3 (line done, limit 9)

The limits of 7 and 9 edges count all headers, data headers included, and are
set by the controller's load-to-use budget. A data header may be chosen only
when its whole line is available, so the chunks that the rollover rules then
demand are always present. A line counts as available from the cycle in which
it sits in the read-data register and the staging half that it will fill is
free at the start of that cycle. It enters staging on the edge at which the
decision is registered, one cycle before the packer reads it.

Each ring is read in its own order. A ring is eligible for its next read when
the header of its next line is queued (always true for D2H data, whose header
arrives with the line) and a data credit of its class is free beyond the
lines already in the read path and staging. The credit is consumed when the
read is launched. Eligible rings are served oldest line first. A line in
staging can therefore always be sent, and a DRS line whose header is late, or
whose credits the host withholds, never holds back the ring reads of D2H data
(or the reverse). The two kinds meet only at the shared line bus, once a ring
or the data-header queue fills (*Yamuna-TXLL interface*, section
*Transaction-layer ingress*). Each line stays in staging for two cycles, so
the two staging halves and the read-data register sustain one line per cycle
in a run of all-data flits.

Scheduler
~~~~~~~~~

In each cycle the scorer checks each header-slot format (H0 to H5) and each
generic-slot format (G0 to G6) against the queue heads, the transmit credits,
the available lines and the owed-chunk count. The selector takes the densest
legal format for the header slot and then for each generic slot that is not
data. The format choice, its dequeue and the credit update form one loop that
must close in one cycle. Its inputs are registered (head counts per channel,
credit flags, line availability, the owed-chunk count, the aged flags, the
returns-pending flag and the stall), and its outputs are the per-channel
dequeue counts, the slot formats and the chunk selects. Candidate formats for
the four slots are computed in parallel with one-hot selects, and counts are
clamped to 0 to 4, so the loop needs no adder or comparator where a
registered flag can stand in. The head entries that the decision takes are
captured at the decision edge, so the packer needs no queue read.

Each channel has a counter of consecutive flits in which its head had a
credit and was not sent. When the counter reaches ``CTRL.age_limit`` the
channel's aged flag is set in a register. The comparison stays outside the
loop because only the registered flag enters it. A five-bit register,
cleared by the core reset, marks the channels that follow the one the header
slot last served as aged, so the turn among aged channels also comes from
registered state. The turn and the bound that follows are given in the
*Yamuna-TXLL interface*, section *Scheduling*.

The bound of ``CTRL.age_limit`` + 8 decisions follows from three limits. A
head is aged at the decision after its ``age_limit``-th unsent flit, and from
then on every protocol flit serves one aged channel in turn, so at most four
other channels take a header slot before it. Two new lines can start only
when nothing is owed, and with their DRS headers in the last generic slot
such a flit leaves eight chunks owed and two all-data flits behind it. So
while an aged head waits, a flit starts at most one line, in its header
slot, whose generic slots then carry three chunks, and it adds at most one
owed chunk. At most eight chunks are owed when the head ages, which takes
two all-data flits, and one more can fall before its own slot, which is at
most 2 + 4 + 1 = 7 decisions after it aged. The mask that does this,
``aged_waiting``, is the OR of the aged flags whose head is legal and enters
the loop beside them. Without it, four header slots with DRS headers in
their generic slots could each be followed by two all-data flits.

When no message can be sent and no chunk is owed, but a return accumulator is
nonzero or an ack is owed, the scheduler sends a control flit (LLCRD). It is
the lowest choice of the selector, so it never displaces traffic.

ARB/MUX stall
~~~~~~~~~~~~~

The x16 link takes about 0.94 billion flits per second against the block's
1.0625 billion, so under sustained traffic the ARB/MUX holds the block off
with ``arb_stall`` for roughly one cycle in nine. ``arb_stall`` is captured in
a register beside its pin, and a stall sampled at edge s blocks the decision
registered at s+1. The flits loaded into the lane registers at s, s+1 and s+2
were decided before that and still leave, which gives the three flits that
the interface specification allows (section *ARB/MUX stall*). Nothing else in
the pipeline is held. Staging stops draining, so ring reads stop for lack of
a free half, and no credit, return or ack is taken while no flit is
decided. ``CTRL.tx_enable`` at
0 stops decisions in the same way.

Memories
--------

The data buffer is eight ``fakeregfile_128x64`` two-port macros from the ASAP7
kit, each 8.36 x 33.6 um, with one read and one write port whose clocks
(``rclk``, ``wclk``) are both on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Item
     - Mapping
   * - line bits
     - SRAM k holds bits 64k+63 to 64k of every line (k = 0 to 7)
   * - address bit 6
     - ring, 0 for D2H data and 1 for S2M DRS
   * - address bits 5 to 0
     - entry within the ring
   * - write mask
     - all ones, because lines are written whole

A read and a write of the same address on the same edge never happen by
construction, and an assertion checks it in simulation.

The write mask reaches the macros as a constant. The RTL ties every
``wmask_in`` bit high, and synthesis maps all constants of the block with one
tie cell of each kind (``hilomap -singleton``), so a single TIEHIx1 LVT cell
drives all 512 ``wmask_in`` pins of the eight macros on one net. In
signoff-10's final database that cell stands at (60.0, 88.0) um beside SRAM
0, and its net spans the whole SRAM row, from x = 49.5 to 164.3 um. The pins
add 2.56 pF (5 fF each) and the flow's extraction 22.8 fF of wire. No stage
splits tie nets, and a tie cell has no timing arc for repair to work from.
The flow's slew report at the end of the ECO stage therefore lists 448 of
the pins (SRAMs 1 to 7) over its 290 ps target, from 0.70 ns at SRAM 1 to
3.24 ns at SRAM 7. The sign-off command's ``electrical`` check does not list
them (worst pin slew 310.8 ps at FF). The pins carry setup and hold checks
against ``wclk`` in the macro's Liberty, which the constant leaves untimed.
The usual practice is a tie cell for each macro beside its pins. Release
1.1 keeps the single net, and the release 1.2 change gives each SRAM a tie
cell of its own (see Release 1.2 change), after which the tie report reads
every pin under 290 ps (run eco-1). The one TIELOx1 cell drives the data inputs of eight scan
flops that hold a constant, on a net that spans 135 um, and is left as it
is too.

The kit ships only a typical Liberty view for the macro, so its instances
carry a 10% timing derate and their timing figures are estimates. The kit's
Verilog model is a single-port model with other pin names, so the project
keeps a model with the LEF's pins (``rdata_out``, ``raddr_in``,
``ren_in``, ``rclk``, ``wdata_in``, ``waddr_in``, ``wmask_in``, ``wen_in``,
``wclk``). The kit has no GDS of the macro, which is therefore a black box for
DRC and LVS.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``clk_core``
     - port at the southwest corner, from the chip PLL
     - 941 ps (10 ns in shift)
     - core registers and both clock pins of each SRAM
   * - ``lck0`` to ``lck3``
     - generated on the lane clock ports
     - 941 ps
     - none inside the block (inverted ``clk_core``, synchronous to it)
   * - ``pclk``
     - port on the south edge
     - 10 ns
     - APB registers, asynchronous to ``clk_core``

Lane clocks
~~~~~~~~~~~

Each lane clock is one NOR2 of the lane's leaf clock and ``scan_mode``
(``txll_lane_clock``), which inverts the clock and holds it low in shift. A
delay cell and the output buffer follow it to the pin. The lane's 133
registers hang on the same subtree, so data and clock share the path from
the corner to one buffer level before the pins. The lane clock's rising edge
is the falling edge of ``clk_core``. The shared buffers carry opposite edges
for the two paths, so they get little CPPR (common path pessimism removal)
credit, and the tree is balanced for both edges.

Let D be the arrival of the lane clock at its pin minus the arrival of the
lane data at the pins, both measured from the same rising edge of ``clk_core``
at the port. Data launched at that edge is captured by the lane clock's next
rising edge, half a period (470.5 ps) later. The ARB/MUX needs 410 ps of setup
and of hold at the pins, and the uncertainty is 28 ps for setup and 8 ps for
hold.

* For setup, 470.5 + D - 28 must be at least 410, so D is at least
  -32.5 ps.
* For hold, the next flit arrives 941 ps after the first, so
  941 - 470.5 - D - 8 must be at least 410, and D is at most +52.5 ps.

The window is 85 ps wide, centred at +10 ps, before OCV. At SS the data branch
(clock-to-output and output buffer) is about 100 ps and the bare clock branch
(NOR2 and output buffer) about 60 ps. A delay cell of about 50 ps brings the
clock branch to 110 ps and D to +10 ps, which leaves 42.5 ps on each side. OCV
of 5% on two paths of about 350 ps with little CPPR credit can take
about 35 ps of that. The window does not depend on the corner, while D scales
with the cell delays, so a lane centred at SS stays inside it at FF.

Clock tree plan
~~~~~~~~~~~~~~~

The tree carries ``clk_core`` from its port at the southwest corner to every
sink in the block. Every flop, SRAM clock pin and lane clock pin must lie
within 350 ps of the port at SS, on the nominal arrival (midway between the
early and late arrivals under the 5% derate) and on the late arrival, and the
flops and SRAM clock pins must lie within 80 ps of one another. Insertion is
therefore set by the distance to the far sinks, and skew by how evenly that
distance is shared out. Given the 2,545 ungated registers below one tap at
the centre of the die, the tree builder built five levels and 200 ps (run
cts-6). The clock stage therefore places trunks of large buffers that end at taps beside each group of
sinks, the tree builder adds a short tree below each register tap and gated
net, and delay stages in front of the early taps balance them. The ECO stage
finishes the balance on extracted wires. Figures in this section are those of
release 1.0 (run signoff-6, commit 6660718) unless another run is named or
they are derived. The arrivals below are nominal, at SS, on the final
extracted wires (signoff-6, final stage log).

.. list-table::
   :header-rows: 1
   :widths: 30 14 36 20

   * - Sinks
     - Count
     - Reached through
     - Arrival at SS
   * - lane data and valid registers
     - 532 (133 a lane)
     - the lane taps at the end of the east trunk
     - 210.9 to 217.4 ps
   * - other ``clk_core`` flops
     - 8,954
     - register taps, and clock gate taps with their gates
     - 244.7 to 282.1 ps
   * - SRAM clock pins (``rclk``, ``wclk``)
     - 16
     - SRAM taps
     - 249.7 to 265.1 ps
   * - lane clock pins (``lck0`` to ``lck3``)
     - 4
     - the lane NOR2 on one lane tap of each lane
     - 316.5 to 322.8 ps
   * - ``pclk`` flops
     - 209
     - a tree of its own from the ``pclk`` port
     - not recorded

Structure
^^^^^^^^^

The clock stage finds the sinks by query and places the trunk, hub, spoke and
tap buffers before the tree builder runs, and holds them against later
repair. BUFx24 is the largest buffer of the kit, and SLVT keeps the insertion
low.

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - Part
     - Cell and placement
     - Drives
   * - root
     - BUFx24 SLVT 1.5 um beyond the port's corner (at 4.1, 1.7 um)
     - the hubs and the six root spokes
   * - east root
     - BUFx24 SLVT beside the root, also on the port net
     - the east trunk alone, so the spokes' load does not slow the lanes
   * - east trunk
     - BUFx24 SLVT at equal steps of at most 120 um on the straight line to
       a point 12 um west of the westmost lane's register centroid, at the
       lanes' mean height (196.8, 48.5 um, 239.5 um from the root), which
       gives two stages of 120 um
     - the four lane feeds
   * - lane feeds
     - one a lane, 6 um west of the lane's register centroid, sized by the
       balance (BUFx8 LVT on all four lanes)
     - the lane's four taps
   * - lane taps
     - four a lane, BUFx24 (SLVT, LVT after the ECO stage) 2 um west of the
       centroid of one quarter of the lane's registers, taken in order from
       south to north
     - 33 or 34 lane registers directly, and on the tap nearest to it the
       lane NOR2
   * - hubs
     - BUFx24 SLVT beside the root, one for every six spokes that do not
       start at the root, which are shared out in order of their angle from
       the root (five hubs for 27 spokes)
     - up to six spokes each
   * - spokes
     - BUFx24 SLVT at equal steps of at most 110 um on the straight line from
       the root to the tap, none at the tap itself, each driving only the
       next
     - one tap each (33 in all)
   * - register taps
     - BUFx24 SLVT at the centroid of one register region (7 taps)
     - a tree built by the tree builder
   * - clock gate taps
     - BUFx24 SLVT at the centroid of its gates, one for each gate copy of
       100 registers or more (17 taps) and one for the small gates of each
       header queue (5 taps of 24 gates)
     - the gates directly, each gate driving a tree of its own
   * - SRAM taps
     - BUFx16f SLVT at the centroid of the four clock pins of an SRAM pair,
       which face the pair's channel
     - the four clock pins, 100 fF (25 fF each in the kit's Liberty)

A spoke's buffers each drive one wire and the next buffer, so its delay
follows its length and not the load of other taps. The six spokes with the
longest weighted distance start at the root itself, a stage ahead of the
rest. The weighted distance is the Manhattan distance from the root, plus
60 um for a group of small clock gates and 30 um for a single gate, which
stand for the tree to the gates and the gate's own delay. The six are five
clock gate copies in the northeast (taps ``clock_gates_0``, ``_3``, ``_4``,
``_6`` and ``_10``) and the register region at the east end
(``clock_registers_6``, 250 um from the root and the farthest tap).

The ungated registers are split into regions by a grid of five columns and
two rows over their extent. On the 209.1 x 95.0 um core a grid cell is at
most 41.8 x 47.5 um, which a tree of two or three buffers spans. A cell of
fewer than 60 registers joins the nearest larger one, which left seven
regions of 174 to 677 registers (2,545 in all).

Every clock gate with 200 registers or more is copied after global
placement, with the same enable and test enable, into copies of at most 130
registers, each driving one column of registers and placed at their
centroid. The copies are the same logic, so the netlist stays equivalent to
the RTL. The read-data gate and the two staging gates (512 registers each)
became four copies of 128, and the line gate (529 registers) five copies of
105 or 106, which makes 13 copies and 137 clock gates in all (signoff-6,
placement log). The small gates of a queue stand within about 7 x 5 um (run
cts-8), so a tree above them would only add a level, and their tap drives
them directly.

The SRAM clock pins are taken off ``clk_core`` before the tree is built and
hung on their own taps afterwards, so the tree builder does not give them a
macro tree of its own.

Sizes
^^^^^

The clock stage estimates clock wires with M5's figures from the platform's
layer table (19.3 ohm and 0.172 fF a um). A 120 um trunk stage then has
2.3 kohm and 21 fF of wire, an RC product of 48 ps. Its wire delay to the next
buffer's 2.3 fF input is about 22 to 29 ps (the distributed-line and Elmore
estimates), and BUFx24 SLVT adds about 28 to 35 ps at SS into that load with
an input slew of 20 to 40 ps (the kit's Liberty). A stage therefore costs
about 55 ps, or about 0.5 ps a um. Before the balance, the registers of the
farthest tap, 250 um out, came at a mean of 261.7 ps and those of the lane
taps at 206.2 to 208.9 ps (signoff-6, clock stage log).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Value
     - Source
   * - east trunk spacing
     - at most 120 um (two stages of 119.8 um)
     - script, signoff-6 clock stage log
   * - spoke spacing
     - at most 110 um, 62 to 113 um of routed wire on each spoke net
     - script, signoff-6 final stage log
   * - non-default rule ``clock_trunk``
     - spacing 48 nm on M4 and M5 and 64 nm on M6 and M7, twice the minimum
       spacing of the kit's LEF (24 and 32 nm), minimum width
     - clock stage script
   * - nets under the rule
     - the root, east root, east trunk, hub and spoke nets (40 nets, 3,587 um)
     - signoff-6 final stage log
   * - layers of those nets
     - 62% on M4, 33% on M5, 4% on M6, the rest on M2 and M3
     - signoff-6 final stage log
   * - clock routing layers
     - M4 to M7 for clock nets, M2 to M7 for signals
     - flow setup
   * - tree builder
     - root buffer BUFx16f SLVT, buffers BUFx4, BUFx8, BUFx12f and BUFx16f
       SLVT, sink clustering on, no non-default rule
     - clock stage script
   * - trees below register taps
     - two or three buffers from tap to register, 17 to 44 buffers a tap
     - signoff-6 clock stage log
   * - trees below clock gates
     - two buffers below each gate copy and each small gate, two or three
       below each of the request queue's 24 gates of 78 registers
     - signoff-6 clock stage log
   * - ``pclk`` tree
     - three buffers from port to register, 15 buffers
     - signoff-6 clock stage log

Double width is not used for the trunk nets because the deck bars metal
widths that are even multiples of the minimum. The lane registers, their
output inverters and port buffers are SLVT (1,596 cells, signoff-6 clock
stage log), so the data branch of each lane is short and the lane clock
branch needs less delay to centre the window (section *Lane clocks*).

Balance
^^^^^^^

The clock stage legalises the tree builder's buffers and then balances the
taps at SS on parasitics estimated from placement. Each tap is judged by the
mean arrival at its registers. A clock gate tap is judged on the registers
below its gates, so the gate's own delay is counted, and an SRAM tap on its
clock pins. Apart from the lane taps, every tap whose mean lies more than
15 ps before the latest tap's mean gets delay stages in front of it, enough
stages of about 55 ps to reach a target 5 ps before that mean. Each candidate
cell is tried on every delay at once, each delay keeps the one that lands
nearest its target, and the last stage of a delay of several stages is then
tuned alone.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Delay cell
     - Delay at SS, rise and fall, into 3 fF (a BUFx24 input and a short
       wire) with a 20 ps input slew
   * - BUFx2 SLVT
     - 23 and 25 ps
   * - BUFx2 LVT
     - 28 and 30 ps
   * - BUFx4 LVT
     - 31 and 35 ps
   * - HB1xp67 LVT
     - 43 and 40 ps
   * - HB2xp67 LVT
     - 54 and 57 ps
   * - HB3xp67 LVT
     - 67 and 75 ps
   * - HB4xp67 LVT
     - 81 and 96 ps

In signoff-6 the latest tap mean before the balance was 271.5 ps (the line
gate copy in the northeast), so the target was 266.5 ps. Ten taps lay within
15 ps of it, and the other 23 took 28 delay cells (18 delays of one stage and
five of two), which landed between 4.5 ps before and 4.8 ps after their
targets (signoff-6, clock stage log).

The lane taps take no delay stage, because one stage of the smallest cell
moved the lane registers by 15 ps (run cts-8), more than their margin. Each
lane's feed buffer instead takes the size and flavour, from BUFx24 SLVT down
to BUFx8 LVT, that brings its registers' mean nearest the lane target of
216 ps. The same step places two delay cells midway between each lane NOR2
and its lane clock pin, and of ten candidate pairs keeps the one that puts D
nearest its centre on lane 0 at SS (section *Lane clocks*). In signoff-6 this
was HB1xp67 LVT and BUFx2 LVT on every lane.

The placement estimate takes M5's figures for every clock net, and the
routed wires do not follow it (run signoff-2). The balance is therefore
finished in two steps, each a change of size or flavour in place:

* In the route stage, on global routes with the calibrated layer values and
  ahead of timing repair, each lane feed takes the cell (BUFx24 SLVT down to
  BUFx4 RVT) that brings its registers' mean nearest 231 ps, and every clock
  gate whose latest register comes after 275 ps takes the first of ICGx1
  SLVT, ICGx2 LVT and SLVT, ICGx3 LVT and SLVT, ICGx4 SLVT and ICGx5 SLVT
  that brings it to 275 ps, or else the one that brings it earliest. On
  release 1.0's final placement (signoff-6) the global routes put the lane
  registers 14.7 ps later than the sign-off extraction and the request
  queue's gates, the latest on the final wires, up to 1.8 ps earlier, so
  231 and 275 ps on global routes stand for 216 and 277 ps on the final
  wires. The estimate is taken again after each trial, because the resizer
  otherwise estimates a changed cell's nets from the placement, which put the
  lane registers 9 ps earlier. Setup and hold repair then see the clock as it
  stays.
* In the ECO stage, on the extracted wires of the single detailed route, each
  lane tap takes the SLVT, LVT or RVT twin that brings its registers nearest
  216 ps, and each clock gate still after 277 ps takes its SLVT twin. The
  kit's flavours share footprint and pin shapes, so no wire changes.

Margins
^^^^^^^

The insertion limit binds at the lane clock pins. Each lies after its lane's
registers by the lane clock branch (NOR2, the two centring cells and the port
buffer), and the late arrival there exceeds the nominal by more than the 5%
derate, because the slews grow with it. The lane registers' window follows
from these two figures and the skew plan. The flow reads the lane clock pins
at their port buffers' outputs and the own clock check at the ports, so the
own check's figure (323.7 ps) is used here, 0.9 ps after the flow's.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Item
     - Derivation
     - Value
   * - late over nominal at the lane clock pins
     - 347.9 / 323.7 ps (signoff-6, own clock check)
     - 7.5%
   * - lane clock pins, nominal
     - at most 350 / 1.075
     - 325.6 ps
   * - lane clock branch
     - latest lane clock pin less latest lane register, 323.7 - 217.4 ps
       (signoff-6, own clock check and final stage log)
     - 106.3 ps
   * - latest lane register
     - at most 325.6 - 106.3
     - 219.3 ps
   * - lane target (mean of each lane)
     - 219.3 less half the 6.5 ps spread of the lane registers (signoff-6,
       final stage log)
     - 216 ps
   * - earliest lane register
     - 216 less half that spread
     - 212.7 ps
   * - latest flop or SRAM clock pin
     - earliest lane register plus the 65 ps skew plan
     - about 277 ps, the ECO stage's gate limit

The skew plan is 65 ps over flops and SRAM clock pins, 15 ps under the 80 ps
limit. The 15 ps is held for the route and ECO stages, whose wires differ
from the placement estimate. In
signoff-6 the skew at SS grew from 66.4 ps at the end of the clock stage to
75.5 ps on the final wires before the second step, and the rerouting moved
the earliest lane register 4 ps earlier, from 210.6 to 206.6 ps (clock stage
and ECO stage logs). In signoff-7, routed once, the skew at SS went from
66.4 ps at the end of the clock stage to 74.9 ps after the ECO stage's
flavour steps (ECO stage log). The
lane clock pins are left out of the skew and held to their own insertion and
lane-to-lane limits. The balance is done at SS only. At FF the delay cells
shrink more than the wire-heavy spokes, so taps that SS balances move apart
at FF, but the skew there stays lower (57.5 ps in signoff-6).

The port registers (ingress, ``rx_``, stall and ready) belong to register and
gate taps, which the balance holds within 15 ps of one another. The sign-off
command holds each port register within 47.05 ps (5% of the period) of their
mean arrival, and in signoff-6 they lay within 23.7 ps of it (at FF). The
lane registers are listed in the sign-off configuration as clocked apart from
that mean.

The clock pin slew must stay at or under 60 ps at TT. A lane tap drives 33 or
34 clock pins of SDFHx1 SLVT, 0.48 fF each in the kit's Liberty, which is
16 fF before the wire. BUFx24 gives 23 to 25 ps of transition at SS and
18 ps at TT into 23 fF, the smallest load of its table, in either flavour.
The worst clock pin slew in signoff-6 was 31.1 ps at TT (sign-off command).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at SS, signoff-6
     - Value
     - Limit
     - Source
   * - insertion, latest sink (a lane clock pin), nominal and late
     - 323.7 and 347.9 ps
     - 350 ps
     - own clock check
   * - skew over flops and SRAM clock pins, SS and FF
     - 71.2 and 57.5 ps
     - 80 ps
     - own clock check
   * - lane clock skew, SS and FF
     - 6.4 and 3.0 ps
     - 100 ps
     - own lane check
   * - lane setup and hold at the pins, worst
     - 415.2 and 412.2 ps
     - 410 ps
     - own lane check
   * - D, every lane, SS and FF
     - 6.4 to 26.3 ps and 0.0 to 11.9 ps
     - -32.5 to 52.5 ps
     - final stage log, every eighth pin
   * - port registers from their mean
     - 23.7 ps (FF)
     - 47.05 ps
     - sign-off command
   * - clock pin slew, TT
     - 31.1 ps
     - 60 ps
     - sign-off command

The late insertion at the lane clock pins leaves 2.1 ps, the thinnest of
these margins. The east trunk, which feeds the lane clock pins, sets it.

The history of the plan, with the figures of earlier runs, is kept with the
run records (*Clock tree history*).

Paths that end at a lane register lose the difference between their launch
clock and the early lane clock, up to the 65 ps of the skew plan. They all
start at the slot register, and the longest is the CRC tree, about eight XOR2
levels deep.

Scan chains follow the tree. After global placement the flops of each clock
group (a lane, a clock gate group or a register region) are stitched
together, the groups follow one another from west to east, and the lane
registers, the earliest sinks, end the chains. Once the tree is built and
balanced, each chain keeps its flops and its ends and is ordered again by a
walk of the tree, so that neighbours hang on the same leaf net wherever the
tree allows. The sinks of one net are taken nearest first, and so are sibling
branches. The on-chip derate acts on the part of two clock paths that the
neighbours do not share, and with the location order that part ran through
different clock gates on most links, which cost 5,332 hold buffers on scan
links in release 1.0 (signoff-6). A lane register's scan output stays behind
its own delay cell, so the walk never loads a lane data net.

Resets
------

Each reset passes through a plain two-flop synchroniser in its domain
(``txll_reset_sync``) for assertion as well as release. The synchronised
reset is therefore an ordinary synchronous signal. It drives the synchronous
resets of control state (valid bits, pointers, counters and state machines)
and the ready gates, and it is timed like any other path, with a full cycle
to its buffered fanout. Resets are synchronous because no ASAP7 scan flop
has an asynchronous reset. Wide data registers are not reset, since a
synchronous reset costs a gate per bit and their contents are qualified
by valid bits.

Every ``tl_`` ready is the AND of its register and the synchronised core
reset, and ``apb_pready`` likewise with the APB reset. The four lane valids,
the readies and the control registers of a domain change at one edge when
its reset takes effect, so the ARB/MUX cannot see part of a flit and no port
accepts a transfer while the logic behind it is in reset. With ``scan_mode``
high the synchronisers are bypassed from the port.

A reset of one domain alone leaves the other running. The outcome at the
ports is given in the interface specification (sections *Clocks and resets*
and *Registers*). In the design it follows from these points:

* The core reset clears the queues, ring pointers, staging valids, credit
  counters, accumulators, event counters and the core copy of ``CTRL``. The
  reset status reaches the APB side through a two-flop synchroniser, which
  sets the window in which an APB access can still complete without error. A
  copy of ``CTRL`` in flight is abandoned and sent again after the reset ends.
* ``rx_`` counts are accepted from the first edge at which
  ``tl_d2h_req_ready`` is high after the reset, so the receive side must share
  ``core_rst_n``.
* The APB reset clears the APB registers only. The core keeps its last control
  values until the APB side sends ``CTRL`` again, so traffic continues.

Control values cross to ``clk_core`` by a request and acknowledge handshake
with the data held stable, and counters cross back as a snapshot, both through
``txll_sync``.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk_core``
     - ``pclk``
     - Lane clocks
   * - ``func``
     - held low
     - held low
     - 941 ps
     - 10 ns
     - running
   * - ``shift``
     - held high
     - timed from its port
     - 10 ns
     - 10 ns
     - held low

In shift ``scan_en`` is not held but timed from its port at 30% of the shift
clock, so its tree to every scan flop is checked. The reset synchronisers'
bypass is listed as a shift-mode crossing in the sign-off configuration.

Flops are swapped to their SDFH scan twins after synthesis. These cells have
only a QN output, so data inverts between neighbours in a chain, which the
scan shift simulation must allow for. There are eight chains, stitched by
clock group after global placement and ordered along the tree after it is
built (section *Clock tree plan*, Margins). Chains 0 to 6 are on ``clk_core``
and chain 7 on ``pclk``, so no chain mixes clocks. The test enable of each
clock gate comes from ``scan_en``. When the order changes a chain's last flop,
the scan output path is moved at the pin nearest the flop whose buffer drives
that path alone, because a repair buffer on the old last flop's output can
also feed functional logic.

The ``scan_en`` and ``scan_mode`` trees are built by slew repair with the case
analysis taken off, in the placement, clock tree and route stages. That repair
judges slew on estimated wires and left nets of 55 to 90 SE pins on one
BUFx24. Routed, each such net is a long chain of short segments and vias, and
an SE pin has 1.20 fF at FF against 0.97 fF at SS, so the far pins read up to
330.5 ps at FF against the 320 ps limit (run signoff-3, 26 pins on two nets,
whose load count and the 200 ps or more that every tree net then read at its
worst pin come from a reading of that database that its record does not keep).
The clock stage therefore splits every tree net of more than 40 loads into
groups of neighbouring loads, each behind a BUFx6f at the group's centre,
before its slew repair, so that every later stage builds on the split trees.
The extra stage adds a buffer delay to the shift-mode ``scan_en`` path, which
has 70% of the 10 ns shift period.

Floorplan
---------

The outline was fixed at RTL freeze from the routed area of the first full
run (signoff-1, commit 1993012), so that the routed cells and macros fill 53%
of the core at 2.2:1. Utilisation here is the cell and macro area over the
core area.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - routed cells and macros
     - signoff-1, fill excluded
     - 10,707 um2
   * - core at 53%
     - 10,707 / 0.53
     - 20,202 um2
   * - core height
     - sqrt(20,202 / 2.2) = 95.8 um, taken down to 44 steps of 2.16 um (8
       rows, 45 M4 tracks)
     - 95.04 um
   * - core width
     - 2.2 x 95.04 um, a whole number of sites (3,872)
     - 209.088 um
   * - margins
     - 1.08 um above and below, 2.376 um either side, so the die keeps 2.2:1
     -
   * - die
     - 213.84 x 97.2 um
     - 20,785 um2

The core is then 19,872 um2, so the routed area of signoff-1 would fill
53.9% of it. The floorplan takes these dimensions as they stand and no
longer sizes the outline from the netlist. The sign-off configuration holds
the die area as a goal of 20,700 to 21,123 um2. The range was set from
the die of 215.6 x 98.0 um that 53% and 2.2:1 gave at RTL freeze. The chosen die of 213.84 x 97.2 um
(20,785 um2) lies inside it.

No run recorded the area of the synthesised cells before placement. The
macros take 2,247 um2.

The outline is fixed at RTL freeze at 53%, and after the freeze the outline
itself is held, not the share of it that cells fill. Release 1.0 fills 53.4%
of the core (runs signoff-5 and signoff-6), with 8,566 hold buffers. Release
1.1 fills 49.9% (run signoff-10, 9,910 of 19,872 um2), because its flow
leaves 7,046 fewer hold buffers (1,520) and moves cells to other flavours,
which is the intended result of that release. No cell is added to raise the
share.

The design check therefore holds the die at 213.84 x 97.2 um and the core at
209.088 x 95.04 um, to the database unit, and both at 2.2:1. It has a ceiling
of 58% on routed utilisation, for routability, and prints the routed figure
beside the 53% of the freeze. It has no lower bound: a floor would fail the
area that release 1.1 removed on purpose, and lost logic is caught instead by
the sign-off command's equivalence check, the testbench and the design
check's size item (placed instances before the tree within 10% of 41,398).

The flops are about 2,500 in the queues, 1,024 in staging, 512 in the
read-data register and 1,100 in the slot and lane registers, with the rest in
ingress, scheduler, credits and registers.

The SRAMs stand in one row against the north edge across the middle of the
die, as four mirrored pairs. The macro's pins all lie on one long edge on M4,
read data at the south end and write data, mask, addresses and clocks above
it. In each pair the left macro is mirrored so that the two pin edges face a
shared channel of about 12 um, which makes a pair 28.7 um wide and the row
115 x 34 um. SRAM 0 is at the west end. Each write-data pin then lies under
the north pin of its bit, and the read-data pins open south into the staging
register. The macros block M1 to M4, so only M5 and above cross the row.

The header ingress and queues fill the west third. The scheduler sits in the
middle below the SRAM row, the packer and staging between the SRAMs and the
east edge, and the credit unit in the northeast beside the ``rx_`` pins. The
CRC tree and the four lane clusters line the east edge, each cluster beside
its 134 pins. APB and registers sit in the southwest beside ``pclk``. The
chunk crossbar and slot assembly lie beside the 512-bit SRAM read, which is
the most congested region. Channel mouths carry soft blockages, and each SRAM
input group has room for about five hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Ports
     - Edge
     - Position
   * - ``tl_d2h_req_*``, ``tl_d2h_rsp_*``, ``tl_s2m_ndr_*``, ``tl_s2m_drs_*``
     - north
     - west third
   * - ``tl_data_*``
     - north
     - over the SRAM row, the 64 line bits of SRAM k above SRAM k
   * - ``rx_*``
     - north
     - east end
   * - ``lane0_*`` to ``lane3_*``, ``lck0`` to ``lck3``
     - east
     - lane 0 at the south, each lane in a band of 134 pins with its
       lane clock in the middle
   * - ``arb_stall``
     - east
     - beside the lane bands
   * - ``apb_*``, ``pclk``, ``presetn``
     - south
     - below the APB registers
   * - ``core_rst_n``, ``scan_*``
     - south
     - west half
   * - ``clk_core``
     - southwest corner
     -

The north edge carries 737 signal pins and the east edge 537, at about 0.26
and 0.16 um pitch, which the M4 and M5 tracks (48 nm) hold easily. Signals
are routed on M1 to M7, and M8 and M9 carry supply only.

Power grid
----------

Standard-cell rails on M1 and M2 connect through M5 and M6 straps to a mesh
on M8 and M9, which carries only supply. The macros' supply stripes are on
M4 and are reached from the M5 straps over the row. The block is fed at bump
sites on M9, in the bump array given in the sign-off configuration, with VDD
and VSS alternating. The block is flat and is fed directly from the bumps,
so the whole static drop limit of 3% per rail belongs to it.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Layer
     - Straps of each net
     - Reason
   * - M5
     - 0.12 um every 5.4 um, stopped 1 um from each macro; over the macros
       every 1.08 um onto their M4 bars
     - with 2 um of clearance, the rails in the 12 um channels between SRAM
       pairs reached a strap from one side only, up to 5 um away
   * - M6
     - 0.288 um every 5.4 um, across the macros
     - joins the M5 straps
   * - M7
     - 0.544 um every 21.6 um
     - M7 also carries signals
   * - M8
     - 1.6 um every 6 um (1.4 um apart, the wide-metal spacing being 1 um)
     - the extraction rules give M8 and M9 0.401 ohm a square, so the
       spreading from a bump runs through many straps
   * - M9
     - 4 um under each bump column, every 40 um
     - the bump lands on its own net's strap, and straps of this width pass
       the deck's M9.W.5 check

The SRAM row draws most of the power within 36 um of the north edge. With
M8 straps every 10 um and the core straps 2 um from the macros, the static
drop on the placement of signoff-2 was 3.09% on VDD and 2.81% on VSS, worst
in the channel between SRAMs 6 and 7. With the sizes above, the same
placement read 2.13% and 2.12% (OpenROAD's static analysis with the sign-off
run's instance power, the layer resistances of the extraction rules and the
bump points of the sign-off configuration). M9 straps of 12 um read 1.86%
and 1.74% there and 1.78% and 1.62% in signoff-3. The deck's M9.W.5 check,
whose message reads 'Max. width of M9 : 2000nm', flagged the 12 um straps of
signoff-3 in ten places, and the 4 um straps of signoff-1, signoff-2,
signoff-4 and signoff-5 passed it. M7 straps every 10.8 um were estimated to
take VDD to about 1.8%, in an analysis that was not kept as a run, but they
cost signal tracks on M7.

The kit's Liberty charges each SRAM clock pin 1.345 pJ per edge. Two pins at
1.0625 GHz give 5.7 mW per macro, and about 5.9 mW with the input pins
switching. This already exceeds the 2 mW per macro that the *Yamuna-TXLL
requirements* take, so the drop analysis uses the Liberty figure and adds
nothing. Adding 2 mW on top would count the macro power twice. The eight
macros draw about 47 mW (about 67 mA at the nominal 0.7 V) in the 115 x 34 um
strip, which is about 12 uW per um2, and the straps over the SRAM row are
sized for that density.

Timing budgets
--------------

At SS a register-to-register path has the following budget.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - cycle
     - 941
   * - setup uncertainty
     - 28
   * - clock-to-output (SDFHx1, light load)
     - about 70
   * - setup
     - about 30
   * - OCV, 5% of the data path
     - about 40
   * - left for logic and wire
     - about 770

The scheduler loop, the chunk crossbar and the CRC tree are the long paths,
and they are sized in the RTL before the first placement. The CRC tree also
loses the lane registers' early clock (see *Clock tree plan*), which leaves it
about 700 ps.

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 18 28 32

   * - Ports
     - Outside delay
     - Left in the block at SS
     - Arrangement
   * - ``tl_`` inputs
     - 420 ps
     - about 450 ps, pin to register
     - registered at the pins
   * - ``tl_`` readies
     - 420 ps
     - about 410 ps, register to pin
     - register and reset AND beside the pin
   * - ``rx_`` inputs
     - 515 ps
     - about 350 ps, pin to register
     - registered at the pins
   * - ``arb_stall``
     - 282 ps (30%)
     - about 590 ps, pin to register
     - registered at the pin, one more cycle to the scheduler
   * - ``apb_`` inputs and outputs
     - 4 ns on ``pclk``
     - about 5.9 ns
     - none needed
   * - ``scan_en`` (shift)
     - 3 ns (30%)
     - about 6.9 ns
     - buffered tree to every scan flop
   * - lane data and valid
     - window against the lane clock
     - see *Lane clocks*
     - lane registers beside the pins

A ``tl_`` or ``rx_`` budget of 350 to 450 ps leaves no room for decode logic
and a route across the die, so each of those inputs is registered beside its
pin and the units work from the registers.

LVT is the main threshold flavour. SLVT is limited to 28% of the cells and is
kept for the long paths named above. RVT enters after the clock tree only, as
hold delay cells (HB1xp67 to HB4xp67, HB4xp67 RVT giving 41 ps at FF against
34 ps in LVT), as input buffers that need the delay, and as the slower twin
of logic with setup slack to spare.

Repair margins
~~~~~~~~~~~~~~

The block is detail-routed once. Every repair that adds or moves cells runs
on estimates, and after detailed routing only cells' flavours change, which
keeps every footprint and pin shape. The margins follow from the difference
between each estimate and the extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Step
     - Margin
     - Derivation
   * - clock stage, on placement estimates
     - setup 10 ps, hold 8 ps
     - a first pass, repaired again on global routes
   * - route stage, on global routes with the calibrated layer values
     - setup 8 ps, hold 10 ps
     - on release 1.0's final placement (signoff-6) the estimate of the 200
       worst endpoints was optimistic by 1.9 ps on average (2.8 ps standard
       deviation) for setup at SS and by 2.5 ps (3.1 ps) for hold at FF;
       the margins cover the mean and about two deviations
   * - ECO stage, on extracted wires, flavours only
     - setup 6 ps, hold 3 ps
     - the specification's 5 ps of setup and release 1.0's 2 ps of hold, each
       with 1 ps for the difference between the flow's extraction and the
       sign-off command's

The calibrated layer values are fitted to the sign-off command's extraction
of signoff-6 by least squares, resistance against the detailed routes and
capacitance against global routes on the same placement, because the global
router puts twice as much wire on M2 as the detailed router does.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R, C (ohm, fF per um)
     - Calibrated R, C
   * - M2
     - 46.2, 0.185
     - 29.7, 0.164
   * - M3
     - 36.3, 0.154
     - 31.3, 0.166
   * - M4
     - 20.3, 0.189
     - 18.0, 0.213
   * - M5
     - 19.3, 0.172
     - 19.0, 0.133
   * - M6
     - 11.9, 0.176
     - 11.9, 0.212
   * - M7
     - 12.5, 0.147
     - 12.5, 0.136

Port budgets in sessions with both corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port budget is timed from the register nearest the mean clock arrival, from
its late arrival for setup and its early arrival for hold. The sign-off command
times one corner in a session, so the register is chosen at each corner alone.
The clock, route and ECO stages load both corners, and the constraints then name
one register for both. In signoff-7 that register's late arrival at SS was
4.95 ps before that of the SS register. As a result the flow read the input
``tl_data_line[438]`` at +8.6 ps, where sign-off read +3.8 ps.

The flow's constraint reader therefore moves each budget that has a reference
register. The move is the difference between the register that each corner
alone would choose and the register named, taken at each corner. Where a larger
budget tightens the check the largest difference is used, and elsewhere the
smallest. On signoff-7's final database the two-corner session then reads
+3.78 ps on that input, the figure sign-off gives. At FF the hold budgets of the
inputs read up to 5.8 ps tighter than at FF alone; this is margin, not error.
Sessions with one corner, the own checks and the hand-off constraints use the
budgets as stated.

The choice of register needs the wires. Before signoff-8, the clock, shift-hold,
balance and route stages read the constraints before any parasitics were
estimated. On signoff-7's clock-stage database at FF, the register so named
arrived 10.4 ps early (late arrival) and 5.6 ps early (early arrival) against
the register nearest the mean on the placement estimate. The inputs therefore
read about 10 ps looser for setup and 5.6 ps tighter for hold than sign-off
reads them. A session can read the budgets only once, so every stage reads them
after its estimate: on placement for the clock stage's repair and the shift
hold step, and on global routes for the balance and route stages. The clock
stage saves the balanced tree with its scan order and scan enable trees
(``4_tree.odb``), and its repair runs in a session of its own on that database.

Known costs of the two-corner sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock, route and ECO stages load SS and FF in one session, while the
sign-off command and the own checks load one corner at a time. Two
differences between the two readings are known, and neither is changed in
release 1.1; the sign-off figures are the ones that stand.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Item
     - What the two-corner session reads
     - Cost
   * - input hold budgets at FF
     - The budget move above takes, for each input with a reference
       register, the worse difference of the two corners, so an input's
       hold budget at FF can be tighter than FF alone gives it: by up to
       5.8 ps on signoff-7's final database.
     - Hold repair at the inputs works to a tighter target than sign-off
       checks. 217 hold buffers of release 1.1 serve logic inputs from a
       port (signoff-10, hold causes); how many of them FF alone would not
       need was not measured.
   * - RVT FF Liberty arcs (STA-1111)
     - The kit's RVT FF tables of XOR2x1, XOR2x2, XOR2xp5, XNOR2x1,
       XNOR2x2, XNOR2xp5 and HAxp5 carry an unconditioned non-unate arc from
       each input that the SS tables lack. With both corners loaded, OpenSTA
       warns (STA-1111) and ``report_edges`` lists at FF only the
       conditioned arcs that the SS cell has, with their FF tables.
     - On signoff-10's final database 2,930 cells are affected (2,462
       XNOR2x2 and 468 XOR2x2 in RVT, after the flavour step). Against a
       session with FF alone, the two-corner session reads their smallest
       FF delay up to 6.2 ps longer (5.1 ps on average over the arcs that
       differ) and their largest FF delay up to 14.4 ps shorter
       (``report_edges`` on every such cell in both sessions), so hold
       and setup at FF read optimistic through them in the flow. Sign-off,
       one corner at a time, gave +2.85 ps hold and +18.9 ps setup at FF.

Verification
------------

This specification and a Python reference model are written before the RTL.
The reference model (standard library only) implements the CRC bit-serially as
specified, encodes and decodes each format with its field offsets, applies
the rollover and credit rules, and runs a cycle-level model of the scheduler
and pipeline. Its self-test prints the figures that the testbench must reach
(flits per 1,000 cycles in the sustained workload, lines per 1,000 cycles in
a DRS stream, and the uncontended latencies), and it writes the CRC vectors
that the testbench reads.

Protocol models
~~~~~~~~~~~~~~~

The credit, order and rollover rules are model-checked in Murphi with rumur
before the scheduler and packer RTL is written. Each model runs at the
smallest size at which requests collide, with idle fields undefined, and a
model that runs past five minutes is cut down. ``make model`` runs both,
outside CI, in about five minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Model
     - Contents
     - Checks
   * - messages
     - the five header queues, both rings, transmit credits with grant and
       consumption at ring read, formats reduced to the messages they carry,
       rollover, control flits, and a receiver for which any unexpected
       message is an error
     - order per channel, data after its header, credits never below zero,
       no deadlock with one data channel's credits withheld, returns sent
       with nothing queued
   * - pipeline
     - the scheduler pipeline cycle by cycle: registered head counts, credit
       flags, read-data register, two staging halves, owed chunks, decision
       and refill, ``arb_stall``, with only the stalls and bypasses stated
       here
     - chunks present when the packer reads them, staging never overwritten
       while needed, four lines in five flits for a DRS stream

What each model leaves out, and what it found, is kept in the models
chapter (*Yamuna-TXLL protocol and reference models*).

Each counterexample becomes a testbench case.

Testbench
~~~~~~~~~

The self-checking SystemVerilog testbench is written from the interface
specification, independently of the RTL. It samples each lane at its lane
clock, reassembles the flit and checks, on each flit, that the four valids
agree and idle data is zero, the CRC, the format codes and empty fields, the
rollover rule, the order and exact bits of the messages of each channel, the
chunks of each line, transmit credits, and the returns and acks against what
was reported. Latency limits are checked in uncontended runs.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Stimulus
     - Passes when
   * - ``workload``
     - all channels and both data kinds offered continuously, credits ample,
       no stall
     - ``FIGURE flits_per_kcycle`` is 1000, and its activity gives power
   * - ``drs_stream``
     - DRS headers and lines alone
     - ``FIGURE lines_per_kcycle`` is at least 800
   * - ``latency``
     - one message of each kind alone on an idle link
     - a header within 7 edges, the last chunk within 9
   * - ``random`` (two seeds, three times in each run)
     - mixed traffic with gaps, random ``arb_stall``, credit starvation and
       bursts of grants, random returns and acks; each repeat draws on from
       where the last one left the run's random state
     - the flit checks
   * - ``late_drs``
     - DRS headers late and DRS credits at zero while D2H data flows, then
       released
     - D2H latency holds, nothing deadlocks, all DRS lines leave
   * - ``core_reset``
     - core reset alone in mid-traffic, a transfer offered as it takes
       effect, an access and an ``rx_`` grant in the first cycle after it ends
     - readies and valids low in reset, nothing from before the reset
       leaves, APB responses as specified
   * - ``apb_reset``
     - APB reset alone in mid-traffic, an access in the first cycle after it
       ends
     - traffic continues, ``apb_pready`` low in reset
   * - ``apb``
     - all registers, unmapped and read-only writes, ``tx_enable``,
       counters, an access just after the core reset asserts
     - register values and responses
   * - ``starve``
     - sustained DRS and NDR load with one D2H request waiting
     - the request leaves within the bound of the age rule
   * - ``idle_credit``
     - returns and acks with nothing queued, ``arb_stall`` raised and
       released
     - control flits return what was reported, no more and no less, at
       most three flits follow a stall, and nothing is lost

One of the twelve runs that the sign-off allows is kept for counterexamples
from the protocol models.

Mutants are drawn over the RTL from the first landing whose testbench passes,
and each survivor is answered with a better test. Coverage is collected from
RTL freeze on.

The survivors of the sign-off command's draws, with the reason each is taken
as equivalent at the ports, except the last, which is a real difference that
no test catches. None was removed by a weaker draw or a changed design.

* Scheduler line 196, the aged-format mask (default draw; signoff-10's one
  survivor of 30): the changed comparison can only matter when H1 or H4 would
  carry more than H0, and H0 carries an aged or legal NDR or response head
  whenever those formats are allowed, so the choice never changes.
* Bit 7 of an NDR age counter (default control draw, signoff-10's one
  survivor of 20, and seed 3): an NDR head with a credit leaves within a few
  flits, so the counter never reaches 128.
* Seed 2, ``slot0_ndr`` in the package: only H4's unused NDR fields 2 and 3
  see the change.
* Seed 2, bit 6 of ``older_drs`` in the data buffer: the ready rule keeps
  fewer than 64 DRS lines ahead of any D2H line, so the bit is never set.
* Seed 2, a constant bit of the plan after H4: only the code of empty generic
  slots changes (3 instead of 1), which the interface specification leaves
  free.
* Seed 2, ``snapshot_ack_q`` inverted in the APB registers: the snapshot is
  reloaded until the request falls, so reads return values 2 to 3 ``pclk``
  cycles newer, inside the age limit of the interface specification. This
  one is not equivalent: in the netlist it would let the multi-bit snapshot
  change at the edge where the APB side copies it, which a zero-delay RTL
  simulation cannot show at the ports. A bench check of the snapshot's
  stability cannot serve, because the sign-off command's bench may not reach
  inside the block and its mutant builds are one flattened module. The seed 2
  draw passes both bars with this survivor (26 of 30 and 20 of 20, at commit
  3921f2f).

Project scripts
~~~~~~~~~~~~~~~

The sign-off command judges function, timing, layout, power and the decks.
The targets that it does not measure, and the lane table for the hand-off,
come from the project's scripts. Each script is seen to fail on a bad input
before it is relied on.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - Check
   * - clock tree
     - insertion to every flop, SRAM clock pin and lane clock pin at most
       350 ps, nominal and late under the derate, skew over flops and SRAM
       clock pins at most 80 ps, lane-to-lane skew at most 100 ps
   * - lane table
     - worst setup and hold at the pins of each lane against its lane clock,
       per corner, from extracted parasitics
   * - floorplan and scan
     - utilisation, outline, keep-outs, pin sides, macro orientation, chains
       and routing layers of the placed design, in CI, and the spare groups'
       names, grid, ties and fixed status
   * - spares
     - each spare flop on a register-tap leaf of its own clock with a pin
       within 12 um, in a chain of its own clock as listed, and its clock
       arrival within the insertion and skew limits, per corner; the count,
       area and reach of the groups, with the cells counted by distance
   * - threshold mix
     - SLVT share of the cells at most 28%
   * - scan shift
     - a shift simulation through all eight chains
   * - four-state reset
     - an Icarus simulation in which no control output is unknown after
       reset. Icarus exits with status 0 on a failed immediate assertion,
       so this check and the unit runs fail on its ERROR line
   * - design
     - die and core equal to the frozen outline to the database unit and
       2.2:1, utilisation of the routed core at most 58% (no floor, see
       Floorplan), placed instances before the tree within 10% of 41,398,
       clock-tree and hold buffers counted apart
   * - hand-off views
     - the LEF abstract and both Liberty models read back by OpenROAD and
       OpenSTA, pins equal to the ports and each on its side, and boundary
       arcs within 2 ps of flat timing of the routed block at the same corner
   * - lane change (a change on a routed release)
     - every figure of the lane table (setup, hold and lane clock arrivals
       per lane and corner, and the lane clock skew) within 0.5 ps of
       the start release's

The block is flat, so no timing across a hierarchy is needed.

``make signoff`` runs every stage to GDS, the hand-off views, the sign-off
command, the own checks and the reports. Each step runs even when one fails,
and any failure fails the target. ``make own-checks`` runs the checks above
on the final database and writes their reports to ``build/own/``, and
``make own-checks-faults`` feeds each check a deliberately bad database,
netlist or view and expects it to fail. ``make reports`` gives the hold
buffers by cause and the power by part. Two reports lie behind items of this
specification and run outside ``make signoff``: ``make tie-nets`` lists the
tie cells' nets with the slew at each SRAM pin (see *Memories*), and ``make
two-corner-arcs`` the FF arcs that sessions with both corners drop (see
*Known costs of the two-corner sessions*). All three write to
``build/reports/``.

The views' tolerance of 2 ps is five times the largest difference seen in
trials of the views on the database of route-3, which were not kept as runs
(0.4 ps, from interpolating the clock-to-output tables between their 2.88
and 5.76 fF points), and a quarter of the smallest error that a wrong recipe
gave in those trials (7.9 ps on the lane clock arcs from a driving cell on
the clock port). The models are written without on-chip variation, since
``write_timing_model`` ignores the timing derates, so the arcs are compared
with flat timing without the derates. A parent applies its own 5% derate to
the block's arcs. In the same trials the derate moved the ``tl_`` ready
output by about 30 ps and input setup by about 25 ps at SS, and the lane
table, not the models, is the reference for the lane windows.

Sign-off
~~~~~~~~

The level is ``yamuna_txll``. The locked limits fix the clocks ``clk_core``,
``lck0`` to ``lck3`` and ``pclk``, the modes ``func`` and ``shift``, and the
port prefixes ``tl_``, ``rx_``, ``lane``, ``lck`` and ``apb_``. The macro
``fakeregfile_128x64`` is named in the project's configuration with its
model. The command's clock figures count only the level's registers, so
skew and insertion over SRAM clock pins and lane clock pins come from the
clock tree script.

The command's ``record`` check compares a run's main figures with
``runs/signoff.csv``, within 2%. Its rows are written by ``signoff run
signoff/yamuna_txll.toml --record`` on a release build, and written again
whenever a change is meant to move those figures. Revision B moves them: its
row was written on the release candidate revb-2, and the release run
signoff-12 wrote it again with the same bytes.

Release 1.2 change
------------------

Release 1.2 adds the counter hold, ``CTRL`` bit 1 (*Yamuna-TXLL interface*,
section *Counter hold*), as a functional change written onto release 1.1's
final database. This section describes release 1.2 as it is built from its
own commit, ab18233. Later commits carry the counter hold in the RTL (see
*Revision B*) and no longer hold the change's patch, configuration, views or
make targets. The RTL, testbench, reference model and flow scripts of
release 1.1 stay as they are, so make still builds release 1.1's database,
and the change is a patch and a set of scripts that run on that database.
Release 1.1 holds no spare cells, since every cell serves the function, so
the change cannot be made in metal alone. It places new cells in free sites
and routes their nets on every layer, but moves no cell of release 1.1.

In the register block, ``ctrl_q`` and ``ctrl_send_q`` gain bit 9, which
holds ``count_hold`` and rides the existing copy to the core. The core copy
``count_hold_q`` sits beside ``ctrl_tx_enable``, is loaded by the same
``ctrl_take`` and is cleared by the core reset. While it is 1, ``event_q``
loads 0, so the four counters hold from the following edge. The ``CTRL``
read value carries the APB register's bit in bit 1. No new crossing is made,
and ``apb_pwdata[1]`` becomes a read input.

Method
~~~~~~

make applies ``eco/counter_hold.patch`` to copies of ``rtl/``, ``tb/`` and
``model/`` in ``build/eco1/src``, synthesises the patched RTL with the
unchanged synthesis script, and runs the stages below on the final database
of release 1.1. Each stage saves its database.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Stage
     - Work
     - Database
   * - cones
     - The fan-in cones of the changed registers (``ctrl_q[9]``,
       ``ctrl_send_q[9]``, ``count_hold_q`` and the four ``event_q`` bits) and
       of the changed output ``apb_prdata[1]`` are read from the resynthesised
       netlist, back to flops and ports.
     - ``eco_cones.tcl``
   * - netlist
     - New flops, copied cells and their nets are made, the cone outputs are
       connected, dead gates are removed, the new flops join the scan chains,
       and each SRAM gets its own tie cell.
     - ``7_1_netlist.odb``
   * - placement and hold
     - New cells are placed with every start cell locked, and hold is
       repaired on the new and touched pins in ``func`` and then in ``shift``.
     - ``7_2_place.odb``, ``7_3_func.odb``, ``7_4_hold.odb``
   * - routing
     - Wires are destroyed on the nets whose pins changed, and those nets are
       routed globally and then in detail.
     - ``7_5_groute.odb``, ``7_6_route.odb``
   * - fill
     - Fill goes back into the free sites.
     - ``6_final.odb``

Extraction, stream-out, the layout picture and the hand-off views then run
with the flow's own scripts on ``build/eco1``.

The cones are copied cell for cell, without the buffers that synthesis puts
on nets with several loads, since the repair sizes the new nets. A cone
starts at the output of a flop of the database, or behind the input buffer
of a port. ``apb_pwdata[1]``, which release 1.1 does not read, gets a
``BUFx2`` input buffer like the other APB inputs. Synthesis now names the
``event_q`` flops ``$_SDFF_PP0_``, since it merges the hold into their
reset, but the database keeps release 1.1's names and equivalence pairs the
flops by their function.

Each new flop takes the cell of a neighbour of its own register and clock
(``SDFHx1`` RVT) and hangs on that neighbour's leaf: ``clknet_leaf_5_pclk``
for ``ctrl_q[9]`` and ``ctrl_send_q[9]``, beside ``ctrl_q[0]`` and
``ctrl_send_q[0]``, and ``clknet_leaf_20_clock_registers_4_net`` for
``count_hold_q``, beside ``ctrl_tx_enable``. Both leaves are driven by
``BUFx16f`` leaf buffers, and the tree above them holds only buffers back to
the clock port, with no clock gate (read from the database of run eco-1).
The netlist stage checks only that each leaf is driven by a buffer. In the scan chains each new flop follows that neighbour, so
``ctrl_q[9]`` and ``ctrl_send_q[9]`` join chain 7 on ``pclk`` and
``count_hold_q`` joins chain 5 on ``clk_core``. The stage rewrites the scan
listing, which the scan check and the shift simulation read (chain 7 then
holds 211 flops and chain 5 holds 1,356). Each inserted flop inverts, so
the parity of its chain downstream changes, and the shift simulation takes
the parity from the new lengths.

Each SRAM gets a ``TIEHIx1`` for its 64 ``wmask_in`` pins, first placed 2 um
west of the centre of those pins and then legalised, and the tie cell whose
one net reached all 512 pins is removed (see Memories).

For placement the fill is removed, every start cell is locked and held
unchanged, and every net whose pins did not change is held. Each new cell
starts at the mean place of the cells that it connects to, and the detailed
placer puts it in the nearest free sites. ``repair_design`` and the flow's
delay-cell hold repair (10 ps of margin) then run in ``func`` and again in
``shift``, each on placement estimates, so only new cells and the touched
nets can change. No setup repair runs, because every new path ends on a
``pclk`` register, on an ``event_q`` register fed by a flop, or on
``apb_prdata[1]``. The stage stops if any endpoint of the change has less
than 50 ps of setup slack.

Global routing then routes only the nets without wires. On a routed
database, the detailed router can stop with DRT-1231 (a pin without an
access point) on a net that the change did not touch. The route stage then
destroys that net's wires as well and runs the router again, in a session
of its own, up to four times.

Predicted change
~~~~~~~~~~~~~~~~

The sign-off configuration of the change (``signoff/yamuna_txll_eco1.toml``)
bounds the cells added and removed and the nets rerouted by the figures
below. They are counted from the cones, the tie cells and the hold cells
before placement and routing run.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Figure
     - At most
     - Count
   * - cells added
     - 100
     - 60 copied cells (the cones hold 79, 19 of them synthesis buffers), 3
       flops, 1 input buffer and 8 tie cells make 72. Hold repair may add up
       to 2 delay cells on each of the 14 endpoints of new paths (3 new
       ``D`` pins, 4 ``event_q`` ``D`` pins, 3 new scan inputs, the 3 scan
       inputs that now follow a new flop, and ``apb_prdata[1]``), which
       makes 28 more.
   * - cells removed
     - 13
     - 4 gates in front of the ``event_q`` ``D`` pins, 8 gates of the old
       ``apb_prdata[1]`` cone (2 of them placement buffers) and the old tie
       cell.
   * - cells moved
     - 0
     - No start cell moves.
   * - nets rerouted
     - 300
     - The netlist stage changes the pins of 116 nets, and each delay cell
       adds one net, so at most 144 nets change pins. The detailed router
       also reroutes nets beside them, which cannot be counted before the
       run, and the bound allows one such net for each changed net and a
       few nets after DRT-1231. In run eco-1, the first run of the change, 118
       nets changed pins and 214 were rerouted.

In signoff-11 the change added 73 cells, removed 13, moved none and
rerouted 214 nets, as in eco-1.

The change's configuration, ``yamuna_txll-eco1``, includes the same locked
limits as release 1.1's. Its ``[frozen]`` table starts from release 1.1's
final database and keeps the ports, pins, pin order, outline, placement and
clock tree, with the 13 removed cells excepted from placement and the three
new flops from the clock tree, each with its reason. It reads the patched
copy for the bench, coverage, mutants, equivalence and the RTL check, lists
``apb_pwdata[1]`` no more among the unread inputs, and compares the views in
``views/eco1``, which release 1.1's patterns do not match. The lane table is
not a figure of the sign-off command, so an own check holds it within 0.5 ps
of release 1.1's on both corners (``lane change``), and the other own checks
run on the change's database as on release 1.1's.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch changes copies of the testbench and the reference model as well
as the RTL. The bench keeps at most twelve runs, so two runs now take a list
of tests that run one after the other with a drain between them:
``idle_credit,model_cases`` and ``count_hold,count_hold_resets``. The
package copy reads and writes ``CTRL`` bit 1 (mask 0xFF03).

``count_hold`` sets the hold in mid-traffic and reads the four counters in
several rounds, with traffic and stalls still running, once the interface
manual's rule allows. Every round must return one set, within the events
that the bench counted up to the hold, and after the hold is cleared the
counters must go on from that set. It also reads ``CTRL`` bit 1 back, keeps
it through a read-modify-write of ``tx_enable`` and ``age_limit``, and
writes ``CTRL`` while a copy is in flight. ``count_hold_resets`` applies
each reset alone with the hold set in mid-traffic, with an access in the
first ``pclk`` cycle after each reset ends. After a core reset the counters
must clear, the hold must return, and the events counted before it returns
must lie within the manual's bound of 90 ``clk_core`` cycles. With
``arb_stall`` held high across the end of the reset, ``STALLS`` must count
at least once before the hold returns. After an APB reset ``CTRL`` must read
its reset value and counting must resume. Each counter read is bounded by
the events that the hold certainly let through and those that it may have
let through, since a copy lands at a time that the manual gives only as a
window. The reference model's ``CounterHold`` applies the same rules, and
its self-test checks random copy edges inside each window.

In the bench, the hold returned about 23 ``clk_core`` edges after a core
reset ended, and about 27 with the write of the hold in flight at the reset
(with 19 flits, 7 lines and 6 stalls counted). The mutant draw of the
patched RTL placed no mutant in the new logic, so nine faults were also put
into a private copy of the register block by hand (hold never copied, hold
kept through a core reset or an APB reset, bit 1 not read back, the sent bit
not loaded, stalls, lines or control flits counted during the hold, and the
hold dropped while ``tx_enable`` is 0). The bench failed on each of them.
That copy is not kept in the project.

Revision B
----------

Release 1.3 is revision B, a new base build of the block. Its RTL is release
1.1's with the counter hold and no other change. Commit 0dd21bf takes release
1.2's patch into ``rtl/``, ``tb/`` and ``model/`` exactly as the change had
it, and the RTL is frozen again at that commit. The testbench is release
1.2's patched bench and matches the locked bench. The outline, the locked
limits and every target stay as they are. The flow is release 1.1's with
spare cells added, which the placement stage places and the clock stage
connects. The east trunk, the lane taps and the calibrated targets of the
clock stage are unchanged, and no spare stands in the lane clusters.

One step of the clock stage also works as intended for the first time. It
puts the scan load of each lane register behind a delay cell (HB1) of its
own beside the register, so that the register drives only its port path
and a short link, and hold repair can work on the delay cell's output net,
since the port path is held. Up to release 1.2 it
placed five of its 532 cells, because the pin names reached the timer with
doubled escapes, and in revb-1 two lane registers with long scan links
missed lane output setup by 20.0 and 2.1 ps at SS. Revision B places all
532, and the scan load of the register that ends a chain, its
``scan_out`` port, counts too.

Release 1.2's configuration, views, patch and make targets are not part of
revision B. The stage scripts in ``eco/`` stay for a later change, but they
place cells, so a change in metal alone needs a mode of its own, which is
planned with that change.

The synthesis script maps every constant of the block to one tie cell of
each kind (see *Memories*). Release 1.2's change gave each SRAM its own
``wmask_in`` tie cell, and the placement stage of revision B does the same
before global placement, so the old tie cell, which then drives nothing, is
removed.

Spare cells
~~~~~~~~~~~

Releases 1.0 to 1.2 hold no spare cells, so any change to them places cells
and routes every layer, as release 1.2 did. A production base layer carries
spare cells, so that a fix found after the masks are made can be done by
changing metal and vias alone. Revision B spreads groups of spare cells over
the standard-cell area. Their number follows the reach of an ECO wire, not
the utilisation.

A group contains 15 LVT cells (``_ASAP7_75t_L``), chosen for the late fixes
that a link layer's control logic usually needs: a register bit with an
enable, a changed decode term, an inversion and a two-input select.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Cell
     - Instances
     - Use
   * - ``SDFHx1``
     - ``dff0``, ``dff1``
     - a new or changed register bit. With the AOI22 or OAI22 feeding its
       output back it becomes a register bit with an enable. A scan flop is
       used so that the bit is already in a chain.
   * - ``NAND2x1``
     - ``nand0``, ``nand1``
     - a changed decode term
   * - ``NOR2x1``
     - ``nor0``, ``nor1``
     - a changed decode term
   * - ``INVx1``
     - ``inv0``, ``inv1``
     - an inversion, and the inverted select of a two-input select
   * - ``BUFx2``
     - ``buf``
     - a connection longer than an x1 cell should drive, or a load split off
       a net
   * - ``HB1xp67``
     - ``hb1``
     - hold repair of a change in metal alone
   * - ``AOI22x1``
     - ``aoi22``
     - a two-input select, or an enable in front of a flop
   * - ``OAI22x1``
     - ``oai22``
     - the same select with the other polarity
   * - ``XOR2x1``
     - ``xor2``
     - a conditional inversion or a parity term
   * - ``TIELOx1``
     - ``tielo``
     - the group's low tie
   * - ``TIEHIx1``
     - ``tiehi``
     - the group's high tie

The flow repairs hold with delay cells before detailed routing and with
flavour changes after it (see *Repair margins*). A change in metal alone can
neither add a cell nor change a flavour, because both alter the base layers,
so each group carries one HB1 for the hold repair of its new paths (40 to 43
ps at SS into 3 fF, see *Balance*). A path that needs more takes the buffer
or the HB1 of a neighbouring group as well.

The cells stand in two abutting rows. The lower row holds the two flops, the
two NAND2 and the TIELO (3.51 um), and the upper row the rest (3.35 um),
with widths from the kit's LEF. That is 6.86 um of cells of 0.27 um height,
1.85 um2, in a footprint of about 3.5 by 0.54 um.

Grid and reach
~~~~~~~~~~~~~~

The ``clk_core`` groups stand on a staggered grid. Its rows are 15 um apart,
row r at 7.5 + 15r um above the core's south edge. Its points are 30 um
apart in a row, and alternate rows are offset by 15 um, so column c lies at
15c um from the core's west edge and a point exists where c + r is odd. On
the 209.088 x 95.04 um core this gives rows 0 to 5 and columns 0 to 13,
seven points a row and 42 in all.

The points are the corners of one parity on a square mesh of 15 um pitch.
Of the four corners of any mesh square, the two at the ends of one diagonal
are points. Take a place at (u, v) from the square's lower left corner, with
u and v between 0 and 15 um. If the points are the lower left and upper
right corners, the place lies u + v and 30 - u - v from them, and otherwise
15 - u + v and 15 + u - v. Either pair sums to 30 um, so the nearer point is
at most 15 um away by Manhattan distance, and exactly 15 um on the other
diagonal. This holds between the outer rows and columns. The bands outside
them reach further: below row 0 (7.5 um) a place can lie 22.5 um from a
point, above row 5 (12.54 um, beside the SRAM row) 27.5 um, and east of
column 13, between 195 um and the lane strip, about 21 um.

An ECO connection of 15 um is short enough to be routed on M2 and M3, the
lowest signal layers above the cell pins. With the platform's layer figures
(see *Repair margins*), 15 um of M2 has 46.2 x 15 = 693 ohm and
0.185 x 15 = 2.77 fF. The Elmore delay of the wire itself is
0.5 x 693 ohm x 2.77 fF = 0.96 ps, and the wire resistance into an x1 input
pin of 0.5 to 1 fF (INVx1 0.60 fF, NAND2x1 0.96 fF at SS in the kit's
Liberty) adds 0.35 to 0.69 ps, which makes 1.3 to 1.7 ps. On M3 (36.3 ohm
and 0.154 fF a um) it is 0.9 to 1.2 ps. The wire also loads its x1 driver.
INVx1 LVT at SS with a 20 ps input slew gains 4 to 5 ps per fF of load
between 1.44 and 2.88 fF (kit's Liberty), so the 2.77 fF adds 11 to 14 ps.
A 15 um connection therefore costs about 15 ps at SS, under 2% of the 941 ps
period. At 30 um, a connection to a group and back, the wire's own delay
grows fourfold to about 5 ps and the driver's share doubles, about 30 ps in
all. The reach is therefore set by the routing tracks free for an ECO wire
and by the cells within reach, not by delay.

The groups do not all stand on their points (see below), so the distance
from every standard cell to its nearest group is measured on the final
database by the own spare check. In signoff-12 (and revb-2, whose database
it repeated) it was 47.3 um at most, at an
input buffer of the north pins over the SRAM row, which no group can reach
from outside the row. Outside the SRAM pin channels and the lane strip,
35,082 of the 38,055 standard cells (92.2%) lay within 15 um of a group,
2,506 (6.6%) at 15 to 20 um, 432 (1.1%) at 20 to 25 um and 35 (0.1%)
farther, 33.2 um at most, at the north-east corner.

The staggered grid reaches 15 um only between its rows. At an edge the
margin between the edge and the nearest row adds to the half point pitch of
15 um: the first row lies 7.5 um above the south edge, so cells along it lie
up to about 22.5 um from a group, and the last row lies 12.5 um below the
north edge, up to about 27.5 um. The grid also stops at its last point
inside the core, so the north-east corner beside the lane strip has no point
of its own (33.2 um). Inside the grid, the cells beyond 20 um lie where
groups moved away from their points: south of the SRAM row, where the row's
points moved to its south edge and groups 9_4 and 10_3 then moved 8 to 11 um
further south beside a leaf of the tree (see *Placement, clock and scan*). A grid
that reached 15 um at every edge would need rows on the north and south
edges and a point at each row's ends, about 50 groups against the plan's
35 to 40. This is open: cells at the edges are reached by ECO wires of up
to about 33 um, which cost about 35 ps at SS by the figures above.

Blocked areas
~~~~~~~~~~~~~

The following areas hold no spare:

* the SRAM row and the 2 um halos around each macro, where the rows stop
* the pin channel of each SRAM pair, under its soft blockage with its 4 um
  mouth
* the lane strip, 8 um wide along the core's east edge (in signoff-11 every
  lane register lay within 4.7 um of that edge)
* the tap cells and every other fixed cell

The placement stage finds the free stretches of each row by query, cutting
the rows at placed and fixed instances, blockages and the lane strip. Each
group takes the free spot of two abutting rows whose centre lies nearest its
point by Manhattan distance. A point inside a blocked area thus moves to the
nearest free spot at its edge, and the SRAM channels and the lane clusters
are reached from their borders. Points are placed in order of the distance
to their spot, nearest first, and a point is dropped when its spot lies
within 10 um of a group already placed, because a second group there adds
no reach. Grid points lie at least 30 um apart by Manhattan distance, so
only a point moved out of a blocked area can be dropped.

Two more groups carry ``pclk`` flops and stand beside the APB registers. In
signoff-11's placement the ``pclk`` registers lay between x = 16.5 and
63.9 um and y = 1.4 and 22.7 um (die coordinates), and the groups take the
free spots nearest (27.0, 6.0) and (42.0, 13.0) um.

In the first trial of the placement stage (spares-1), 40 of the 42 grid points
were placed and two were dropped, 6_5 and 8_5, which lie inside the SRAM
row. With the two ``pclk`` groups that makes 42 groups, 630 cells and 84
flops, about 78 um2 (42 x 1.85 um2). That is about 1% of release 1.2's
7,669 um2 of cells, and it raises utilisation of the 19,872 um2 core by 0.4
points. The run record gives the place of each group. The final counts of
release 1.3 are 42 groups, 630 cells, 84 flops and 77.8 um2 (signoff-12).

Names and connections
~~~~~~~~~~~~~~~~~~~~~

Each instance is named ``spare_<column>_<row>_<cell>``, so a later script
finds the spares by pattern. The column counts 15 um half pitches from the
core's west edge and the row counts 15 um rows from its south edge, as in the
grid above, and a group keeps the name of its point when it is moved. The
two ``pclk`` groups have the columns ``pclk0`` and ``pclk1`` and row 0. The
cell names are those of the table above.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Net
   * - TIEHI output, every input of ``nand0``, ``nand1`` and ``oai22``
     - ``spare_<column>_<row>_hi`` (8 loads)
   * - TIELO output, every input of ``nor0``, ``nor1``, ``inv0``,
       ``inv1``, ``buf``, ``hb1``, ``aoi22`` and ``xor2``, ``D`` of both
       flops
     - ``spare_<column>_<row>_lo`` (16 loads)
   * - gate outputs
     - none, left open
   * - ``QN`` of each flop
     - ``spare_<column>_<row>_dff0_qn`` or ``_dff1_qn``, which the scan
       stitch carries on to the next scan input
   * - ``SI`` of each flop
     - the previous flop of its chain
   * - ``SE`` of each flop
     - the ``scan_en`` tree
   * - ``CLK`` of each flop
     - a register-tap leaf of ``clk_core``, or the ``pclk`` tree

Every output of an unused group is constant. The ties are chosen so that a
change can take over some inputs and leave the rest where they are: a NAND2
or NOR2 with one input moved inverts it, an XOR2 passes it, and with its A
inputs moved an AOI22 acts as a NAND2 and an OAI22 as a NOR2.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage creates every group before global placement and fixes
it (FIRM), so placement, legalisation and repair work around the spares.

The ``clk_core`` spare flops stay on ``clk_core`` while the trunk and the
tree are built. The clock stage leaves them out of the register regions,
whose centroids place the register taps (see *Structure*), and out of the
trunk's sinks, so the taps and trees are built as they would be without
spares. After the tree builder runs, each ``clk_core`` spare flop moves to
a register-tap leaf, a net below a ``clock_registers_*`` tap, through
buffers, that drives registers. It takes the leaf with the pin nearest to
it, whether the leaf's driver or one of its registers' clock pins, because
the flop is wired to that pin. A spare flop is therefore never behind a
clock gate. A lane tap is never used, because the lane registers carry the
thinnest margins of the block (see *Margins*). A group whose flops have no
leaf pin within 10 um moves whole to the free spot nearest a point 4 um
short of that pin, and the cells that it then covers are legalised with the
tree's buffers. Each spare flop adds a clock pin of 0.46 fF (SDFHx1 LVT at
SS) to its leaf. The ``pclk`` spare flops are sinks of the ``pclk`` tree,
which the tree builder makes with the other ``pclk`` registers.

After global placement each ``clk_core`` spare flop is stitched with the
register region whose centroid lies nearest, in chains 0 to 6, and the
``pclk`` spares join chain 7. Once the tree is built the chains are ordered
again along it (see *Modes and scan*), with each spare flop on its leaf. A
spare flop taken into use is therefore already scanned and on a balanced
leaf.

The spares are marked ``dont_touch`` at the end of the clock stage, once the
scan order and the split ``scan_en`` trees are built, so that resizing,
buffering, hold repair and dead-logic removal leave them alone. Supply
connection skips marked instances (ODB-0383), so it lifts the mark while it
runs and restores it, as it does for the clock trunk. A spare flop's scan
input and scan enable are chain and tree links like any other, and hold
repair may need a delay cell in front of them, which the resizer cannot
connect to a marked cell (RSZ-3009). Hold repair therefore lifts the mark on
the spare flops while it runs, in the clock stage and on the global routes.
It only inserts cells, so the flops themselves stay as they are.

Verification of the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~

Spares add sinks, tie nets and blocked sites, and release 1.3 must show that
none of them costs a target. The sign-off command's equivalence, gate-level,
crossing and electrical checks are run on a netlist with spares in the first
trial, before the full build. With ``scan_en`` at 0 a spare flop's output
reaches only the next flop's scan input, which is not selected, so no output
sees a spare flop, and no spare gate drives a net. An equivalence check that
compares only the registers that an output can see therefore finds nothing
of the spares to compare. If a check cannot judge spares that only the
netlist has, the groups are instantiated in the RTL instead, as a wrapper of
kit cells like the clock gates, so that every check sees them in both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Judgement of the spares
   * - equivalence
     - pass on the placed database of spares-1 (6 of 6), 9,736 registers'
       next states and 575 outputs proved equal with ``scan_en`` at 0. No
       spare flop is compared.
   * - RTL match, structure
     - pass on the same database (6 of 6, 7 of 7). The open outputs and
       tied inputs of the spare gates are not findings.
   * - gate-level simulation
     - pass on the same netlist, 24 of 24 runs. The spare flops load 0 and
       shift only along their chains.
   * - clock-domain crossings
     - pass on the same netlist (8 of 8). A spare flop has no path but its
       scan link, which the check does not search with ``scan_en`` at 0.
   * - electrical (open outputs, tie nets, slew, capacitance, fanout)
     - not judged on a placed database (``extraction found no routed
       net``). Passed on the routed builds revb-1, revb-2 and signoff-12
       (13 of 13).

Every check judged the spares on the netlist alone, so the groups stay out
of the RTL.

The floorplan check in CI must hold the grid, names, ties and fixed status
of the spares on the placed database and fail on a bad case. The own checks
on the final database must hold their clock leaves, their chains and their
clock arrivals within the skew limit, and a script of the project's own
reports the spare count, the area and the distance from every standard cell
to its nearest group. In revb-2, and again in the release run signoff-12,
the CI design check passed its 18 spare
items on the placed database, the own check ``spares`` passed at SS and FF
(80 ``clk_core`` spare flops on register-tap leaves with a pin 10.5 um away
at most, 84 spare flops in their chains, spare arrivals at most 294.4 ps
late and 57.1 ps from the earliest sink of their clock at SS), and
``make own-checks-faults`` passed 24 of 24 cases, seven of them for the
spares.

Release 1.3 is signed off in run signoff-12: ``make signoff THREADS=8`` from
a clean checkout of commit fcef16b with an empty ``build/``, which repeated
every database of revb-2 byte for byte and gave ``SIGNOFF PASS`` (30 passed)
with the own checks 10 of 10. On that build the record run passed and wrote
the same row, ``make update-views`` wrote the same views, the release run
gave ``SIGNOFF PASS`` and ``make own-checks-faults`` passed 24 of 24. The run
record compares every figure with release 1.2's.

Revision C
----------

Release 1.4 is revision C, a change in metal alone on release 1.3's routed
database. It changes two things that software sees, and it is wired from
spare cells that release 1.3 placed, as if release 1.3's base layers were
already on wafers. This section describes release 1.4 as it is built from
its own commit, 36a38d5, whose make builds release 1.3's databases byte for
byte before the change runs on them. Later commits carry revision C in the
RTL and the reference model (see *Release 1.5*), keep its bench additions as
``tb/revision_c.patch`` and no longer run the change's stages. Those stages,
its patch and its configuration stay in ``eco/`` and ``signoff/`` and run at
commit 63d2143.

STALLS rule
~~~~~~~~~~~

In revisions A and B, ``STALLS`` counts every cycle in which ``arb_stall``
was sampled high. That includes stalls while nothing could be sent, for lack
of traffic, of transmit credit or of ``tx_enable``, so the count did not
measure what the ARB/MUX held back. In revision C a cycle counts only when
the scheduler would have sent a flit had the stall been low, which is the
scheduler's send condition with the stall taken out:

.. code-block:: systemverilog

   event_stall = stall_q & tx_enable & (any_message | owed_some | returns_waiting);

Here ``tx_enable`` is the core's copy of ``CTRL.tx_enable``. ``any_message``
is high when a req, rsp or ndr header is at its queue head with a transmit
credit of its class, or when a D2H data header or a DRS header has its line
in the staging path (``dh_ge[1]``, ``drs_ge[1]``). A DRS header whose line
has not reached that path is therefore not sendable. ``owed_some`` is high
while a data header already sent owes chunks, and ``returns_waiting`` while
credit returns or acks wait to be sent.

The term replaces the stall input of the existing event register
(``event_q[3]``), so a counted stall reaches ``STALLS`` at the same edge as
in revision B: a stall sampled at edge s is held in ``stall_q`` for the
cycle after s, the term is registered at s+1 and ``STALLS`` counts it at
s+2. The counter hold, the snapshots and both resets act on it exactly as
before. No flop is added.

Revision field
~~~~~~~~~~~~~~

``STATUS`` bits 7 to 4, ``revision``, read 2 in revision C. Revisions A and
B have no such field and read 0 there, so software can tell which rule
``STALLS`` follows. The other ``STATUS`` bits keep their meaning.

First cycles after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Let E be the ``clk_core`` edge at which a core reset ends (*Yamuna-TXLL
interface*, section *Clocks and resets*). ``stall_q`` is cleared by the
reset, so it is 0 in the cycle after E, and in that cycle the queues, rings,
staging, credit counters and return accumulators are empty as well. A stall
is therefore never counted there, whatever ``arb_stall`` does. The readies
rise at E+1, so the first transfer, and the first credit, return or ack
that is counted, is sampled at E+2. From there:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind of traffic, presented from E+2
     - Flag set at
     - Earliest stall counted, sampled at
     - ``STALLS`` counts it at
   * - req, rsp or ndr header, with a credit granted at E+2
     - E+3 (queue and credit flags)
     - E+3
     - E+5
   * - credit return or ack
     - E+3 (``returns_waiting``)
     - E+3
     - E+5
   * - D2H data header with its line, or DRS header with its line, with a
       credit granted at E+2
     - E+6 (``dh_ge[1]``, ``drs_ge[1]``)
     - E+6
     - E+8
   * - owed chunks
     - the edge that decides a data header
     - that edge
     - two edges later

A header reaches its queue head one edge after its transfer and a credit
its counter one edge after it is sampled, so both flags are set at E+3.
Returns and acks are accumulated from the samples of E+2 and flagged at
E+3. A decision registered at edge d loads the lane registers at d+2 and
reads flags registered at d-1. On an idle link with credit in hand, a req
header reaches the lane registers 4 edges after its transfer and a data
header 6 (the reference model's uncontended latencies), so a line's flag
comes 3 edges after its transfer, 2 edges after the line is read from its
ring. A line is read only with a credit of its class, and a credit can be
used from the second edge after it is sampled (*Yamuna-TXLL interface*,
section *Receive side*). With its credit granted at E+2, a line that
transfers at E+2 is therefore read at E+4, one edge later than it would be
with a credit already held, and its flag is set at E+6. Chunks are owed
only once a data header has been sent, so with ``arb_stall`` high from the
end of the reset onward no chunk can be owed.

The core copy of ``CTRL`` takes its reset value at the core reset, with
``tx_enable`` at 1, until the APB side sends ``CTRL`` again. An APB reset
alone changes nothing in the core, so the rule and the count run on.

Wiring in metal
~~~~~~~~~~~~~~~

Every term of the rule is a net of the scheduler's critical loop or one of
its registered flags, and a tap loads that net with a spare's input pin and
the wire to the spare's group. A metal change can neither resize the driver
that the load slows nor add a buffer. Before the mapping was fixed, each
candidate net was therefore read in release 1.3's final database and
extraction (run signoff-12) at SS by ``eco/metal_candidates.tcl``
(``make build/revc/metal_candidates.txt``). For each net it gives the worst
setup slack through the net, the pin of the net nearest to a spare group and
its Manhattan distance from the group's centre, and the slack lost to two
loads put on the net in place of its extracted wires. The tap is the
spare's input pin (0.6 fF) and a wire 20% longer than that distance at
0.19 fF/um. A reroute of the whole net is taken as a quarter more of its
own wire. A net may be tapped only if 5 ps remain after both.

.. list-table::
   :header-rows: 1
   :widths: 11 22 8 13 16 9 9 12

   * - Net
     - Carries
     - Slack (ps)
     - Driver, fanout
     - Nearest pin to group 9_0 (um), distance (um)
     - Tap (ps)
     - Reroute (ps)
     - Left (ps)
   * - ``_23082_``
     - ``owed_some | any_message``
     - 52.7
     - OR4x1 L, 3
     - (138.1, 16.3), 8.3
     - 14.8
     - 0.5
     - 37.4 (tapped)
   * - ``_00304_``
     - ``~returns_waiting``
     - 283.0
     - SDFHx1 L, 2
     - (138.0, 18.5), 10.4
     - 22.6
     - 2.6
     - 257.8 (tapped)
   * - ``_23083_``
     - ``tx_enable``
     - 141.3
     - INVx1 R, 2
     - (136.8, 6.9), 2.4
     - 11.0
     - 4.4
     - 125.9 (tapped)
   * - ``_09177_``
     - ``~tx_enable``
     - 141.2
     - SDFHx1 R, 4
     - (137.4, 8.0), 0.8
     - 8.2
     - 5.3
     - 127.8
   * - ``net2757``
     - ``stall_q``
     - 154.0
     - BUFx2 R, 3
     - (137.7, 17.7), 9.3
     - 9.4
     - 14.9
     - 129.7 (tapped)
   * - ``_00346_``
     - ``~stall_q``
     - 149.7
     - SDFHx1 R, 3
     - (137.8, 17.1), 8.8
     - 28.3
     - 1.4
     - 120.0
   * - ``_13443_``
     - ``req_ge[1]``
     - 23.7
     - NOR2x1 R, 7
     - (142.4, 8.8), 5.0
     - 11.9
     - 3.9
     - 7.9
   * - ``_13427_``
     - ``rsp_ge[1] | dh_ge[1]``
     - 6.6
     - NAND2x1 R, 4
     - (138.2, 13.9), 6.0
     - 15.1
     - 1.1
     - -9.6
   * - ``_13490_``
     - ``ndr_ge[1] | drs_ge[1]``
     - 85.1
     - NAND2x1 R, 2
     - (137.9, 16.1), 7.8
     - 27.7
     - 0.2
     - 57.1
   * - ``_00358_``
     - ``~owed_some``
     - 176.6
     - SDFHx1 R, 4
     - (137.9, 16.9), 8.6
     - 25.4
     - 1.9
     - 149.3
   * - ``_01874_``
     - ``~req_queue_ge[1]``
     - 24.5
     - SDFHx1 L, 6
     - (142.7, 10.7), 7.2
     - 22.3
     - 1.6
     - 0.6
   * - ``_01500_``
     - ``~req_credit_ge[1]``
     - 25.5
     - SDFHx1 L, 6
     - (142.7, 10.7), 7.2
     - 23.5
     - 1.5
     - 0.5
   * - ``_01818_``
     - ``~rsp_queue_ge[1]``
     - 11.5
     - SDFHx1 L, 3
     - (146.7, 8.5), 9.5
     - 22.2
     - 0.5
     - -11.2
   * - ``_01503_``
     - ``~rsp_credit_ge[1]``
     - 10.9
     - SDFHx1 L, 3
     - (146.0, 9.6), 9.5
     - 22.7
     - 0.3
     - -12.1
   * - ``_01760_``
     - ``~ndr_queue_ge[1]``
     - 29.0
     - SDFHx1 L, 6
     - (137.0, 12.6), 4.3
     - 12.0
     - 1.2
     - 15.8
   * - ``_01506_``
     - ``~ndr_credit_ge[1]``
     - 24.5
     - SDFHx1 L, 6
     - (137.2, 9.0), 0.6
     - 5.3
     - 2.4
     - 16.9
   * - ``_01241_``
     - ``~drs_ge[1]``
     - 17.3
     - SDFHx1 L, 3
     - (137.5, 16.6), 7.9
     - 20.2
     - 0.4
     - -3.3
   * - ``_01242_``
     - ``~dh_ge[1]``
     - 7.3
     - SDFHx1 L, 10
     - (137.7, 13.6), 5.2
     - 13.7
     - 3.2
     - -9.6

Every candidate is nearest to group 9_0, whose cells stand at x 135.6 to
139.2 um and y 8.4 to 8.9 um beside the credit and queue flags. The registered
flags of the loop (``_01241_`` to ``_01818_``) and the loop's own terms
(``_13427_``, ``_13443_``) keep less than 5 ps, or none, so no term is built
from them. Synthesis already forms ``owed_some | any_message`` in one
``OR4x1`` (``_23082_``, 52.7 ps), and the other inputs of the rule have
over 100 ps, so the term is built from four nets with 37 ps or more left:

.. code-block:: text

   spare_9_0_inv0   returns_waiting  = ~_00304_
   spare_9_0_nor0   nothing_sendable = ~(_23082_ | returns_waiting)
   spare_9_0_nand0  stall_enabled_n  = ~(net2757 & _23083_)      stall_q, tx_enable
   spare_9_0_nor1   stall_counted    = ~(nothing_sendable | stall_enabled_n)
   spare_9_0_buf    event_stall      -> _60507_/B                 event register's AND gate

The buffer drives the 76 um to the event register's ``AND3x1`` at (68.7,
16.7) um, whose input ``B`` leaves ``net2757``, so ``net2757`` keeps only
the scheduler's own loads. The revision field needs ``STATUS`` bit 5 at 1
during a read of ``STATUS``. The read data bit 5 is an ``AND3x1``
(``_37214_``) of the write strobe, the read strobe and an ``OR3x1`` of the
selected values (``_12375_``), and ``_11998_`` is already the decode of
every word but ``STATUS``. The pclk group pclk1, at x 40.2 to 43.7 um and y
12.7 to 13.2 um beside the APB read path, gives:

.. code-block:: text

   spare_pclk1_0_inv0   read5_n = ~_12375_
   spare_pclk1_0_nand0  read5   = ~(read5_n & _11998_)       -> _37214_/C

Both taps on the APB side have over 1.1 ns of slack. The change description
(``tests/cases/revision_c_change.tcl``) lists these connections, and
``eco/metal_netlist.tcl`` wires them and lists the spares used and left in
each group (``metal_spares.txt``). No spare flop is used, and no cell has
to be found for hold: the new paths start at flops of the same clock three
or more gates and a long wire before their ends. Were hold to fail, only a
group's ``HB1``, buffer or inverters already placed could repair it.

Routing
~~~~~~~

Every mask from V7 up, the M8 and M9 supply mesh, is kept with the base
layers. M1 to M7 and V1 to V6 may change, but only on the nets that the
change makes or reconnects. The detailed router otherwise moves
neighbouring nets and the clock trunks, so every other net, clock nets
included, is held as it was routed. A reconnected net is routed again whole,
and its timing is read from its new route, not from the tap's load alone.

Predicted change
~~~~~~~~~~~~~~~~

The change's configuration (``signoff/yamuna_txll_revc.toml``, name
``yamuna_txll-revc``) includes the locked limits, and its ``[frozen]`` table
starts from release 1.3's final database and keeps the ports, pins, pin
order, outline, clock tree and base layers, with V7, M8, V8 and M9 held. Its
goals were written before the change's first run:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Figure
     - At most
     - Count
   * - cells added, removed, resized, moved
     - 0 each
     - Only spares are wired, and fill stays.
   * - nets rerouted
     - 17
     - 7 new nets (5 of the term, 2 of the read bit), 4 tapped nets
       (``_23082_``, ``_00304_``, ``_23083_``, ``_11998_``), 2 nets whose
       load moves to a new net and which take a spare's input instead
       (``net2757``, ``_12375_``) and the 4 tie nets of groups 9_0 and pclk1, whose used inputs leave them.

In run revc-1, the first run of the change, 17 nets were rerouted and no
cell was added, removed, resized or moved (run record revc-1).

Verification of revision C
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch changes copies of the testbench and the reference model as well as
the RTL. The reference model counts a stall in ``Transmitter.decide`` only
when ``sendable`` holds, and its self-test checks a stall with nothing
queued, with headers but no credit, after the queue drained (none counted),
and with credited headers and with a return waiting (counted).

The bench still keeps twelve runs, so the two new tests join existing runs:
``core_reset,stall_resets`` and ``apb_reset,stall_rule``. Every ``STATUS``
read expects the revision field at 2. ``STALLS`` is bounded by a low count
of stalls that were surely sendable and a high count of those that may have
been. Headers with credit, owed chunks, returns and acks are known exactly
from outside. A data line counts as surely sendable once it has been
eligible for three edges with no chunk sent in the last three, and as
possibly sendable from three edges after it became eligible.

``stall_rule`` holds ``arb_stall`` high in timed episodes, each read back
exactly through ``STALLS``. Not counted: no traffic, each of the five
channels without credit, a DRS header without its line, and ``tx_enable``
clear with traffic of every kind, credits, returns and an ack. Counted: each
header channel, a D2H data line and a DRS line with the line at the same
edge as its header, later or earlier, owed chunks (48 of 48 cycles), each
return class alone and an ack alone. All of it runs without the hold, with
the hold set (``STALLS`` must not move) and after the hold is cleared, and a
last episode sets and clears the hold while a request waits behind the
stall. ``stall_resets`` applies a core reset in mid-traffic with the stall
held across its end, once for each kind of traffic offered at E+2, and
requires ``STALLS`` to match the table above exactly, with ``STATUS`` read
during each reset and in the first ``pclk`` cycle after it. It applies two
APB resets with the stall held, after which every stall must still count,
or, with ``tx_enable`` clear, none until the reset value of ``CTRL`` reaches
the core.

The first table above gave E+5 for a data line. The bench's first run of
``stall_resets`` failed on exactly those rows (``STALLS`` 54 where E+5 gives
55), and the RTL, the reference model and the bench's model all gave E+6.
The derivation had left out that a line's credit is granted at E+2 as well,
so the table was corrected and the bench takes its figures from it. The
other rows matched at the first run.

Eight faults in the new logic are fault entries of the change's
configuration, planted by ``tests/faults/revision_c.sh`` in the patched
copies: the term stuck at 0 and at 1, the stall, ``tx_enable``,
``any_message``, ``owed_some`` and ``returns_waiting`` each dropped from it,
and the revision read as 3. The bench caught all eight in revc-1 (``faults``
8 of 8). Equivalence compares the final netlist with the resynthesised
patched RTL.

A random mutant draw seldom lands in a handful of gates. The default draw
of the patched RTL (revc-1) and the draws with seeds 1 to 6 put no mutant in
the term or the revision field, so the fault entries above are the only
test of that logic by mutation. The draws caught:

==========  ==========  =========
Draw        All         Control
==========  ==========  =========
default     28 of 30    19 of 20
seed 1      25 of 30    18 of 20
seed 2      26 of 30    20 of 20
seed 3      30 of 30    19 of 20
seed 4      26 of 30    19 of 20
seed 5      29 of 30    19 of 20
seed 6      26 of 30    18 of 20
==========  ==========  =========

Seed 1 falls below the 85% bar. Its five survivors lie in logic that
revision C does not touch: bit 4 of the ndr credit base in
``u_credit.ndr_ge_next``, the ``min2`` compare of ``slot0_ndr``,
``g_age[0].count_up`` stuck at 0, the APB reset's scan-mode bypass stuck at
0, and a constant bit of ``take_after_h1``. They need tests that the bench
does not have yet.

Release 1.4 is signed off in run signoff-13: ``make signoff THREADS=8`` from
a clean checkout of commit 36a38d5 with an empty ``build/``, which rebuilt
release 1.3's databases equal to signoff-12's and revision C's equal to
revc-1's, and gave ``SIGNOFF PASS`` on both (30 and 32 passed) with the own
checks 10 of 10 and 11 of 11. On that build the change's record run passed
and wrote the same row, its views were written again with the same bytes,
its release run gave ``SIGNOFF PASS`` (32 passed), and
``make own-checks-faults`` passed 24 of 24.

Release 1.5
-----------

Release 1.5 is a new layout of the block from its RTL, with revision C's
``STALLS`` rule and ``STATUS`` field and a new rule for aged channels: they
take the header slot in turn, and while an aged head waits a flit starts at
most one line, in its header slot (section *Scheduler*; *Yamuna-TXLL
interface*, section *Scheduling*). The fixed order of release 1.4 let a
request head that ages again before every header slot, at an ``age_limit``
of 0 or 1, take every header slot, so an aged response could wait without
bound. The floorplan, pins and their order, constraints, clock plan, spare
groups and limits are release 1.3's, and every stage from synthesis on is
run again.

The change is not an ECO. The turn needs five new registers, and it and the
mask enter the format choice, so the cone of every dequeue count and slot
format register changes. No spare group holds that, and a cone ECO would
replace most of the loop that sets the clock.

Release 1.5 is signed off in run signoff-14: ``make signoff THREADS=8`` in a
clean clone with an empty ``build/``, whose flow stages ran at commit
fd9ab2b and whose sign-off ran at commit 03d998b, which changes no flow
input. It rebuilt the databases of release 1.5's first full build, r15-4,
byte for byte, and gave ``SIGNOFF PASS`` (30 passed) with the own checks 10
of 10, and its release run gave ``SIGNOFF PASS`` as well.

Verification of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's ``starve`` run offers a response head at ``age_limit`` 1 and 0
while requests, NDR and DRS headers and DRS lines are offered every cycle.
Release 1.4's ageing fails it (``Rsp message not sent within 201 edges``).
In a second case a DRS line is read behind two D2H lines, while request,
response and NDR headers and D2H lines are offered every cycle, at
``age_limit`` 1 and 0, so that the request and response heads age again at
every flit. The DRS head must leave within ``age_limit`` + 8 edges of the
flit that heads the D2H line behind its own, and the header slot after an H1
flit and an all-data flit must carry a response, which is next in turn after
the request served as aged. An assertion in the scheduler requires that an
aged channel with a legal head misses at most eight decisions, which is the
bound, in every bench run.

Three fault entries (``tests/faults/scheduler.sh``) remove the turn, stop
its register, and count the last served channel as after itself. The first
two give release 1.4's fixed order, and the second case stops at the
scheduler's assertion under both. The third serves a channel again only
after an all-data flit. By an argument not written out here its worst wait
is eight decisions, which the bound allows, and a random search of the
reference model with this fault (a script not kept in the tree) found six,
so only the bench's turn check catches it. Revision C's eight fault entries plant into ``rtl/`` of the project's
copy. The faults check caught all eleven (run r15-4).

No run has reached a case in which the one-line mask is needed. The bench
and the random runs with seeds 3 to 42 passed without an assertion both at
commit 0e4aff6, which has the turn alone, and with the mask, so the mask rests
on the derivation in section *Scheduler* alone, and no fault entry covers it.

The default mutant draw of this RTL caught 28 of 30 and 19 of 20. Two of
its survivors lift the aged restriction from one comparison of the header
choice (``~allowed[g]`` stuck at 1, and ``allowed[1]`` stuck at 1 in it). For
the second, no input can tell: H0 is allowed without H1 only when the aged
channel is Rsp or NDR, and H0 then carries that head and every D2H data
header that H1 would, so H0 is never less dense than H1. The first names no
pair of formats, and it was not worked through. The third survivor holds
bit 7 of the NDR age counter at 0. The bench's ``starve`` run offers an NDR
head at ``age_limit`` 140, but it leaves in four edges without aging, so no
test has an NDR head that waits 128 flits or more.
