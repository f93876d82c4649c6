First run of revision C (revc-1)
================================

Revc-1 is the first build of revision C, ``make revc THREADS=8`` at commit
103b188 on a build whose ``build/flow`` holds release 1.3's databases from
run signoff-12. It wires the ``STALLS`` term and the ``STATUS`` revision
bit from spares onto release 1.3's final database (specification, Revision
C). The goals (no cell added, removed, resized or moved, 17 nets rerouted at
most) were committed in db7cb31, before the run.

.. image:: images/revc-1.png

The picture is ``build/revc/final.png``: M4 to M7 of the change's GDS with
the seven used spares marked by 4 um squares and the wires of the 17
rerouted nets drawn in black. The term's group 9_0 sits at the lower right,
its buffer's net runs west to the event register's gate at x 68.7 um, and
the pclk group pclk1 with the read bit's nets sits at the lower left.

Stages and times, from the files' dates:

=================================================  ========================  =========
Stage                                              Output                    Time
=================================================  ========================  =========
candidate taps in release 1.3's extraction         ``metal_candidates.txt``  0.8 min
spares wired                                       ``7_1_metal.odb``         0.1 min
route of the listed nets, 3 rounds                 ``6_final.odb``           5.6 min
extraction and timing                              ``6_final.spef``          3.6 min
GDS and picture                                    ``6_final.gds``           0.2 min
=================================================  ========================  =========

The netlist stage made or reconnected 17 nets, as predicted, and used five
cells of group 9_0 and two of pclk1::

    spare_9_0 used buf inv0 nand0 nor0 nor1 left aoi22 dff0 dff1 hb1 inv1 nand1 oai22 tiehi tielo xor2
    spare_pclk1_0 used inv0 nand0 left aoi22 buf dff0 dff1 hb1 inv1 nand1 nor0 nor1 oai22 tiehi tielo xor2
    groups untouched 40 of 42

Before any routing, the sign-off command's equivalence check passed on
``7_1_metal.odb`` against the resynthesised patched RTL (6 of 6) and failed
on release 1.3's database at exactly the two changed points::

    fail outputs: 1 of 575 outputs differ from the synthesised netlist: apb_prdata[5]
    fail registers: 1 of 9747 registers' next states differ from the synthesised netlist: u_apb_regs.event_q[3]

The route stage routed the 17 nets with every other net held as a special
net. The router reported no violation in any round, but its checker, run
again with every net regular, found nine in the first round: corner spacing
to held wires on M2 and M3, and end-of-line rules of ``_11998_`` on M5. Each
became a keep-out, one corner spacing of ``revc_event_stall`` to ``_24228_``
remained after the second round, and the third was clean::

    round 1: {Corner Spacing} {net:clknet_leaf_20_clock_registers_4_net net:revc_stall_enabled_n} on M3 136206 8813 136224 8815
    round 2: {Corner Spacing} {net:_24228_ net:revc_event_stall} on M3 114786 8587 114804 8587
    routed nets: 17 in 3 rounds
    held wires kept: 43417 nets and 2 special nets as in 7_1_metal.odb

No antenna violation was found, and no cell was added.

Sign-off
--------

``make revc-update-views`` wrote the change's views into ``views/revc``
(48 view items pass), and the first full run of the change's configuration
then gave::

    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       8 of 8 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for yamuna_txll-revc: run once with --record, and commit it
    SIGNOFF FAIL yamuna_txll-revc (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The record run then wrote the change's row and gave ``SIGNOFF PASS
yamuna_txll-revc: 31 passed; not applicable: antenna, levels, record``.
The goals read ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0 and ``nets_rerouted`` at 17. With that row committed
(36a38d5), the release run on the same build gave ``SIGNOFF PASS
yamuna_txll-revc: 32 passed; not applicable: antenna, levels``, with
``record`` 19 of 19 and ``faults`` 8 of 8.

The own checks on the change (``make revc-own-checks``) first failed the
design check, which read the placed database from the change's folder
(``build/revc/3_place.odb does not exist``). With release 1.3's placed
database passed as ``OWN_PLACED_DB`` they passed 11 of 11, the lane change
check included::

    PASS clock SS: insertion 310.0 ps nominal, 333.0 ps late (350 at most), skew 57.3 ps (80 at most), lane clock skew 1.7 ps (100 at most)
    PASS clock FF: insertion 205.9 ps nominal, 228.5 ps late (350 at most), skew 59.0 ps (80 at most), lane clock skew 2.4 ps (100 at most)
    PASS lane table: worst setup 425.3 ps and hold 428.1 ps over both corners (410 at least), lane clock skew 2.4 ps (100 at most), build/revc/own/lane_table.rst
    PASS scan: 8 of 8 chains return the pattern after exactly their length
    PASS lane change: largest change 0.0 ps (SS skew) against build/own, 0.5 ps at most

Against release 1.3
-------------------

Sign-off figures of signoff-12 and revc-1, in ps unless marked:

===============================  ==================  ==================
Figure                           Release 1.3         Revision C
===============================  ==================  ==================
setup, func SS                   +6.63               +6.02
setup, func TT / FF              +18.35 / +20.09     +18.35 / +20.09
hold, func SS / FF               +18.09 / +7.30      +18.08 / +9.92
hold, shift SS / FF              +24.39 / +7.26      +28.17 / +4.61
insertion, late SS (own)         333.0               333.0
skew SS / FF (own)               57.3 / 59.0         57.3 / 59.0
lane table SS (own)              425.3 / 428.1       425.3 / 428.1
clock slew, TT                   32.18               32.18
IR drop                          2.075%              2.075%
power, TT workload (mW)          75.086              75.086
wire length (um)                 455,598             455,668
vias                             615,877             616,071
===============================  ==================  ==================

The worst setup path is the same in both, ``u_scheduler.available[4]`` to
``u_scheduler.owed[1]`` through ``_38373_``, and lost 0.6 ps. None of its
nets was rerouted. The new wires run beside two of them: ``_38373_``'s
output load rose from 3.753 to 3.817 fF by coupling, and the capture leaf
``clkbuf_leaf_20_clock_registers_4_net``, beside ``revc_stall_enabled_n``,
from 10.749 to 10.869 fF.

The hold figures that moved are lane outputs against a port budget. The
constraints time each port against the register whose clock arrival lies
nearest the mean (``at_mean_arrival``), and the mean moved by 0.1 fs with
the coupling on the clock wires. In shift mode at FF the reference moved
from ``u_dh_queue.entry[320]`` (clock at 164.4 ps) to ``chunk[300]``
(167.0 ps), so ``lane2_data[19]``, whose own path is unchanged, went from
+7.26 to +4.61 ps. The same move gives an input port 2.6 ps more, and the
worst hold in func mode at FF, ``scan_in[5]`` into
``u_scheduler.g_age[1].waited[4]``, went from +7.30 to +9.92 ps. The own lane
table, which times the lanes against their forwarded clocks, did not move.

The candidate table of the specification (Revision C, Wiring in metal)
estimated the slack left on the tapped nets before the mapping was fixed.
``metal_taps.txt`` reads them again in the change's extraction:

===========  ==================  ==========  =========
Net          Release 1.3         Estimate    Revc-1
===========  ==================  ==========  =========
``_23082_``  52.7                37.4        35.1
``_00304_``  283.0               257.8       261.4
``_23083_``  141.3               125.9       126.3
``net2757``  154.0               129.7       202.2
===========  ==================  ==========  =========

``net2757`` gained slack because it lost its 70 um branch to the event
register. ``_23082_`` lost 2.3 ps more than estimated. Its tap is a spare
pin 8 um away on an ``OR4x1`` output, and it also couples to the new wires
around group 9_0.

Not run here: ``make own-checks-faults`` on the change, the integration
manual's sections for revision C, and a build of the change from a clean
checkout.
