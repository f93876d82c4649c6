Sign-off of the fixed outline and the spoke clock tree (signoff-2)
==================================================================

``make signoff THREADS=8`` from a fresh clone of commit 8895353 with an empty
``build/``, 2 h 54 min on this machine: the fixed outline, the spoke
distribution with clock gate copies, scan chains by clock group, the flow's
timing read one corner a session, slew repair on the ECO stage's new global
routes, the hand-off views, the sign-off command and the own checks. The
verdict was ``SIGNOFF FAIL`` with 25 checks passed::

    FAIL  ir           1 of 2 items passed, 1052 s
            fail drop/VDD: 3.659 % (at most 3), 25.6 mV at hold12170 (153.603, 92.61)
    FAIL  clocks       16 of 17 items passed, 1209 s
            fail pending/port_skew/func/*/clk_core: nothing fails under the pending row ...: remove the row
    OPEN  electrical   11 of 13 items passed, 303 s
            fail slew/func/FF: 33 pins over; worst u_ndr_queue.g_entry[0].u_gate.u_icg/SE 0.3349 ns (at most 0.32)
    FAIL  record       15 of 19 items passed, 0 s
    SIGNOFF FAIL yamuna_txll (not signed off): 25 passed; failed: ir, clocks, record; open: electrical
    own checks: 7 passed, 1 failed
    FAIL clock SS: insertion 313.8 ps nominal, 337.2 ps late (350 at most), skew 92.2 ps (80 at most), lane clock skew 3.8 ps (100 at most)

.. image:: images/signoff-2-units.png

============================================  ==================  ==================
Figure                                        signoff-1           signoff-2
============================================  ==================  ==================
die                                           199.6 x 90.7 um     213.84 x 97.2 um
utilisation, routed (own design check)        62.1%               53.1%
setup, SS (command)                           +8.3 ps             +3.8 ps
hold, worst (command)                         -10.9 ps (FF)       +1.1 ps (FF, shift)
port registers from their mean, SS            59.9 ps             34.4 ps
clock pin slew, worst                         73.0 ps (TT)        34.9 ps
skew, flops and SRAM pins, SS / FF (own)      123.2 / 85.8 ps     92.2 / 66.8 ps
insertion, nominal / late (own)               327.5 ps / -        313.8 / 337.2 ps
lane registers, SS                            204.2 to 210.9 ps   204.8 to 211.1 ps
lane table, setup / hold                      418.3 / 421.8 ps    413.8 / 417.0 ps
slew misses                                   13 SS, 11 FF        0 SS, 33 FF
IR drop, worst rail                           2.83%               3.66% (VDD)
power at TT                                   75.0 mW             76.7 mW
instances (cells and macros)                  50,966              48,965
hold buffers                                  10,824              8,505 (17.4%)
placed instances before the tree              -                   41,657
SLVT share                                    9.1%                10.0%
DRC                                           0                   0
============================================  ==================  ==================

Timing, port skew and clock slew now pass in both modes. Each of the misses
has a cause.

Skew. The tap balance reads arrivals with placement parasitics, and the
balanced tree read 66.4 ps at SS at the end of the clock stage, 72.3 ps on
the global routes and 92.2 ps on the extracted wires. The lane registers
came 10 ps earlier than their estimate (204.8 against 214.5 ps) and the
request queue's gated registers up to 16 ps later (297.0 against 280.9 ps).
The request queue's tap drives its 24 gates directly, and its registers
spread from 261.1 to 297.0 ps behind them. Every other tap's registers end
by 279.1 ps. The placement estimate models every clock net with M5's
figures, which suits the trunk but not the leaf and gate nets, which are
routed lower. The balance should be redone on the extracted wires, where a
change of flavour or size in place needs no new routing.

IR drop. The wider die reaches 6.5 um further north than the old one, under
the SRAM row's supply, while the bump list still ended at the row at
y = 60 um. The VDD row at y = 100 um stands over the north edge, and its
points 6 um south of the bumps lie on the straps. They were added to the
power sources after this run (commit 1b284e5), and the record run on the
same build read 3.09% (21.6 mV) on VDD at the same place and 2.81% on VSS.
The hot spot lies over the SRAM row, which draws 47 mW by the north edge,
13.6 um from the nearest VDD point. More strap metal over the row is the
fix, and it needs a new power grid and a new run.

Slew. The 33 pins are scan enable inputs of the NDR queue's clock gates and
of the packer's message registers, at FF only (334.9 ps at FF against
312.6 ps at SS on the same pin). The route and ECO stages repair with
``scan_en`` held by case analysis, so those nets were not repaired after
the new routing. The placement and clock stages free ``scan_en`` while they
repair; the route and ECO stages should do the same.

The record check failed because the row in ``runs/signoff.csv`` came from
signoff-1 on the old outline; the command's pending check asked for the
port skew row to be taken out, which was done.

Hold buffers by stage: 5,171 after the tree, 2,210 in shift, 1,040 on the
global routes and 96 in the ECO stage. The clock stage's share is broken
down by cause in run cts-9 (mostly scan links inside one tap).

Record run
----------

``signoff run signoff/yamuna_txll.toml --record -j 8`` on this build at
commit 1b284e5 (views under ``[[rebuilt]]``, the north VDD bump row, pending
rows for slew and the own skew) wrote the row in ``runs/signoff.csv``::

    PASS  rebuilt      3 of 3 items passed, 2 s
    FAIL  ir           1 of 2 items passed, 1159 s
            fail drop/VDD: 3.0926 % (at most 3), 21.6 mV at hold12170 (153.603, 92.61)
    PASS  clocks       16 of 16 items passed, 1432 s
    SIGNOFF FAIL yamuna_txll (not signed off): 27 passed; failed: ir; open: electrical; not applicable: frozen, antenna, levels, faults, record

The IR miss was then added to the pending list. ``make own-checks-faults``
on this build passed 11 of its 12 cases; the design check failed on its bad
input in the twelfth too, but under a line name that the fault script no
longer matched, and the script's pattern was corrected.

Readings of this build and trials of the ECO balance
----------------------------------------------------

Two causes of the skew on the extracted wires were read off this build's
final database. No report of these readings is kept.

* The request queue's 24 clock gates, of 78 registers each, were the latest
  sinks because their trees below the gate took 62 to 77 ps and the ICGx1
  gates about 32 ps.
* The lane registers came 6 ps earlier on the final wires than on the route
  stage's. The east trunk's second stage read 146.0 ps at its output against
  140.0 ps, with the same wire length, so the change came through its
  coupling to new neighbours.

The ECO stage's balance of commit 0b505db was tried on this build in two
trials, neither kept as a run.

==========================================  ==================  ==================
Figure                                      this build          trial
==========================================  ==================  ==================
skew at SS, final wires, by flavour alone   92.2 ps             79.5 ps
skew at FF, the same                        66.8 ps             63.3 ps
lane registers at SS, the same              204.8 to 211.1 ps   209.2 to 215.4 ps
latest clock gate's registers, the same     297.0 ps            288.7 ps
lane clock pins, nominal, the same          313.8 ps            318.5 ps
latest gate, route stage's wires, sized     297.7 ps            285.5 ps (ICGx2 SLVT)
==========================================  ==================  ==================

In the trial by flavour every lane window stayed centred, and the trial's
own timing raised the worst hold slack from 2.8 to 4.0 ps, with its mode and
corner not recorded, while the sign-off command read +1.1 ps at FF in shift
on this build. In the trial of sizing on the route stage's wires, eleven
gates remained after 277 ps. They would need a shorter tree below the gate,
which the clock stage does not build.
