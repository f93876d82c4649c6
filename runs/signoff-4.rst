Sign-off with the ECO extraction in its own OpenROAD process and the scan enable split (signoff-4)
==================================================================================================

``make signoff THREADS=8`` from a fresh clone of commit 3889c98 with an empty
``build/``, 3 h 15 min on this machine with the own checks (a second
8-thread run shared the machine for its last 70 minutes). Against
signoff-3 it changes the ECO stage, which now extracts its final wires in an
OpenROAD session of its own and splits the scan enable trees' nets at 40
loads before it routes the block again, and the M9 straps, 4 um again. The
verdict was ``SIGNOFF FAIL``::

    FAIL  rebuilt      0 of 3 items passed, 1 s
            fail views/yamuna_txll.lef: differs from build/handoff/yamuna_txll.lef
    FAIL  lvs          7 of 8 items passed, 247 s
            fail pending/gds/wires: nothing fails under the pending row yamuna_txll:lvs:gds/wires: remove the row
    FAIL  electrical   13 of 14 items passed, 360 s
            fail pending/slew/*/*: nothing fails under the pending row yamuna_txll:electrical:slew/*/*: remove the row
    FAIL  slack        34 of 36 items passed, 364 s
            fail hold/func/FF: -0.000569 ns (at least 0), read_data_line[260]$_DFF_P_/QN to chunk[644]$_DFF_P_/D; 1 of 20153 endpoints miss, by 0.000569 ns in all
            fail hold/shift/FF: -0.000569 ns (at least 0), read_data_line[260]$_DFF_P_/QN to chunk[644]$_DFF_P_/D; 1 of 29985 endpoints miss, by 0.000569 ns in all
    FAIL  routing      6 of 7 items passed, 702 s
            fail pending/*: nothing fails under the pending row yamuna_txll:routing:*: remove the row
    FAIL  drc          3 of 4 items passed, 800 s
            fail pending/*: nothing fails under the pending row yamuna_txll:drc:*: remove the row
    PASS  ir           2 of 2 items passed, 824 s
    SIGNOFF FAIL yamuna_txll (not signed off): 24 passed; failed: routing, drc, lvs, slack, electrical, rebuilt; not applicable: frozen, antenna, levels, faults
    PASS clock SS: insertion 323.5 ps nominal, 347.7 ps late (350 at most), skew 71.5 ps (80 at most), lane clock skew 5.8 ps (100 at most)
    PASS lanes SS: worst setup 414.7 ps and hold 412.5 ps at the pins (410 at least), lane clock skew 5.8 ps (100 at most)
    PASS clock FF: insertion 212.8 ps nominal, 231.5 ps late (350 at most), skew 57.8 ps (80 at most), lane clock skew 2.6 ps (100 at most)
    own checks: 8 passed, 0 failed

.. image:: images/signoff-4.png

============================================  ==================  ==================
Figure                                        signoff-3           signoff-4
============================================  ==================  ==================
setup, SS (command)                           +4.1 ps             +4.7 ps
hold, worst (command)                         +1.7 ps (FF)        -0.6 ps (FF, one endpoint)
port registers from their mean (command)      26.4 ps             24.0 ps (FF)
clock pin slew, TT (command)                  31.7 ps             31.5 ps
skew, flops and SRAM pins, SS / FF (own)      77.1 / 63.7 ps      71.5 / 57.8 ps
insertion, nominal / late (own, SS)           315.2 / 338.8 ps    323.5 / 347.7 ps
lane table, setup / hold (own, worst)         414.1 / 416.9 ps    414.7 / 412.5 ps
slew misses (command)                         26 at FF            0 (worst 283.1 ps)
IR drop, VDD / VSS (command)                  1.78 / 1.62%        2.13 / 1.98%
power at TT (command)                         76.6 mW             76.7 mW
cells (own)                                   48,940              49,237
router violations / DRC (command)             26,163 / 13,579     0 / 0
GDS against the database (command)            4 M2 shapes absent  equal
============================================  ==================  ==================

The routing, the deck, the GDS comparison, slew and IR drop passed, and one
hold path missed by 0.6 ps at FF.

Routing and DRC. With the extraction in a session of its own, the saved
routing kept the router's patch wires, and the command found no router
violation, no deck violation (258 rules on 44 windows) and no shape of the
database missing from the GDS. The 4 um M9 straps passed M9.W.5.

Slew. The split added buffers at every scan enable tree net of more than 40
loads, and the worst slew of the block at any corner is now 283.1 ps at SS
on a logic pin (``_58077_/A2``); no SE pin is among the worst.

IR drop. 2.13% on VDD (14.9 mV, at a hold buffer at 153.6, 92.6 um) and
1.98% on VSS (at the SRAM macro of bank 3), as the OpenROAD static
analysis on signoff-2's placement had predicted for this grid (2.13% and
2.12%). The parent has 0.87% of the 3% limit.

Hold. ``read_data_line[260]`` to ``chunk[644]`` (one inverter) misses by
0.6 ps at FF in both modes. The ECO stage repaired hold on the route stage's
extracted wires before it routed the block again; the same path read -1.52 ps
in the flow's own FF timing of an ECO-stage trial on signoff-3's route-stage
database with the split (6 threads), and +2.79 ps there on the new global
routes. Commit 3f6c952 repairs hold a second time on the new global routes
(run signoff-5).

Clock. The own clock check passed at both corners. The late insertion at SS
rose to 347.7 ps, 2.3 ps under the limit, from 338.8 ps.

The record, the views and the fault cases
-----------------------------------------

``rebuilt`` failed because ``views/`` held signoff-3's LEF (12 um M9 pins)
and models. ``make own-checks-faults THREADS=4`` ran on this build
afterwards, and each of the 13 cases failed its check as it should::

    PASS fault scan: FAIL scan: 7 of 8 chains return the pattern after exactly their length, failing: chain 3 ...
    PASS fault views abstract: FAIL views FF: abstract pins against the 1379 ports of the block: missing lane0_valid, extra none
    PASS fault views corner: FAIL views FF: tl_d2h_req_ready clock to output, rise: model 548.1, flat 322.3 ps (2.0 apart at most)
    PASS fault views lane clocks: FAIL views FF: lane2_data[77] lane clock after the clk_core fall: model -0.0, flat 207.9 ps (2.0 apart at most)
    own faults: 13 passed, 0 failed

No record run and no ``--release`` run were made on this build, since
signoff-5 changes the ECO stage.
