Design review
=============

Each row is a failing case worked through the plan before design work, from
the plan and the *Yamuna-TXLL requirements* alone, and only faults that a
failing case shows are listed. Rows 1 to 10 concern the first plan, rows 11
to 15 the revised plan, and rows 16 to 23 the spoke distribution of the clock
tree plan before its first run. Rows 24 to 37 concern the plan of release
1.1 (scan chains ordered along the tree, the scan enable split in the clock
stage, RVT cells, one detailed routing pass and the flavour step), worked
through while its first clock stage ran and before its first route stage.
Rows 38 to 42 concern the plan of release 1.2, the counter hold as a
functional change on release 1.1's database, and rows 43 to 47 the same
plan worked through again from the requirements and the plan alone, while
the change was being written. Rows 48 to 54 concern the plan of release
1.3, revision B with spare cells, rows 55 to 60 the plan of release 1.4,
revision C in metal alone, and rows 61 to 66 the plan of release 1.5, the
aged channels' turn on a new layout, worked through from the requirements
and the plan alone after the turn was written.
The specification carries every fix listed.
The result column gives the state at run signoff-5 (commit 3f6c952) for rows
1 to 23, naming an earlier run only for a figure that later runs did not
report, and at run signoff-10, the release run of release 1.1 (commit
5bfd2d4), for rows 24 to 37, and at run signoff-11, the release run of
release 1.2, for rows 38 to 47, and at run signoff-12, the release run of
release 1.3 (commit fcef16b), for rows 48 to 54, and at run revc-1, the
first run of revision C, for rows 55 to 60, whose databases the release run
of release 1.4, signoff-13 (commit 36a38d5), repeated, and at run r15-4, the
first full build of release 1.5 (commit fd9ab2b), for rows 61 to 66, whose
databases the release run of release 1.5, signoff-14, repeated. Signoff-12 repeated every
database of the release candidate revb-2 byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - 1
     - A DRS header and its line captured at edge 0 on an idle link reached
       staging at 4 and the decision at 5, and with two CRC stages the header
       was loaded into the lane register at 8, past the limit of 7.
     - serious
     - A line counts as available in the read-data register when its staging
       half is freed in that cycle, and the CRC sits between the slot and lane
       registers. The data header now leaves at edge 6 and the last chunk at 7.
     - ``latency`` run
     - pass (``latency``: data header 6 edges, line 7)
   * - 2
     - With strict arrival order through staging, DRS lines whose headers came
       40 cycles late, or whose credits the host withheld, held a D2H line in
       the read-data register for about 46 cycles, or for good if the header
       never came.
     - serious
     - Each ring keeps its own order and is read only when its next header is
       queued and a credit of its class is free beyond the lines already read.
       The ring-order FIFO is removed.
     - ``late_drs`` run, message model with one channel's credits withheld
     - pass (``late_drs``; message model, 6.0 M states)
   * - 3
     - A staged line held its half for three cycles, so a DRS stream sent a
       partly empty flit every third cycle while lines waited, about two lines
       per three flits.
     - serious
     - Taken by the fix of row 1, which cuts the stay in staging to two cycles
       and makes the read-data register the third line of buffering.
     - ``drs_stream`` run (``FIGURE lines_per_kcycle`` at least 800), pipeline
       model
     - pass (``drs_stream``: 834 lines per 1000 cycles; pipeline model)
   * - 4
     - A ready register with a synchronous reset stayed high until the edge
       after ``core_rst_n`` fell, so a header handed over there was lost, and
       likewise ``apb_pready`` under ``presetn``. APB accesses just after the
       core reset completed without error, and an ``rx_`` grant just after
       release could be dropped.
     - serious
     - Every ready and ``apb_pready`` is ANDed with its domain's synchronised
       reset. The two-``pclk`` window for ``apb_pslverr`` and the first
       ``rx_`` sampling edge are specified, and the receive side shares the
       core reset.
     - ``core_reset``, ``apb_reset`` and ``apb`` runs
     - pass (``core_reset``, ``apb_reset``, ``apb``)
   * - 5
     - With leaves at 300 ps the lane clock pins came near 375 ps against the
       350 ps limit, and the inverter, ICG and buffer of the lane clock missed
       setup at the pins by about 28 ps at SS in a window of -32.5 to
       +52.5 ps.
     - serious
     - One NOR2 of the leaf clock and ``scan_mode`` replaces the inverter and
       ICG. The lane registers are early sinks on a dedicated east trunk, and
       a delay cell centres each lane clock in its window. Row 15 revises the
       insertion plan.
     - clock tree script, lane table
     - pass: lane clock pins 317.2 to 323.7 ps nominal at SS (own clock
       check), every lane at least 415.2 ps setup and 412.2 ps hold at its
       pins at SS and FF (own lane check, run signoff-5)
   * - 6
     - ``scan_en`` held in both modes left its tree untimed, and the sign-off
       refuses an inserted enable that keeps one value in every mode.
     - serious
     - Shift holds only ``scan_mode`` high and times ``scan_en`` from its port
       at 30% of the shift clock. The reset bypass in shift is a listed
       crossing.
     - ``signoff run --early`` and the full run in both modes, scan shift
       simulation
     - pass: the full run times ``scan_en`` in shift (setup +1259.5 ps, run
       signoff-1). Hold passes in both modes at SS and FF, worst +2.2 ps, and
       the scan shift simulation on the routed netlist returns every chain's
       pattern (run signoff-5)
   * - 7
     - The grid over the SRAM row was sized for 2 mW per macro, while the
       kit's Liberty charges about 5.9 mW, and adding 2 mW to the Liberty
       figure would count 7.9 mW.
     - serious
     - The straps over the SRAM row are sized for the Liberty figure, which
       already exceeds the 2 mW per macro that the *Yamuna-TXLL
       requirements* take, and nothing is added.
     - sign-off ``ir`` check at the bump sites, run record with the macro
       power used
     - pass: 2.13% on VDD and 1.98% on VSS, from the bump sites, with the
       SRAM power that the Liberty gives (run signoff-5)
   * - 8
     - The locked ceiling of 98,000 cells lets a synthesis far above the
       planned 49,000 pass.
     - minor
     - None. The ceiling is twice the estimate on purpose, because synthesis
       settings alone move the count by about half. The size is held by
       ``HDR_QUEUE_DEPTH``, and the design check holds the placed count
       before the tree within 10% of 41,398, the size planned at depth 24.
     - run record of the first synthesis and placement
     - 41,398 placed instances before the tree at depth 24 (run place-2).
       The design check passes with 49,326 cells routed, of them 8,566 hold
       buffers and 1,883 clock-tree cells (run signoff-5)
   * - 9
     - Skew and insertion delay are not locked as goals on the command's clock
       figures.
     - minor
     - None. Those figures count only the level's registers, while the
       insertion limit also covers SRAM clock pins and lane clock pins, so the
       clock tree script measures every sink.
     - clock tree script, seen to fail once on a bad input
     - pass: insertion 323.7 ps nominal and 347.9 ps late, skew 71.2 ps at
       SS and 57.5 ps at FF (run signoff-5). The script fails on a bad
       database (``make own-checks-faults``, run signoff-4)
   * - 10
     - The plan stated that the locked limits name the SRAM macro, and they do
       not.
     - minor
     - Wording corrected. The macro is named in the project's configuration
       with its model.
     - ``signoff run --only lock,design,bench``
     - pass (``signoff run --only lock,design,bench``)
   * - 11
     - With full queues and ample credits the block sends a flit every cycle,
       about 13% more than the x16 link takes, and with no way to pause it a
       32-flit ARB/MUX buffer overflows after about 280 cycles and loses a
       flit with its messages and credits.
     - serious
     - An ``arb_stall`` input, registered at its pin, stops the scheduler. At
       most three flits follow it, and full rate applies while it is low
       (interface specification, section *ARB/MUX stall*).
     - ``idle_credit`` and ``random`` runs, message model
     - pass (``idle_credit``, ``random``)
   * - 12
     - The host stops after sending 32 lines against its 32 data credits while
       the device waits for 8 more, and with no message queued the 32 freed
       buffers are never returned, so the link hangs.
     - serious
     - A control flit (LLCRD) carries credit returns and acks when nothing
       else can go.
     - ``idle_credit`` run, message model with returns and nothing queued
     - pass (``idle_credit``; message model)
   * - 13
     - An asynchronously asserted reset that drives synchronous resets can
       reach the four lane valid registers on either side of a ``clk_core``
       edge, so the ARB/MUX receives part of a flit, and a ``tl_`` ready can
       fall at the sampling edge of the transaction layer.
     - serious
     - Assertion and release both pass a plain two-flop synchroniser in each
       domain. Its output drives the synchronous resets and the ready gates
       and is timed as an ordinary path.
     - ``core_reset`` and ``apb_reset`` runs, sign-off timing in ``func``
     - pass (``core_reset``, ``apb_reset``: the four lane valids agree every
       cycle). The reset paths meet setup in the full run at SS (run
       signoff-5)
   * - 14
     - Under sustained host reads and writes, H3 with a DRS header and an NDR
       always outscores H1, so a D2H request with credit waits for as long as
       the load lasts.
     - serious
     - A channel whose head has waited ``CTRL.age_limit`` flits with a credit
       is aged, and the next header slot takes the densest format that
       carries its head.
     - ``starve`` run
     - pass (``starve``)
   * - 15
     - Centring the lane clock takes a 110 ps branch, so lane registers at
       270 ps put the lane clock pins at 380 ps against 350 ps. The 70 ps
       branch leaves 2.5 ps before an OCV of about 35 ps, and counting the
       lane clock pins breaks the 80 ps skew limit.
     - serious
     - Lane registers are planned within their 235 ps window (revised by
       row 17 to a 225 ps limit and a 216 ps target), other flops and SRAM
       clock pins within 80 ps of them, and the lane clock pins are held to
       their own insertion and lane-to-lane limits.
     - clock tree script, lane table
     - pass: flops at 210.9 to 282.1 ps and SRAM clock pins at 249.7 to
       265.1 ps, for 71.2 ps of skew at SS, and lane clock pins at 317.2 to
       323.7 ps nominal and 347.9 ps late (own clock check, run signoff-5)
   * - 16
     - Each clock gate tap sits on an ordinary spoke, and balancing can only
       add delay. The clock gates of the two staging halves, 200 um out,
       reach their taps at 153 to 159 ps at SS, and the registers of the
       large gates lie 164 to 223 ps below their tap, so those registers
       land at 305 to 335 ps and every other tap is raised to match. No run
       record keeps these figures (the second was read on the database of
       route-3).
     - serious
     - Every gate of 200 registers or more is copied after global placement
       into copies of at most 130 registers, each placed at its registers'
       centroid. Gate taps drive their gates directly, without a tree above
       them, and the spokes with the longest way to their registers, gate
       groups weighted, start at the root.
     - clock stage (tap report), own clock check
     - pass: with the ECO stage's balance on extracted wires the latest flop
       is at 282.1 ps, and the skew is 71.2 ps at SS and 57.5 ps at FF (own
       clock check, run signoff-5)
   * - 17
     - The lane clock pins lie 99 to 101 ps past their lane registers, not
       92, and their late arrival is 7.7% over nominal (lck0 306.6 ps
       nominal, 330.2 ps late), so lane registers at 230 ps put the pins at
       about 355 ps late. Nothing checked the late arrival. Of these
       route-3 figures only the 7.7% is kept in a run record (run cts-8).
     - serious
     - Lane target 216 ps, reached by the feed buffers' size. The own clock
       check holds the late arrival to 350 ps as well as the nominal one.
     - own clock check (late insertion)
     - pass: lane clock pins at 323.7 ps nominal and 347.9 ps late at SS
       (run signoff-5)
   * - 18
     - The 529 line registers hang under one gate and one tree across all
       four SRAM channels and set the port registers' mean, as in route-3,
       where port skew failed at 50.5 ps on ``line_data[368]``.
     - serious
     - The line gate is copied into five column copies with taps of their
       own (row 16).
     - sign-off ``clocks`` (port skew)
     - pass: port registers within 23.7 ps of their mean (run signoff-5)
   * - 19
     - An SRAM tap takes the net of a spoke's end but is placed by the
       spoke's tap point, up to 80 um from the driving buffer, and a spoke
       short enough to have no buffer hangs its SRAM tap on a hub.
     - moderate
     - Each SRAM pair has a spoke of its own.
     - clock stage (tap report)
     - fixed: SRAM clock pins at 249.7 to 265.1 ps at SS (own clock check,
       run signoff-5)
   * - 20
     - The balance is done at SS. Hold-buffer delay cells shrink to about
       0.5 to 0.58 of their SS delay at FF and the wire-heavy spokes to
       0.77 to 0.83, so taps balanced with 100 to 180 ps of delay cells
       separate by 25 to 35 ps at FF.
     - moderate
     - Not changed. Lane target and spoke weighting keep the inserted delay
       under about 90 ps on every tap; the FF figures are read from the own
       clock check at FF.
     - own clock check at FF
     - pass: skew 57.5 ps at FF and 71.2 ps at SS (own clock check, run
       signoff-5). The placement estimate moved more than the corners did
       (66.4 ps on placement parasitics, 92.2 ps extracted at SS, run
       signoff-2), which the ECO stage's balance on extracted wires takes up
   * - 21
     - Every stage of a tap's delay uses one cell and is not checked again,
       so a near tap can land 10 to 25 ps from its target, and a lane that
       needs less than a stage overshoots to about 245 ps.
     - moderate
     - Each candidate is tried on every delay at once, each delay keeps its
       best candidate, and the last stage of a delay of several stages is
       then tuned alone. The lanes are tuned by the size and flavour of
       their feed buffers instead of a stage.
     - clock stage (delay report)
     - fixed: every delayed tap within -3.0 and +4.5 ps of its target at
       the balance (run cts-9)
   * - 22
     - Regions of equal count stretch where the middle of the die holds
       gated registers (81 x 58 um), too wide for a two-level tree.
     - moderate
     - Regions are cells of a five by two grid over the registers' extent,
       and a cell of fewer than 60 registers joins the nearest larger one.
     - clock stage (tap report)
     - fixed: each register tap's registers lie within 8 to 16 ps of one
       another on extracted wires (run signoff-2)
   * - 23
     - The scan stitch by clock group lengthens the chains from 40.3 to
       64.4 mm, with one hop of 142 um. No run record keeps these figures.
     - minor
     - Accepted. The hops are few, shift runs at 10 ns, and the chain wires
       are routed and timed like any other net.
     - scan shift simulation, sign-off timing in ``shift``
     - pass: the scan shift simulation returns every pattern on all eight
       chains, and hold passes in shift at SS and FF (run signoff-5)
   * - 24
     - The chains are ordered again after the tree, but the lane registers'
       scan loads were moved behind HB1xp67 cells before it. Joining each
       scan input to the previous flop's QN would put a scan pin and its wire
       on a lane data net, the fault that took the lane clock pins to 373 ps
       in run cts-3, and hold repair would then try to buffer a held lane
       output (RSZ-3009).
     - serious
     - A lane register's chain continues from its own delay cell's output, so
       no lane data net gains a load.
     - scan order check, lane table and clock check at SS and FF
     - pass: lane table 416.5 ps setup and 415.2 ps hold at SS, and the scan
       order check passed (signoff-10, own checks)
   * - 25
     - The scan ports have buffers from placement, and a few links carry a
       repeater. Joining the new first flop to the port net, or the new last
       flop to the scan_out net, would bypass a buffer or give a net two
       drivers, and the repeaters of old links would be left without loads.
     - moderate
     - The new first flop takes the scan input buffer's output net, the new
       last flop drives the scan output buffer's input, and repeaters left
       without loads are removed. The scan check traces every chain from port
       to port.
     - scan order check, sign-off electrical and structure
     - pass: the order check traced all eight chains from port to port, and
       sign-off lvs, structure and electrical passed (signoff-10)
   * - 26
     - The integration manual named the placement stage's chain listing,
       whose order the tree walk replaces. The shift simulation only checks
       that each pattern returns after exactly the chain's length, which the
       walk does not change, so patterns built from the stale listing would
       pass it and load wrong values.
     - moderate
     - The final order is written to 4_scan_chains.txt, which the manual now
       names. The scan check walks every chain of the routed netlist and
       fails unless it follows that listing cell by cell; a listing with two
       neighbours swapped is one of its fault cases.
     - scan order check and its fault case
     - pass: the routed netlist follows 4_scan_chains.txt on all eight chains,
       and the check failed on the swapped listing, as its fault case asks
       (signoff-10, own checks and their fault cases)
   * - 27
     - Hold repair on global routes at 10 ps, while the calibration found the
       estimate up to 16.4 ps optimistic at FF on release 1.0 (18 ps derived
       from the worst endpoint). An SRAM write-data pin repaired to 10 ps
       could read about -6 ps at sign-off, and if its only delay cell is
       already RVT, the flavour step has little left to slow.
     - serious
     - 10 ps covers the mean and about 2.5 deviations of the error on the 200
       worst endpoints. The flavour step slows the launching flop and the
       path's logic as well as the delay cells, and lists every endpoint it
       cannot close.
     - route and ECO stage logs, sign-off slack in both modes at SS and FF
     - pass: after detailed routing the ECO stage found three hold ends below
       3 ps (worst +0.33 ps at FF, none below 0) and left one at +2.8 ps after two
       flavour changes; sign-off hold +5.2 ps at SS and +2.85 ps at FF
       (signoff-10, ECO stage log)
   * - 28
     - Setup repair on global routes at 8 ps, below the 10.4 ps (mean and
       three deviations of the optimistic error at SS) that the calibration
       gives, so an endpoint repaired to 8 ps can land near -2 ps on
       extracted wires.
     - moderate
     - The flavour step takes setup misses below 6 ps to faster twins along
       their paths while hold stays at 3 ps or more.
     - ECO stage log, sign-off setup at SS
     - pass after a change: signoff-7 ended at +3.8 ps at SS on an input port
       that the two-corner session read 4.7 ps looser; port budgets are now
       chosen after the wires are estimated and moved per corner. In
       signoff-10 the ECO stage found no setup end below 6 ps (worst +6.54 ps
       after detailed routing) and sign-off setup is +6.46 ps at SS
   * - 29
     - The ECO stage changes only flavours, so a setup miss on a path already
       in SLVT, a hold miss whose cells are already RVT, or a miss larger
       than a twin can move stays open, and the block is streamed with it.
     - serious
     - The ECO stage lists every endpoint left below its target. A short list
       is to be closed by new cells with incremental routing of the changed
       nets only where a run shows that it works, and a long one by a new
       route stage.
     - ECO stage log, sign-off slack
     - pass: the ECO stage left one hold end at +2.8 ps (a lane scan link,
       +2.85 ps at FF in sign-off) and three slew drivers over its 290 ps
       target that no twin could speed, one of them the tie cell of the
       ``wmask_in`` pins (see the specification, Memories); sign-off found 0
       pins over the 320 ps slew limit (signoff-10, ECO stage log)
   * - 30
     - The lane feeds and late clock gates are sized on global routes, which
       on release 1.0's placement read the lane registers 14.7 ps later than
       the extraction and the request queue's gates, the latest on final
       wires, up to 1.8 ps earlier. Sized to 216 ps there, the lanes would
       land near 201 ps and the skew would grow by about 15 ps.
     - moderate
     - The route stage aims the lanes at 231 ps and the gates at 275 ps on
       global routes, from that comparison, and the lane taps may take an RVT
       twin on the final wires for a wider correction.
     - route and ECO stage clock reports, own clock check
     - pass after a change: the lanes came about 10 ps earlier, not 14.7
       (signoff-7), and the ECO stage now also gives the lane feeds their
       twin; lane registers 212.7 to 221.3 ps, lane clock pins 320.9 to 322.9
       ps at SS (signoff-10, ECO stage log)
   * - 31
     - On final wires each lane tap takes its own twin, but only one tap of
       each lane drives the NOR2 of the lane clock, so a twin there moves the
       lane clock against its sibling taps' bits and the lane clock pin's
       late insertion, whose margin was 2.1 ps.
     - moderate
     - None in the step. The lane table and the late insertion at the lane
       clock pins are checked on the final database by the own checks, which
       fail the run.
     - own lane check and clock check at SS and FF
     - pass: late insertion 348.3 ps at the lane clock pins and lane table
       416.5 and 415.2 ps at SS (signoff-10, own checks)
   * - 32
     - The power step slows every free cell with setup slack to spare, and
       the lane clock branch (the lane NOR2, the centring cells and the lck
       port buffer) is not among the held lane path cells. No constrained
       path may pass some of them, so their slack can read as unconstrained,
       and RVT there would add about 45 ps to the lane clock.
     - serious
     - The cells from each lck port back to its lane tap are held in the
       flavour step, and a cell without a constrained path is never changed.
     - ECO stage log, lane table, own clock check
     - pass: 2,059 cells held in the flavour step, lane clock skew 2.0 ps at
       SS and 2.3 ps at FF (signoff-10, ECO stage log and own checks)
   * - 33
     - The flavour steps judge slack in functional mode, while release 1.0's
       worst slew was at FF and shift mode times the scan enable trees, whose
       nets the functional constraints hold constant.
     - moderate
     - The ECO session loads SS and FF together, so slack and slew are judged
       at both corners. The drivers of the scan enable trees are held in the
       flavour step, and slower twins only lengthen the other shift paths.
     - sign-off slack and electrical in both modes
     - pass after a change: in signoff-7, 28 pins at SS and 7 at FF ended
       over the 320 ps slew limit; the ECO stage now holds pins to 290 ps by
       flavour. In signoff-10 sign-off slack and electrical passed in both
       modes at every corner, worst pin slew 310.8 ps at FF
   * - 34
     - RVT cells in a block whose flow, stream and project sessions read only
       the LVT and SLVT views would stream as empty cells and stay unlinked
       in timing.
     - moderate
     - The RVT LEF, GDS and Liberty at SS, TT and FF are read by the
       floorplan, the stream and every session, and RVT stays on the dont-use
       list outside the steps that free it.
     - sign-off drc and lvs, hand-off views check
     - pass: sign-off drc and lvs passed, and the hand-off views check passed
       at SS and FF (signoff-10)
   * - 35
     - If the calibrated layer values were sourced before the clock stage,
       the tree would be built with 22% less clock capacitance than the clock
       tree plan assumes.
     - moderate
     - The values are sourced in the route stage only.
     - clock stage log against release 1.0's
     - pass: at the end of the clock stage the sinks equal those of release
       1.0's clock stage (run cts-9) to the tenth of a ps, and the lane clock
       pins within 1 ps (signoff-10, clock stage log)
   * - 36
     - Fewer hold cells, shorter chains and the power step move the main
       figures by more than 2% and change the views, so the record and
       rebuilt checks fail on the first build of release 1.1.
     - minor
     - A record run and a view update follow the first passing build and are
       committed with the release.
     - sign-off record and rebuilt
     - pass: rebuilt failed against release 1.0's views in signoff-7 and
       signoff-8 as expected; the views and the record row of signoff-8 were
       committed, and signoff-10 passed rebuilt and record
   * - 37
     - Read literally, the plan frees the HB cells only for hold repair, but
       the clock stage's balance and the lane centring use HB1xp67 to HB4xp67
       LVT as delay stages.
     - minor
     - The balance and the centring place their cells by name, which the
       dont-use list does not bar, and keep LVT.
     - clock stage delay report
     - pass: the balance delayed 23 taps as in release 1.0, its HB cells all
       LVT (signoff-10, clock stage log)
   * - 38
     - Copying only the cones of changed registers misses ``apb_prdata[1]``,
       a combinational output. After a write of 0x803 to ``CTRL`` the
       patched RTL reads 0x803 and such a layout 0x801, and a
       read-modify-write of ``CTRL`` clears the hold.
     - serious
     - The cones of changed outputs are copied as well as those of changed
       registers.
     - equivalence of the change; gate-level bench read-back of ``CTRL`` bit 1
     - pass: equivalence of the change passed (6 of 6), and
       ``count_hold`` read bit 1 back on the RTL and in the gate-level
       runs on the final netlist (signoff-11)
   * - 39
     - "About ten gates" is too small. Copied cones run back to registers and
       ports (write decode, launch and take logic, read multiplexer), and
       about thirty existing nets gain a pin, so goals set from that figure
       fail.
     - serious
     - The goals on cells added and removed and nets rerouted are counted
       from the cones, tie cells and hold cells before the run and written
       in the specification.
     - the frozen figures of the change against its goals
     - pass: 73 cells added, 13 removed, 0 moved and 214 nets rerouted,
       against 100, 13, 0 and 300 (signoff-11)
   * - 40
     - The change had no hold repair, though new scan links and the
       ``apb_pwdata[1]`` path (minimum input delay 0) are the design's
       commonest hold misses, and a new flop on another leaf than its chain
       neighbours' misses hold at FF in shift and in func.
     - serious
     - New flops hang on their chain neighbours' ungated leaf, and the flow's
       delay-cell hold repair runs on new and touched pins in both modes
       before routing.
     - slack of the change in both modes at SS and FF; scan shift simulation on its database
     - pass: slack passed in both modes at SS, TT and FF, worst hold
       +2.85 ps at FF on a lane scan link of release 1.1; one delay cell
       on ``ctrl_q[9]/D``; shift simulation passed on all 8 chains
       (signoff-11)
   * - 41
     - "Nearest scan chain" ignores the clock. The new ``ctrl_send_q`` bit
       (``pclk``) among ``clk_core`` flops races in shift, and sign-off does
       not time that link, since hold between the clocks is false in shift.
     - serious
     - Each new flop joins a chain of its own clock (chain 7 for the two
       ``pclk`` flops), and the scan listing names it.
     - scan shift simulation of every chain on the change's database; own scan order check
     - pass: ``ctrl_q[9]`` and ``ctrl_send_q[9]`` in chain 7 (211 flops),
       ``count_hold_q`` in chain 5; scan order and shift passed
       (signoff-11)
   * - 42
     - The nearest leaf can be a gated one. After a core reset up to about 85
       ``clk_core`` cycles of events are counted before the hold returns.
       The lane table cannot be a sign-off goal. Views named
       ``yamuna_txll_eco1_*.lib`` in ``views/`` match release 1.1's rebuilt
       pattern. Each inserted flop, which has only QN, flips its chain's
       parity downstream.
     - minor
     - The ungated leaves of ``ctrl_q`` and ``ctrl_tx_enable`` are named and
       checked. The bound is given in the interface manual. The lane table
       is an own check against release 1.1's. The views of the change go to
       ``views/eco1``. The scan listing is written again.
     - equivalence; bench reset runs with the hold set; lane change check; rebuilt of both configurations; scan shift simulation
     - pass: both leaves driven by buffers back to the clock port; the
       hold returned after about 23 to 27 edges against the bound of 90;
       lane change 0.2 ps; rebuilt passed on both configurations; shift
       passed (signoff-11)
   * - 43
     - With the hold set, a core reset clears the counters while ``CTRL``
       still reads bit 1 as 1, so reads on either side of the reset mix two
       sets, and a read just after the reset can return a snapshot from
       before it.
     - serious
     - None in the design: ``STATUS`` bit 1 already reads 1 from the core
       reset until the copy that follows it is acknowledged. The interface
       manual states that the rule for a consistent set starts again after
       a core reset.
     - bench run ``count_hold_resets`` (core reset with the hold set, access in the first cycle after the reset)
     - pass: ``count_hold_resets`` passed on the RTL and in the gate-
       level runs (signoff-11)
   * - 44
     - The plan gives no outcome for a ``CTRL`` write that meets a copy in
       flight, which happens in ordinary use after each reset.
     - serious
     - None in the design: the dirty flag of release 1.1 sends the last
       value after the copy in flight, and ``STATUS`` bit 1 stays 1 until it
       is acknowledged, as the interface manual states.
     - bench run ``count_hold`` (``CTRL`` written while a copy is in flight)
     - pass: ``count_hold`` passed on the RTL and in the gate-level runs
       (signoff-11)
   * - 45
     - If the change's GDS, netlist and SPEF were committed under names that
       no rebuilt pattern matches, a later script change would leave stale
       views.
     - serious
     - None needed: only the LEF and the two Liberty views are committed, in
       ``views/eco1``, and the change's configuration compares them with
       the views that make builds.
     - rebuilt check of the change's configuration
     - pass: rebuilt passed on ``views/eco1`` (signoff-11)
   * - 46
     - A bound on added cells that includes hold cells cannot be known before
       hold repair runs, so it is either copied from a run or a guess.
     - minor
     - The cone and tie cells are counted exactly, and the hold cells are
       bounded by two delay cells on each endpoint of a new path.
     - goals of the change's configuration
     - pass: goals passed, 73 cells added against 100 (signoff-11)
   * - 47
     - The gate on the ``event_q`` D pins lengthens event paths, and with
       every start cell locked and no setup repair, an event path with less
       slack than an AND gate adds would fail setup.
     - minor
     - The event paths start at flops of the packer and scheduler and have
       more than 390 ps of setup slack at SS on the estimates, and the
       placement stage stops if any endpoint of the change has less than
       50 ps.
     - placement stage of the change; slack of the change
     - pass: the ``event_q`` endpoints had 394 ps of setup slack and more
       on the estimates, and slack passed (signoff-11)
   * - 48
     - Spares marked ``dont_touch`` before global placement stop the flow.
       The scan step cannot connect a marked flop's pins, the clock trunk
       and the scan order rewire them, and supply connection skips marked
       cells (ODB-0383), so the place or clock stage stops or
       ``check_supplies`` fails. A spare flop with no clock stops the scan
       step.
     - serious
     - Spares are created with clock, scan enable and supplies connected,
       kept out of the register regions by name, and marked only at the end
       of the clock stage. Supply connection lifts the mark while it runs,
       and so does hold repair on the spare flops, whose scan inputs and
       enables may need a delay cell (RSZ-3009 in spares-1).
     - the flow through global placement in CI; the full build to GDS;
       ``check_supplies`` and the command's ``grid`` check
     - pass: the CI flow and the full builds revb-1, revb-2 and signoff-12 ran to GDS with the spares marked; ``check_supplies`` and the command's ``grid`` check passed (signoff-12)
   * - 49
     - Hung on the nearest ungated leaf, a spare flop beside the lane
       clusters lands on a lane tap at about 216 ps and becomes an early
       sink, and a path into it loses up to 65 ps. A spare in a small
       register region is merged into a far tap's tree.
     - serious
     - Spares stay out of the register regions. After the tree each spare
       flop hangs on the register-tap leaf with the nearest pin, never a
       lane tap, and a group with no leaf pin within 10 um moves beside
       one.
     - own check ``spares`` (leaves, leaf reach, arrivals against the
       insertion and skew limits) and own clock check over every sink
     - pass: own check ``spares`` at SS and FF, 80 ``clk_core`` spare flops on register-tap leaves with a pin 10.5 um away at most, none on a lane tap, arrivals at most 294.4 ps late and 57.1 ps from the earliest sink; six groups moved beside a leaf (signoff-12)
   * - 50
     - A fresh base build throws the dice again on a closure held by
       1.6 ps of late insertion, lane registers 2.0 ps past the derived
       219.3 ps and +2.85 ps of FF hold.
     - serious
     - The east trunk, the lane taps and the clock stage's calibrated
       targets stay, no spare stands in the lane clusters, and each build
       is judged on the clock stage and the global routes before its
       detailed route.
     - run records spares-1, revb-1, revb-2 and signoff-12 against release 1.2
     - pass: setup +6.63 ps, hold +7.26 ps at FF, late insertion 333.0 ps and the latest lane register at 219.3 ps, against +6.47 ps, +2.85 ps, 348.4 ps and 221.3 ps in release 1.2 (signoff-12)
   * - 51
     - The ECO scripts cannot make a change in metal alone. They create and
       destroy cells, take fill out and put it back, and repair hold with
       new delay cells, and a metal-only change can neither add a delay
       cell nor change a flavour.
     - serious
     - Each group carries an HB1 delay cell. The metal-only mode of the ECO
       scripts is planned with the change that uses it.
     - the own spare report (cells of every group); the CI design check
       (15 cells a group)
     - pass: every group holds its ``hb1``, and the CI design check found 42 groups of exactly their 15 cells (signoff-12's placed database)
   * - 52
     - A 20 um square grid reaches 20 um, cells in the SRAM pair channels
       lie 27 to 36 um from a group, and its count is about 38 plus two.
     - minor
     - A staggered grid of 15 um rows and 30 um points, offset by 15 um in
       alternate rows, reaches 15 um between its outer rows and columns.
       Points in blocked areas move to their edge.
     - own spare report: count, area and the largest distance from a
       standard cell to its nearest group
     - open: 42 groups, 77.8 um2; 92.2% of the standard cells outside the SRAM pin channels and the lane strip within 15 um and 98.8% within 20 um, but 33.2 um at the north-east corner and 47.3 um at the pin buffers over the SRAM row (signoff-12)
   * - 53
     - Tying every input and leaving every output open conflicts with the
       scan chain: a tied scan enable fails the floorplan check's count of
       ``scan_en`` pins, and an open output leaves the next flop's scan
       input without a net.
     - minor
     - A spare flop has only its data input tied. Its scan enable is on
       the ``scan_en`` tree, and its scan input and output are in a chain
       of its own clock, with a net of its own on QN.
     - CI design check (``scan_en`` pins, spare ties); own scan check and
       the shift simulation through every chain; own check ``spares``
       (chains)
     - pass: the CI design check's ``scan_en`` count and spare ties passed, the shift simulation returned all eight chains, and ``spares`` found every spare flop in its chain (signoff-12)
   * - 54
     - CI cannot check the spares' clock leaves, because its design check
       reads the placed database, before the tree.
     - minor
     - The CI design check holds names, grid, ties and fixed status; the
       own checks on the final database hold leaves, chains and arrivals.
     - CI design check and own check ``spares``, each with fault cases in
       ``make own-checks-faults``
     - pass: the CI design check and ``spares`` passed, and their seven fault cases failed as they should, 24 of 24 in all (signoff-12)
   * - 55
     - Every term of the rule is a net of the scheduler's critical loop or
       one of its registered inputs, and a spare flop to register the term
       loads that same net. The groups beside the scheduler stand 16 to
       24 um from it, and 3 fF of wire and 1 fF of pin on an x1 driver cost
       13 to 19 ps against 6.6 ps of loop slack at SS.
     - serious
     - No spare flop is used. Each candidate net is read in release 1.3's
       extracted timing before the mapping is fixed, and a net is tapped
       only if 5 ps remain after the tap's load and a reroute.
     - the specification's candidate table (``metal_candidates.txt``), the
       change's slack at SS and FF, and ``metal_taps.txt`` in the run record
     - pass: the loop's flags keep -12.1 to +16.9 ps on the estimate and
       were left alone; the term taps synthesis's own ``OR4x1`` of
       ``owed_some | any_message`` (37.4 ps estimated, 35.1 measured) and
       three nets with over 120 ps; setup +6.02 ps at SS against +6.63 in
       release 1.3 (revc-1)
   * - 56
     - Holding every mask from V4 up cannot work, since a reconnected net
       is routed again whole and its upper shapes vanish, and the reroute
       moves a loop input's RC.
     - serious
     - Only V7 to M9 are held with the base layers. Every net that the
       change does not make or reconnect keeps its wires, clock nets
       included, and a reconnected net is timed on its new route.
     - the change's frozen check and its goal on rerouted nets; own clock
       check against release 1.3
     - pass: ``frozen`` 10 of 10 with base layers and V7 to M9 held,
       ``nets_rerouted`` 17 of at most 17, 43,417 nets' wires equal to the
       start in the route stage's own comparison, insertion and skew
       unchanged (revc-1)
   * - 57
     - A spare flop has no reset, so a term registered in it passes a stall
       from before a one-edge core reset into ``STALLS``.
     - minor
     - No spare flop is used; the term enters the existing event register,
       which the core reset clears.
     - bench ``stall_resets``: ``STALLS`` after each reset alone in
       mid-traffic with ``arb_stall`` high
     - pass: every kind counted exactly from its earliest edge and nothing
       counted with nothing offered (revc-1)
   * - 58
     - A registered term moves ``STALLS`` one cycle out of step with the
       counter hold, so the consistent set mixes two moments.
     - minor
     - The term is combinational into the existing event register, so a
       stall is counted in the same cycle as in revision B.
     - bench ``stall_rule`` with the hold set and cleared; equivalence
       with the patched RTL
     - pass: ``STALLS`` did not move under the hold and counted exactly
       after it; ``equiv`` 6 of 6 (revc-1)
   * - 59
     - A stall with waiting traffic in the first cycle after a reset cannot
       happen, because the queues are empty then.
     - minor
     - The first cycle after each reset is tested as not counted, and the
       earliest edge for each kind of traffic is derived in the
       specification and tested.
     - bench ``stall_resets``
     - pass after the specification's data row was corrected from E+5 to
       E+6, on which the bench's first run failed (revc-1)
   * - 60
     - "A message at a queue head" counts credit starvation and a DRS
       header whose line is not in the buffer as ARB/MUX stall.
     - minor
     - The term is the scheduler's send condition with the stall taken out.
     - bench ``stall_rule``: a stall with messages held for lack of
       credit, with a DRS header alone and with ``tx_enable`` clear
     - pass: none of them counted; fault entries with ``tx_enable`` or a
       waiting term dropped caught, 8 of 8 (revc-1)
   * - 61
     - At ``age_limit`` 1 with the turn alone, a head can wait behind four
       other aged channels, and a header slot whose DRS headers sit in the
       last generic slot leaves eight chunks owed and two all-data flits
       behind it, so four such slots push the head past eight decisions
       after it aged. (A second line with chunks still owed, as first put,
       cannot start: a line in the read-data register counts only while a
       staging half is free at the start of the cycle.)
     - serious
     - While an aged head waits, a flit starts at most one line, in its
       header slot, which bounds the wait at 2 + 4 + 1 = 7 decisions after
       aging; the specification's sentence on when a line counts as
       available now names the start of the cycle.
     - the scheduler's assertion (an aged head misses at most eight
       decisions) in every bench run, random runs with seeds 3 to 42
     - open as a test: no run reached the case, with the limit or without
       it (bench 16 of 16 and random seeds 3 to 42 at commits 0e4aff6 and
       636433c), so the limit rests on the derivation
   * - 62
     - The manuals do not say when the aged flag rises or where the bound
       starts, so a verifier cannot time it.
     - minor
     - The interface counts the bound in decisions from the first at which
       the head is legal, leaving out stopped cycles; the flag rises at the
       decision after the ``age_limit``-th unsent flit (specification,
       *Scheduler*).
     - bench ``starve``, which times each victim from its transfer
     - pass: ``starve`` in the bench, 16 of 16 (r15-4)
   * - 63
     - A lower ``age_limit`` written during a wait, or a count past 255, has
       no stated effect.
     - minor
     - The count stops at 255, and a head is aged whenever its count is at or
       above the limit in effect, as the interface now states.
     - random runs, which draw ``age_limit`` from 0 to 24 during traffic,
       under the scheduler's assertion
     - pass: seeds 3 to 42 with no assertion at commit 636433c
   * - 64
     - The bench's ``starve`` run must have the failing case of the fixed
       order, a response under request, NDR and DRS load at ``age_limit`` 1
       and 0.
     - minor
     - The bench has it, and a second case in which a DRS line is read
       behind two D2H lines while request and response heads age again at
       every flit, with a check that the response is served next after an
       aged request; three fault entries remove the turn, stop its
       register and count the last served channel after itself.
     - bench ``starve``; ``faults``
     - pass: ``starve`` in the bench, 16 of 16, and faults 11 of 11, the
       turn's three caught by the second case (r15-4)
   * - 65
     - ``STATUS.revision`` is not defined for release 1.5.
     - minor
     - It stays 2, since release 1.5 changes no register (interface,
       *Stall count*).
     - bench ``apb_reset,stall_rule`` and ``core_reset,stall_resets``, which
       read the field
     - pass: every ``STATUS`` read in the bench expects 2, 16 of 16
       (r15-4)
   * - 66
     - The turn and the mask add logic in front of the format choice,
       inside the one-cycle loop that had 6.6 ps of setup at SS.
     - minor
     - The turn's register and the aged flags are registered, so the pick
       is a five-bit priority from registers, and the mask is one OR beside
       them.
     - setup at SS in the layout run and in sign-off
     - pass: setup +7.35 ps at SS in sign-off (r15-4), against +6.63 ps in
       release 1.3
