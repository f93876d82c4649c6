Sign-off with hold repaired again on the ECO stage's new routes (signoff-5)
===========================================================================

``make signoff THREADS=8`` at commit 3f6c952, in a fresh clone whose
``build/flow`` held a copy of signoff-4's stages up to the route stage (the
synthesis, floorplan, power grid, placement, clock and route stages, with
their content stamps; the ECO stage's outputs left out). Between 3889c98
and 3f6c952 only the ECO stage's scripts and the specification changed, so
make redid the ECO stage and everything after it: 2 h 30 min, of which
70 minutes shared the machine with signoff-4's last stages. This build is
not from an empty ``build/``: the stages it took over have the same
inputs, byte for byte, as a clean checkout of 3f6c952 would give them, and
the flow repeats at a fixed thread count, but no run from an empty folder
has been made at this commit.

The ECO stage now repairs hold a second time inside the incremental global
routing that follows the reroute (93 endpoints under the 15 ps margin, 89
buffers). The verdict was ``SIGNOFF FAIL`` only on the rows of
``signoff/pending`` under which nothing failed any more, and on
``rebuilt``, which compared signoff-3's views::

    FAIL  rebuilt      0 of 3 items passed, 2 s
    FAIL  electrical   13 of 14 items passed, 219 s
            fail pending/slew/*/*: nothing fails under the pending row yamuna_txll:electrical:slew/*/*: remove the row
    PASS  slack        36 of 36 items passed, 222 s
    FAIL  lvs          7 of 8 items passed, 252 s
            fail pending/gds/wires: nothing fails under the pending row yamuna_txll:lvs:gds/wires: remove the row
    FAIL  routing      6 of 7 items passed, 795 s
            fail pending/*: nothing fails under the pending row yamuna_txll:routing:*: remove the row
    PASS  ir           2 of 2 items passed, 889 s
    FAIL  drc          3 of 4 items passed, 891 s
            fail pending/*: nothing fails under the pending row yamuna_txll:drc:*: remove the row
    PASS  clocks       16 of 16 items passed, 1234 s
    SIGNOFF FAIL yamuna_txll (not signed off): 25 passed; failed: routing, drc, lvs, electrical, rebuilt; not applicable: frozen, antenna, levels, faults
    PASS clock SS: insertion 323.7 ps nominal, 347.9 ps late (350 at most), skew 71.2 ps (80 at most), lane clock skew 6.4 ps (100 at most)
    PASS lanes SS: worst setup 415.2 ps and hold 412.2 ps at the pins (410 at least), lane clock skew 6.4 ps (100 at most)
    PASS clock FF: insertion 213.2 ps nominal, 231.0 ps late (350 at most), skew 57.5 ps (80 at most), lane clock skew 3.0 ps (100 at most)
    PASS lanes FF: worst setup 425.9 ps and hold 436.8 ps at the pins (410 at least), lane clock skew 3.0 ps (100 at most)
    PASS clock-tree cells: 1883, hold buffers: 8566 (17.4% of 49326 cells)
    own checks: 8 passed, 0 failed

The placed block and the routed picture are those of signoff-4 up to the
ECO stage's few hundred new cells; the routed view is
``images/signoff-4.png``.

============================================  ==================  ==================
Figure                                        signoff-4           signoff-5
============================================  ==================  ==================
setup, SS (command)                           +4.7 ps             +5.2 ps
hold, worst (command)                         -0.6 ps (FF)        +2.2 ps (SS, lane0_data[22]); +2.4 ps at FF
port registers from their mean (command)      24.0 ps             23.7 ps (FF)
clock pin slew, TT (command)                  31.5 ps             31.1 ps
skew, flops and SRAM pins, SS / FF (own)      71.5 / 57.8 ps      71.2 / 57.5 ps
insertion, nominal / late (own, SS)           323.5 / 347.7 ps    323.7 / 347.9 ps
lane table, setup / hold (own, worst)         414.7 / 412.5 ps    415.2 / 412.2 ps
slew, worst pin (command)                     283.1 ps (SS)       302.4 ps (FF, ``_63831_/C``)
IR drop, VDD / VSS (command)                  2.13 / 1.98%        2.13 / 1.98%
power at TT (command)                         76.7 mW             76.7 mW
cells (own), of them hold buffers             49,237, 8,477       49,326, 8,566
router violations / DRC (command)             0 / 0               0 / 0
wire length (command)                         472,587 um          472,717 um
============================================  ==================  ==================

The own clock check put the flops at 210.9 to 282.1 ps and the lane clock
pins, the latest sinks, at 317.2 to 323.7 ps nominal at SS. Their latest late
arrival, 347.9 ps, is 2.1 ps under the 350 ps limit, and the east trunk that
feeds the lane clock pins is the next place for insertion margin.

Every check of the command that judges the design passed. ``chunk[644]``,
which missed by 0.6 ps at FF in signoff-4, is no longer among the worst.
The slimmest margins left are the lane pins' output hold at SS (+2.2 ps),
hold at FF (+2.4 ps), the late insertion at SS (347.9 ps of 350) and the
lane table's hold (412.2 ps of 410).

Record and release runs
-----------------------

Commit 7dc0602 took the views of this build into ``views/`` (``make
update-views``) and removed the four pending rows. On this build, in a
fresh clone of 7dc0602, ``signoff run signoff/yamuna_txll.toml --record
--out build/signoff_record -j 14`` wrote ``runs/signoff.csv`` (23 min)::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  slack        36 of 36 items passed, 304 s
    PASS  routing      6 of 6 items passed, 506 s
    PASS  drc          3 of 3 items passed, 560 s
    PASS  ir           2 of 2 items passed, 614 s
    PASS  clocks       16 of 16 items passed, 1145 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS yamuna_txll: 29 passed; not applicable: frozen, antenna, levels, faults, record

Then, in a run of its own on the same build and clone, with the new record
row in place, ``signoff run signoff/yamuna_txll.toml --release --out
build/signoff_release -j 14`` gave::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 278 s
    PASS  electrical   13 of 13 items passed, 345 s
    PASS  slack        36 of 36 items passed, 348 s
    PASS  drc          3 of 3 items passed, 551 s
    PASS  routing      6 of 6 items passed, 555 s
    PASS  ir           2 of 2 items passed, 722 s
    PASS  clocks       16 of 16 items passed, 1217 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.00515 hold_slack_ns=0.002205 ... power_mw=76.712 ...
    SIGNOFF PASS yamuna_txll: 30 passed; not applicable: frozen, antenna, levels, faults

The release run took 20 min. The build is not from an empty ``build/``
(see the top of this record), so a ``make signoff`` from an empty folder
at the release commit is still to be run before the block is named
release 1.0.
