Release run of release 1.1 (signoff-10)
=======================================

Signoff-10 is ``make signoff THREADS=8`` from a clean clone of commit 5bfd2d4
with an empty ``build/`` (a link to a new folder), on a newly started machine
of this kind, from 18:51 to 20:13. Commit 5bfd2d4 changes two things against
signoff-9's commit 64e5dbb:

- the hold repair after the tree, which ``flow/cts_repair.tcl`` and
  ``flow/shift_hold.tcl`` repeated line for line, is one proc of the clock
  library (``repair_hold_with_delay_cells`` in ``flow/clock.tcl``);
- the own design check holds the outline frozen at RTL freeze, to the
  database unit, and has a ceiling of 58% on routed utilisation and no floor
  (specification, Floorplan); the fault script gained the cases for it.

The run repeated signoff-9 exactly. Before it, the placement and clock stages
of the new code were run on a copy of a build of the old code's placement
(both at 8 threads): ``3_place.odb``, ``4_tree.odb`` and ``4_cts.odb`` were
equal byte for byte. In this run the same three databases were again equal
byte for byte to those of that build, every figure below equals signoff-9's,
the layout picture equals ``images/signoff-9.png`` byte for byte, and the
views equal those in ``views/``.

.. image:: images/signoff-10.png

The sign-off command in ``make signoff`` (``-j 8``, about 19:56 to 20:09)::

    PASS  lock, rebuilt, size, placement, structure, grid, design, crossings,
          equiv, parasitics, electrical, slack, corners, macros, lvs,
          routing, coverage, bench, power, ir, gatesim, drc, rtl, mutants,
          clocks, constrained, exceptions, sdc, goals, record (19 of 19)
    figures: ... cell_area_um2=7663.2 wire_length_um=4.5174e+05 power_mw=74.964 ...
    SIGNOFF PASS yamuna_txll: 30 passed; not applicable: frozen, antenna, levels, faults

Then, on the same build:

- ``signoff run signoff/yamuna_txll.toml --record --out build/signoff_record
  -j 5``: ``SIGNOFF PASS yamuna_txll: 29 passed; not applicable: frozen,
  antenna, levels, faults, record``. It wrote ``runs/signoff.csv`` equal to
  the committed file.
- ``signoff run signoff/yamuna_txll.toml --release --out
  build/signoff_release -j 6``: ``SIGNOFF PASS yamuna_txll: 30 passed; not
  applicable: frozen, antenna, levels, faults``.
- ``make update-views``: it rewrote the LEF abstract and both Liberty models with the
  same bytes (``git status`` clean), as the ``rebuilt`` check had found.
- ``make own-checks-faults THREADS=4``: ``own faults: 16 passed, 0 failed``. The design
  cases now judge the die outline where they judged utilisation, and the new
  database with 2,500 um2 of added flops and a die grown evenly failed
  ``utilisation: 62.5% routed (12410 of 19872 um2), 58% at most`` and the die
  outline (235.224 x 106.920 um) while its aspect ratio passed. The case that
  removes a third of the cells no longer fails on utilisation, by the
  specification's decision (Floorplan).

Slack and other figures from the sign-off command, worst over both modes:

========================  ==============================================================
setup, SS                 +6.46 ps, ``u_lane0.lane_data[104]`` to ``lane0_data[104]``;
                          +7.09 ps between registers (``flit_slot[74]`` to ``flit[356]``)
setup, TT / FF            +14.6 / +18.9 ps (lane outputs)
hold, SS / TT / FF        +5.2 / +8.9 / +2.85 ps; the FF figure is the scan link
                          ``u_lane1.lane_data[65]`` to ``u_lane1.lane_data[61]`` SI
pin slew                  288.5 ps at SS, 310.8 ps at FF (320 at most), 0 pins over
port registers (clocks)   15.8 ps at SS, 21.3 ps at FF from the mean (47.05 at most)
clock pin slew, TT        35.0 ps (60 at most)
IR drop                   2.07% VDD (14.5 mV), 1.97% VSS
DRC                       deck passed (258 rules; its 28,744 markers lie in the 16 rules
                          that stock blocks break too, not judged), GDS equal to the database
power, TT, workload       74.964 mW, clock 9.678 mW, leakage 1.177 mW
mutants                   29 of 30 and 19 of 20 in control (default draw)
coverage                  99.0% of lines, 99.1% of branches
========================  ==============================================================

The bench's ``latency`` run printed header latencies of 4 edges (6 for the
DRS and D2H data headers) and line latencies of 7.

The own checks (``make own-checks`` in ``make signoff``): ``own checks: 8
passed, 0 failed``::

    PASS clock SS: insertion 322.9 ps nominal, 348.3 ps late (350 at most), skew 66.3 ps (80 at most), lane clock skew 2.0 ps (100 at most)
    PASS lanes SS: worst setup 416.5 ps and hold 415.2 ps at the pins (410 at least), lane clock skew 2.0 ps (100 at most)
    PASS clock FF: insertion 218.1 ps nominal, 234.4 ps late (350 at most), skew 49.8 ps (80 at most), lane clock skew 2.3 ps (100 at most)
    PASS lanes FF: worst setup 428.9 ps and hold 435.2 ps at the pins (410 at least), lane clock skew 2.3 ps (100 at most)
    PASS lane table: worst setup 416.5 ps and hold 415.2 ps over both corners (410 at least), lane clock skew 2.3 ps (100 at most), build/own/lane_table.rst
    PASS slvt share: 8.3% (3509 of 42278 cells), 28% at most
    PASS die outline: 213.840 x 97.200 um, frozen 213.840 x 97.200 um (213840 x 97200 database units)
    PASS core outline: 209.088 x 95.040 um, frozen 209.088 x 95.040 um (209088 x 95040 database units)
    PASS utilisation: 49.9% routed (9910 of 19872 um2), 58% at most; 53% at the freeze
    PASS die aspect ratio: 2.200, 2.2:1 within 1%
    PASS core aspect ratio: 2.200, 2.2:1 within 1%
    PASS request queue entries: 24 in the database, HDR_QUEUE_DEPTH 24 in the RTL
    PASS clock-tree cells: 1883, hold buffers: 1520 (3.6% of 42278 cells)
    PASS placed instances before the tree: 41657 with HDR_QUEUE_DEPTH 24, 100.6% of the planned 41398, 90% to 110% at depth 24
    PASS xprop: no unknown control output after reset and no unknown lane data while valid (flits 1, samples 202)
    PASS scan: 8 of 8 chains return the pattern after exactly their length (...)

Hold causes (``build/reports/hold_causes.txt``)::

    hold buffers 1520 in 6_final.odb, by the first pin that each chain serves
        94  SRAM input, driven by logic
       217  logic input from a port
       770  logic input, driven by a flop, other tap
         3  logic input, driven by logic
        21  scan input, driven by a flop, other tap
       162  scan input, driven by a flop, same tap
       253  scan input, driven by a flop, same tap, lane

Power by part (``build/reports/power_parts.txt``, TT, workload)::

    clock network          2015     6.124      3.416   0.1100    9.649
    hold buffers           1520     0.137      0.172   0.0000    0.309
    SRAM macros               8    45.831      0.213   1.0312   47.075
    registers              9695     8.052      1.620   0.0174    9.689
    other logic           29048     3.029      5.194   0.0185    8.241
    sum                   42286    63.173     10.614   1.1770   74.964

The flow's logs
---------------

Clock stage (end of ``cts_repair.log``, placement estimate, SS): lane
registers 214.5 to 217.4 ps, other flops 253.1 to 280.9 ps, SRAM clock pins
262.6 to 272.9 ps, lane clock pins 316.7 to 319.7 ps, skew over flops and
SRAM pins 66.4 ps; the same as release 1.0's clock stage (run cts-9) except
the lane clock pins, 317.7 to 320.3 ps there. The balance delayed 23 taps
(``cts.log``).

ECO stage (``eco.log``): after detailed routing the worst slack was +6.54 ps
setup at SS alone and +0.33 ps hold at FF alone. No setup end was below 6 ps;
three hold ends were below 3 ps, two flavour changes lifted two of them, and
``u_lane1.lane_data[61]`` SI was left at +2.8 ps. 2,059 cells were held;
33,229 cells keep a slower twin. Of the drivers over the stage's 290 ps slew
target, three could not be sped by a twin; its final slew report lists 52
pins of standard cells (up to 315.5 ps) and 448 ``wmask_in`` pins of SRAMs 1
to 7 (0.70 to 3.24 ns), which one tie cell drives (specification, Memories).
At the end, on the final wires at SS: lane registers 212.7 to 221.3 ps and
lane clock pins 320.9 to 322.9 ps.

Two reports on this build, behind two items of the specification, were run
after the release run from the commit that adds them (``make tie-nets`` and
``make two-corner-arcs``, both outside ``make signoff``)::

    tie _62720_ TIEHIx1_ASAP7_75t_L at (59.99, 88.02) um
      net _34056_ from _62720_ (TIEHIx1_ASAP7_75t_L): 512 loads, x 49.52 to 164.31 um, y 60.48 to 94.08 um
        64 pins of each of u_data_buffer.g_sram[0] to [7].u_sram.u_macro
    tie _62721_ TIELOx1_ASAP7_75t_L at (17.28, 2.16) um
      net _34057_ from _62721_ (TIELOx1_ASAP7_75t_L): 8 loads, x 17.28 to 151.90 um, y 1.35 to 25.38 um

    cells: 2 masters, 2462 XNOR2x2_ASAP7_75t_R, 468 XOR2x2_ASAP7_75t_R
    instances with an FF delay that differs: 2930
    smallest FF delay, both corners against FF alone: up to 6.16 ps longer, 5.13 ps on average over the 5223 arcs that differ
    largest FF delay, both corners against FF alone: up to 14.36 ps shorter

(The tie report lists each macro on a line of its own; the eight lines are
folded into one here.)

Stage times
-----------

From the dates of the stage databases and logs, at 8 threads, with nothing
else on the machine until the sign-off command had finished::

    synthesis, floorplan, power grid     18:51 to 18:53     1.5 min
    placement                            18:53 to 18:56     3.5 min
    clock stage (tree, repair, shift)    18:56 to 19:07    10.5 min
    balance                              19:07 to 19:12     5 min
    route (one detailed route)           19:12 to 19:43    31 min
    ECO (flavours)                       19:43 to 19:49     5 min
    stream, pictures, final extraction   19:49 to 19:52     4 min
    hand-off views and their check       19:52 to 19:56     4 min
    sign-off command                     19:56 to 20:09    13 min
    own checks and reports               20:09 to 20:13     4 min

About 1 h 21 min in all, against 1 h 23 min for signoff-9 on the machine of
that run.
