Release run: ``make signoff`` from a clean checkout of 6660718 (signoff-6)
==========================================================================

``make signoff THREADS=8`` from a fresh clone of commit 6660718 with an
empty ``build/``, on this machine (15 cores, Intel Xeon at 2.0 GHz), from
12:51 to 18:58 (6 h 7 min, with the own checks; make ended without error). Commit 6660718 differs
from signoff-5's commit 3f6c952 only in documents, run records, the record
row, the views of signoff-5 in ``views/`` and the removal of
``signoff/pending``: no RTL, constraint or flow file changed. The verdict::

    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  lvs          7 of 7 items passed, 482 s
    PASS  electrical   13 of 13 items passed, 598 s
    PASS  slack        36 of 36 items passed, 603 s
    PASS  routing      6 of 6 items passed, 1018 s
    PASS  ir           2 of 2 items passed, 1258 s
    PASS  drc          3 of 3 items passed, 1543 s
    PASS  mutants      2 of 2 items passed, 1673 s
    PASS  clocks       16 of 16 items passed, 2327 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.00515 hold_slack_ns=0.002205 ... power_mw=76.712 ...
    SIGNOFF PASS yamuna_txll: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS clock SS: insertion 323.7 ps nominal, 347.9 ps late (350 at most), skew 71.2 ps (80 at most), lane clock skew 6.4 ps (100 at most)
    PASS lanes SS: worst setup 415.2 ps and hold 412.2 ps at the pins (410 at least), lane clock skew 6.4 ps (100 at most)
    PASS clock FF: insertion 213.2 ps nominal, 231.0 ps late (350 at most), skew 57.5 ps (80 at most), lane clock skew 3.0 ps (100 at most)
    PASS lanes FF: worst setup 425.9 ps and hold 436.8 ps at the pins (410 at least), lane clock skew 3.0 ps (100 at most)
    PASS clock-tree cells: 1883, hold buffers: 8566 (17.4% of 49326 cells)
    PASS scan: 8 of 8 chains return the pattern after exactly their length ...
    own checks: 8 passed, 0 failed

The ``record`` check compared the figures with the row of signoff-5 in
``runs/signoff.csv`` as committed at 6660718.

Stage times
-----------

Taken from the dates of the stage databases and logs. A ``make ci
THREADS=6`` of the same commit (it passed) shared the machine from 12:52 to
13:22, a second route stage at 6 threads from 15:24 to 17:17, a second
placement and clock stage at 7 threads from 17:25 to 18:00, the record and
release runs below from 18:08, and the integration manual's generated
sections (``make integration-doc``, 2 threads) from 18:50::

    synthesis, floorplan, power grid     12:51 to 12:54     3 min
    placement                            12:54 to 13:08    14 min
    clock tree and shift hold            13:08 to 13:38    30 min
    route                                13:38 to 15:16    98 min
    ECO                                  15:16 to 17:51   155 min
    stream, final extraction, pictures   17:51 to 18:00     9 min
    hand-off views and their check       18:00 to 18:08     8 min
    sign-off command                     18:08 to 18:47    39 min
    own checks                           18:47 to 18:58    11 min

Signoff-4 took 3 h 15 min for the same steps on the machine of that run;
here the route stage alone took 98 min and the ECO stage 155 min.

The same result as signoff-5
----------------------------

The hand-off views of this build, ``yamuna_txll.lef``,
``yamuna_txll_ss.lib`` and ``yamuna_txll_ff.lib``, equal the ones that
signoff-5 put in ``views/`` byte for byte (``cmp``; the command's
``rebuilt`` check passed on them too), and the figures below equal
signoff-5's. The build caches of signoff-4 and signoff-5 were no longer on
this machine, so the databases themselves could not be compared. Where
earlier records keep a log figure, it repeated: 5,171 and 2,210 hold
buffers in the clock stage (signoff-2), and 93 endpoints and 89 buffers in
the ECO stage's second hold repair (signoff-5).

============================================  ==================  ==================
Figure                                        signoff-5           signoff-6
============================================  ==================  ==================
setup, SS / TT / FF (command)                 +5.2 / +11.5 /      +5.2 / +11.5 /
                                              +15.9 ps            +15.9 ps
hold, worst (command)                         +2.2 ps (SS,        +2.2 ps (SS,
                                              lane0_data[22]);    lane0_data[22]);
                                              +2.4 ps at FF       +2.4 ps at FF
port registers from their mean (command)      23.7 ps (FF)        23.7 ps (FF)
clock pin slew, TT (command)                  31.1 ps             31.1 ps
skew, flops and SRAM pins, SS / FF (own)      71.2 / 57.5 ps      71.2 / 57.5 ps
insertion, nominal / late (own, SS)           323.7 / 347.9 ps    323.7 / 347.9 ps
lane table, setup / hold (own, worst)         415.2 / 412.2 ps    415.2 / 412.2 ps
lane registers, SS (ECO stage, flow)          210.9 to 217.4 ps   210.9 to 217.4 ps
slew, worst pin (command)                     302.4 ps (FF)       302.4 ps (FF, ``_63831_/C``)
IR drop, VDD / VSS (command)                  2.13 / 1.98%        2.13 / 1.98%
power at TT, of it clock (command)            76.7 mW, 9.6 mW     76.7 mW, 9.6 mW
cells (own), of them hold buffers             49,326, 8,566       49,326, 8,566
router violations / DRC (command)             0 / 0               0 / 0
wire length (command)                         472,717 um          472,717 um
mutants, all / control (command)              28 of 30, 19 of 20  28 of 30, 19 of 20
coverage, lines / branches (command)          99.0 / 99.1%        99.0 / 99.1%
============================================  ==================  ==================

The placed block with its units and clock trunks (``units.png`` of this
build) equals ``images/signoff-3-units.png`` byte for byte. The routed view
of this build is ``images/signoff-6.png``.

.. image:: images/signoff-6.png

The flow at other thread counts
-------------------------------

Two stages were run a second time in build folders of their own while this
run went on. The route stage at 6 threads, from this run's clock-stage
database (``BUILD_DIR=... THREADS=6 openroad -threads 6 ...
flow/route.tcl``, 113 min beside the ECO stage), wrote ``5_route.odb`` and
``5_route.def`` equal byte for byte to the 8-thread ones; its log differs
only in the thread count and the times. ``make cts THREADS=7`` in a fresh
clone of 6660718 (17:25 to 18:00) wrote ``synth.v``, ``1_floorplan.odb``,
``2_pdn.odb``, ``3_place.odb`` and ``4_cts.odb`` equal byte for byte to
this run's. The ECO stage and the steps after it were not run at another
thread count, nor was any stage at more than 8 threads.

Record and release runs
-----------------------

On this build, each in a fresh clone of 6660718 whose ``build/`` links to
it, and side by side with the sign-off command's run inside ``make
signoff`` (15 threads in all), ``signoff run signoff/yamuna_txll.toml
--record --out build/signoff_record -j 4`` and ``signoff run
signoff/yamuna_txll.toml --release --out build/signoff_release -j 3`` were
started at 18:08.

The record run (``-j 4``, 18:08 to 19:02 beside the other runs) gave::

    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  lvs          7 of 7 items passed, 477 s
    PASS  electrical   13 of 13 items passed, 948 s
    PASS  slack        36 of 36 items passed, 953 s
    PASS  routing      6 of 6 items passed, 1986 s
    PASS  ir           2 of 2 items passed, 2609 s
    PASS  clocks       16 of 16 items passed, 2689 s
    PASS  drc          3 of 3 items passed, 3068 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS yamuna_txll: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``runs/signoff.csv`` that it wrote equals the committed one (signoff-5's
row) byte for byte: ``git status`` in its clone showed no change, so there
was nothing new to commit.


The release run (``-j 3``, 18:08 to 19:18; the ``runs/signoff.csv`` it
compared with is the file that the record run wrote again unchanged) gave::

    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  lvs          7 of 7 items passed, 469 s
    PASS  electrical   13 of 13 items passed, 1181 s
    PASS  slack        36 of 36 items passed, 1190 s
    PASS  routing      6 of 6 items passed, 1936 s
    PASS  ir           2 of 2 items passed, 2570 s
    PASS  drc          3 of 3 items passed, 3908 s
    PASS  clocks       16 of 16 items passed, 4085 s
    PASS  mutants      2 of 2 items passed, 4193 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.00515 hold_slack_ns=0.002205 ... power_mw=76.712 ...
    SIGNOFF PASS yamuna_txll: 30 passed; not applicable: frozen, antenna, levels, faults

This is the release verdict of release 1.0. The release commit adds this
record, the README and the integration manual's regenerated sections to
6660718 and changes no RTL, constraint, flow, script or view file.

Clock balance in the ECO stage
------------------------------

Release 1.0 finished the balance in its ECO stage, on the route stage's
extracted wires and again on the final wires. The first step kept BUFx8 LVT
on every lane feed (lane means 212.6 to 214.5 ps) and sized 22 of the 137
clock gates, 11 to ICGx1 SLVT and 11 to ICGx2 SLVT. The second step moved all
16 lane taps to LVT. Two request queue gates, already ICGx2 SLVT, stayed after
277 ps at 278.1 and 282.1 ps (signoff-6, ECO stage log).
