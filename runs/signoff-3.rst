Sign-off with the wider supply mesh and the clock balance on extracted wires (signoff-3)
========================================================================================

``make signoff THREADS=8`` from a fresh clone of commit adc040f with an empty
``build/``, 3 h 34 min on this machine with the own checks: the
power grid with M8 straps every 6 um and 12 um M9 straps, the ECO stage's
clock balance on the route stage's extracted wires and by flavour on the
final wires, and slew repair in the ECO stage with the scan controls free.
The placement and the clock stage repeated signoff-2's (66.4 ps of skew at
the balance). The verdict was ``SIGNOFF FAIL``::

    FAIL  routing      5 of 23 items passed, 895 s
            fail rules/Corner_Spacing/M3: 5656 in .../routing/violations.txt ...
    FAIL  drc          2 of 8 items passed, 954 s
            fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 180.696 24.345 um, ...
            fail rule/V1.M2.EN.2: 11812 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/M9.W.5: 10 of 'Max. width of M9 : 2000nm' at (140.00, 48.98) ...
    FAIL  ir           2 of 3 items passed, 1051 s
            fail pending/drop/VDD: nothing fails under the pending row yamuna_txll:ir:drop/VDD: remove the row
    OPEN  electrical   11 of 13 items passed, 296 s
            fail slew/func/FF: 26 pins over; worst u_ndr_queue.entry[219]$_DFF_P_/SE 0.3305 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 297 s
    PASS  clocks       16 of 16 items passed
    SIGNOFF FAIL yamuna_txll (not signed off): 24 passed; failed: routing, ir, drc, lvs, rebuilt; open: electrical
    PASS clock SS: insertion 315.2 ps nominal, 338.8 ps late (350 at most), skew 77.1 ps (80 at most), lane clock skew 2.7 ps (100 at most)
    PASS clock FF: insertion 211.3 ps nominal, 233.6 ps late (350 at most), skew 63.7 ps (80 at most), lane clock skew 1.4 ps (100 at most)
    own checks: 8 passed, 0 failed

.. image:: images/signoff-3.png

============================================  ====================  ==========================
Figure                                        signoff-2             signoff-3
============================================  ====================  ==========================
setup, SS (command)                           +3.8 ps               +4.1 ps
hold, worst (command)                         +1.1 ps (FF, shift)   +1.7 ps (FF, both modes)
port registers from their mean, SS            34.4 ps               26.4 ps
clock pin slew, worst                         34.9 ps               31.7 ps
skew, flops and SRAM pins, SS / FF (own)      92.2 / 66.8 ps        77.1 / 63.7 ps
insertion, nominal / late (own, SS)           313.8 / 337.2 ps      315.2 / 338.8 ps
lane table, setup / hold (own, SS)            413.8 / 417.0 ps      414.1 / 416.9 ps
slew misses at FF                             33                    26
IR drop, VDD / VSS                            3.09 / 2.81%          1.78 / 1.62%
power at TT                                   76.7 mW               76.6 mW
cells, of them hold buffers                   48,957, 8,505         48,940, 8,477
router violations (command)                   0                     26,163
DRC                                           0                     13,579
============================================  ====================  ==========================

The clock and the power grid met their limits, and the routing broke.

Routing. The ECO stage ran ``extract_parasitics`` after its last detailed
routing and saved the database in the same session, and the extraction
drops the router's patch wires. The DEF of signoff-2 holds 97,946 patches,
that of signoff-3 none. Without them the command counted 26,163 router
violations (corner spacing on M2 to M6, end-of-line keep-out) and the deck
13,579, and four M2 shapes of the database were missing from the GDS, which
failed the GDS comparison under ``lvs`` and ``drc``. The extraction now runs
in an OpenROAD session of its own on the saved routing, and the ECO session
reads its SPEF. On the final database of signoff-2, the child session wrote
the SPEF, and a session that read it and changed two cells' flavour wrote a
DEF with all 97,946 patches. No full run has confirmed the change.

M9 width. The deck caps M9 at 2 um (M9.W.5) and flagged the 12 um straps in
ten places, while the 4 um straps of signoff-1 and signoff-2 passed. The
straps are 4 um again. The same OpenROAD static analysis that gave 1.86%
for the 12 um straps on signoff-2's placement gives 2.13% on VDD and 2.12%
on VSS for 4 um straps with M8 every 6 um.

IR drop passed (1.78% on VDD, 1.62% on VSS, against 3%). The ``ir`` check
failed only on its pending row, which the clean checkout still held; the
row was taken out afterwards.

Clock. On the route stage's extracted wires the ECO stage sized 22 clock
gates (the request queue's 12 latest to ICGx2 SLVT, ten more to ICGx1 SLVT)
and left the lane feeds as they were, for 72.0 ps of skew at SS there. The
rerouting moved the lanes 8 ps earlier again (202.2 ps), so the final wires
read 81.4 ps, and the flavour step (lane taps to LVT) brought that to
77.1 ps. The lane windows stayed centred (D from -3.3 to 22.9 ps) and the
worst hold slack stayed at 1.7 ps.

Slew. Both repairs in the ECO stage now free ``scan_en``, and its global
routes showed no slew miss. The 26 scan enable pins (16 flops of the NDR
queue, nine of the request queue's clock gates, one packer register) pass
on those routes and miss by up to 10.5 ps on the extracted wires, at FF
only. A swap of their two BUFx24 drivers to SLVT took the worst to 329.0 ps:
the slew is in the wire, and a fix needs buffers, so new routing.

Record run
----------

``signoff run signoff/yamuna_txll.toml --record -j 7`` on this build at
commit 481c699 (the views of this build under ``[[rebuilt]]``, the IR row
out of the pending list) wrote the row in ``runs/signoff.csv``::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  clocks       16 of 16 items passed, 1307 s
    SIGNOFF FAIL yamuna_txll (not signed off): 25 passed; failed: routing, drc, lvs; open: electrical; not applicable: frozen, antenna, levels, faults, record

No ``--release`` run was made: the block is not signed off, and the
commits after adc040f change the ECO stage and the power grid, which only a
new clean run can judge. ``make own-checks-faults`` was not run on this
build.
