Clean run of the flow of release 1.1 (signoff-8)
================================================

Signoff-8 is ``make signoff THREADS=8`` from a clean clone of commit 00480a2
with an empty ``build/`` (a link to a new folder), from 04:54 to 08:17 on
this machine. It is the first run of the flow of release 1.1 from synthesis
onward, and the first with the three changes made after signoff-7:

- the ECO stage holds pins to 290 ps by flavour and the route stage repairs
  slew at 20% (commit 46a8000, first run here);
- each port budget's reference register is chosen once the wires are
  estimated (placement for the clock stage's repair and the shift hold step,
  global routes for the balance and route stages), and the clock stage's
  repair runs in a session of its own on the balanced tree (``4_tree.odb``);
- in sessions with both corners, each budget with a reference register is
  moved by the difference between the register that one corner alone would
  choose and the one named, the worse difference for each check.

The sign-off command (``make signoff``, ``-j 8``, 07:39 to 08:09)::

    PASS  lock, size, structure, placement, design, grid, crossings, equiv,
          macros, lvs, parasitics, electrical, slack, corners, bench,
          routing, coverage, power, gatesim, rtl, ir, drc, mutants,
          exceptions, clocks, constrained, sdc, goals
    FAIL  rebuilt      (views/ of release 1.0 differ from build/handoff)
    FAIL  record       16 of 19 items passed
            fail cell_area_um2: 7663.2, recorded as 8361.8 (within 167)
            fail power_mw: 74.964, recorded as 76.712 (within 1.53)
            fail wire_length_um: 4.5174e+05, recorded as 4.7272e+05 (within 9.45e+03)
    figures: ... cell_area_um2=7663.2 wire_length_um=4.5174e+05 power_mw=74.964
             setup_slack_ns=0.00646 hold_slack_ns=0.002852 ...
    SIGNOFF FAIL yamuna_txll (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` and ``record`` compare with release 1.0's views and row, which
this run was meant to change; the record run and ``make update-views``
follow on this build (below). Every other check passed, ``electrical``
included: worst pin slew 288.5 ps at SS (``line_data[132]`` D) and 310.8 ps
at FF (``_63766_/C``), against 320 ps.

Slack from the sign-off command, worst over both modes:

========================  ==============================================================
setup, SS                 +6.46 ps, ``u_lane0.lane_data[104]`` to ``lane0_data[104]``;
                          +7.09 ps between registers (``flit_slot[74]`` to ``flit[356]``)
setup, TT / FF            +14.6 / +18.9 ps (lane outputs)
hold, SS / TT / FF        +5.2 / +8.9 / +2.85 ps; the FF figure is the scan link
                          ``u_lane1.lane_data[65]`` to ``u_lane1.lane_data[61]`` SI
port registers (clocks)   15.8 ps at SS, 21.3 ps at FF from the mean (47.05 at most)
clock pin slew, TT        35.0 ps (60 at most)
IR drop                   2.07% VDD, 1.97% VSS
DRC                       0 deck markers, GDS equal to the database
power, TT, workload       74.964 mW, clock 9.678 mW, leakage 1.177 mW
========================  ==============================================================

The own checks (``make own-checks`` in ``make signoff``)::

    PASS clock SS: insertion 322.9 ps nominal, 348.3 ps late (350 at most), skew 66.3 ps (80 at most), lane clock skew 2.0 ps (100 at most)
    PASS lanes SS: worst setup 416.5 ps and hold 415.2 ps at the pins (410 at least), lane clock skew 2.0 ps (100 at most)
    PASS clock FF: insertion 218.1 ps nominal, 234.4 ps late (350 at most), skew 49.8 ps (80 at most), lane clock skew 2.3 ps (100 at most)
    PASS lanes FF: worst setup 428.9 ps and hold 435.2 ps at the pins (410 at least), lane clock skew 2.3 ps (100 at most)
    PASS lane table: worst setup 416.5 ps and hold 415.2 ps over both corners (410 at least), lane clock skew 2.3 ps (100 at most), build/own/lane_table.rst
    PASS slvt share: 8.3% (3509 of 42278 cells), 28% at most
    FAIL utilisation: 49.9% (9910 of 19872 um2), 53% within 50 to 58
    PASS die aspect ratio: 2.200, 2.2:1 within 1%
    PASS core aspect ratio: 2.200, 2.2:1 within 1%
    PASS request queue entries: 24 in the database, HDR_QUEUE_DEPTH 24 in the RTL
    PASS clock-tree cells: 1883, hold buffers: 1520 (3.6% of 42278 cells)
    PASS placed instances before the tree: 41657 with HDR_QUEUE_DEPTH 24, 100.6% of the planned 41398, 90% to 110% at depth 24
    PASS xprop: no unknown control output after reset and no unknown lane data while valid (flits 1, samples 202)
    PASS scan: 8 of 8 chains return the pattern after exactly their length
    own checks: 7 passed, 1 failed

The design check fails on utilisation. The outline stays as fixed at RTL
freeze (53% of the core, from signoff-1's routed area, which carried
thousands of hold buffers). Release 1.1 removes 7,046 of release 1.0's
8,566 hold buffers, and the routed cells and macros now fill 49.9% of the
core, 0.1 point under the specification's window of 50% to 58%. The
outline and the window are both the specification's, and neither was
changed; padding the core with cells to reach 50% was not done. The item
stays open for a decision on the specification.

``make signoff`` therefore ended in error (the own-check failure), after the
reports were written.

Hold buffers
------------

``make reports`` on the final database::

    hold buffers 1520 in 6_final.odb, by the first pin that each chain serves
        94  SRAM input, driven by logic
       217  logic input from a port
       770  logic input, driven by a flop, other tap
         3  logic input, driven by logic
        21  scan input, driven by a flop, other tap
       162  scan input, driven by a flop, same tap
       253  scan input, driven by a flop, same tap, lane

The clock stage's functional repair inserted 1,181 (signoff-7: 1,189) after
718 input buffers became RVT delay cells, the shift hold step 5 (signoff-7:
1,064) and the route stage 334 on global routes (signoff-7: 279). The hold
buffers are 1,520 of 42,278 cells, 3.6%: the 8% target and the 5% sought
are both met.

The 1,064 shift-mode buffers of signoff-7 had two causes, both in the shift
hold step's session. It read the constraints before estimating any wires,
so the port budgets named a register far from the mean arrival. It also
estimated the clock nets with the platform's thin-layer resistance (51 ohm
per um) where the clock stage uses M5's. On signoff-7's final database, the
shift path ``tl_data_line[438]`` into ``line_data[438]`` had 107.9 ps of
hold at FF with the two buffers that the step had put on it, about 26 ps
without them. With both causes removed the step found 62 endpoints below
8 ps and inserted 5 buffers.

Ports: the input buffers' choice of reference register moved the port
budgets as well. On signoff-7's clock-stage database at FF, the register
named without parasitics arrived 10.4 ps early on its late arrival and
5.6 ps early on its early arrival, against the one nearest the mean with
the placement estimate. Port hold buffers fell from 404 (signoff-7, flop D
and logic input from a port) to 217.

Setup at the ports
------------------

Signoff-7 ended with +3.8 ps at SS on ``tl_data_line[438]``, where the flow
read +8.6 ps. On signoff-7's final database the two-corner session with the
per-corner move reads +3.78 ps on that path, the sign-off figure. In
signoff-8 the worst setup at SS is +6.46 ps on a lane output and +7.09 ps
between registers; no input port path is among the worst.

Power
-----

``build/reports/power_parts.txt`` (TT, sustained workload, the sign-off
command's ``power`` step)::

    part              instances  internal  switching  leakage    total (mW)
    clock network          2015     6.124      3.416   0.1100    9.649
    hold buffers           1520     0.137      0.172   0.0000    0.309
    SRAM macros               8    45.831      0.213   1.0312   47.075
    registers              9695     8.052      1.620   0.0174    9.689
    other logic           29048     3.029      5.194   0.0185    8.241
    sum                   42286    63.173     10.614   1.1770   74.964
    flavour L :   4833 kit cells, leakage 0.0090 mW
    flavour SL:   3509 kit cells, leakage 0.1314 mW
    flavour R :  33936 kit cells, leakage 0.0054 mW

Against release 1.0's 76.712 mW (signoff-6) that is 1.75 mW lower. The
power step of the ECO stage moved 33,229 cells to a slower twin (31,714
from LVT, 1,515 from SLVT). This run did not measure the database before
the power step with the sign-off command; in signoff-7 that step saved
0.96 mW and the hold buffers 0.53 mW.

Stage times
-----------

All at 8 threads on this machine, from the databases' times:

=====================================  ==========  ==============================
stage                                  signoff-8   release 1.0 (clean run / signoff-6)
=====================================  ==========  ==============================
synthesis, floorplan, grid, placement  9 min
clock (tree, repair, shift hold)       22 min
balance on global routes               12 min
route (repair, one detailed route)     92 min      39 / 98 min
  of it detailed routing               76 min
ECO (flavours only)                    12 min      56 / 155 min
extraction, stream, hand-off views     13 min
sign-off command                       30 min
own checks and reports                 8 min
total                                  3 h 23 min  2 h 18 min (clean run of 709165e)
=====================================  ==========  ==============================

Detailed routing ran once, with 0 violations at its end. Route and ECO
together took 104 min (balance 12 min more), against 95 min in the clean
run of release 1.0 and 253 min in signoff-6. Detailed routing alone took
longer than in signoff-7 (76 against 65 min).

Clock
-----

At SS the lane registers came out at 212.1 to 220.7 ps, other flops at
240.0 to 278.4 ps, SRAM pins at 249.5 to 259.7 ps and the lane clock pins
at 320.2 to 322.2 ps (final stage report). Skew over flops and SRAM pins is
66.3 ps at SS (signoff-7: 74.3; release 1.0: 71.2) and 49.8 ps at FF. The
late insertion at the lane clock pins is 348.3 ps, 0.4 ps more than release
1.0's 347.9.

Record and release runs
-----------------------

``make update-views THREADS=3`` on this build passed its view checks and
copied the LEF and both Liberty models into ``views/``. The record run
(``signoff run signoff/yamuna_txll.toml --record --out build/signoff_record
-j 3``) started at 09:16 and had not finished when this record was written;
the ``--release`` run follows it. Their verdicts are not part of this
record.
