Flow of release 1.1 through sign-off (signoff-7)
================================================

Signoff-7 is the first run of the flow of release 1.1: scan chains ordered
along the clock tree, input buffers as delay cells, RVT delay cells, the
clock balance and every repair that adds or moves cells on calibrated global
routes, one detailed route, and an ECO stage that changes flavours only. It
is no clean run. Its build began from release 1.0's placement database
(signoff-6) with the RVT library added by a one-off ``read_lef`` and
``write_db``, because a fresh placement gives the same placement: ``make
ci`` in a clean clone of fe4d78b wrote a ``3_place.def`` whose components
equal signoff-6's, and ``synth.v`` and ``scan_chains.txt`` equal byte for
byte. The clock, balance and route stages ran by hand with the scripts of
commit 4a36288 (8 threads, the clock stage at 6). ``make signoff
THREADS=8`` in a clone of b825f99, whose ``build/`` links to that build and
whose stamps were written from its scripts, then ran the ECO stage,
extraction, stream, hand-off views, the sign-off command, the own checks and
the reports. Commit b825f99 differs from 4a36288 only in the ECO stage (the
lane feeds' flavour step).

The sign-off command (``make signoff``, ``-j 8``, 02:59 to 03:35)::

    PASS  lock, size, placement, structure, design, grid, equiv, lvs,
          parasitics, slack, corners, crossings, macros, bench, routing,
          coverage, power, gatesim, ir, drc, mutants, rtl, exceptions,
          clocks, constrained, sdc, goals
    FAIL  rebuilt      0 of 3 items passed
            fail views/yamuna_txll.lef: differs from build/handoff/yamuna_txll.lef
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 28 pins over; worst ndr_message[10]$_DFF_P_/D 0.3426 ns (at most 0.32), input4094/Y 0.3399 ns (at most 0.32)
            fail slew/func/FF: 7 pins over; worst _53792_/C2 0.3273 ns (at most 0.32), _54136_/C1 0.327 ns (at most 0.32)
            (the same in shift)
    FAIL  record       16 of 19 items passed
            fail cell_area_um2: 7762.9, recorded as 8361.8 (within 167)
            fail power_mw: 75.155, recorded as 76.712 (within 1.53)
            fail wire_length_um: 4.5283e+05, recorded as 4.7272e+05 (within 9.45e+03)
    figures: ... cell_area_um2=7762.9 wire_length_um=4.5283e+05 power_mw=75.155
             setup_slack_ns=0.003779 hold_slack_ns=0.003714 ...
    SIGNOFF FAIL yamuna_txll (not signed off): 27 passed; failed: electrical, rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` and ``record`` compare with release 1.0's views and row, which
signoff-7 was meant to change. ``electrical`` is a real failure. The own
checks, run by hand beside the command (``make own-checks
OWN_DIR=build/own_early THREADS=4``, the same targets as in ``make
signoff``)::

    PASS clock SS: insertion 322.5 ps nominal, 347.2 ps late (350 at most), skew 74.3 ps (80 at most), lane clock skew 1.2 ps (100 at most)
    PASS lanes SS: worst setup 417.3 ps and hold 413.7 ps at the pins (410 at least), lane clock skew 1.2 ps (100 at most)
    PASS clock FF: insertion 216.9 ps nominal, 235.5 ps late (350 at most), skew 58.6 ps (80 at most), lane clock skew 2.5 ps (100 at most)
    PASS lanes FF: worst setup 428.3 ps and hold 434.7 ps at the pins (410 at least), lane clock skew 2.5 ps (100 at most)
    PASS slvt share: 8.1% (3516 of 43259 cells), 28% at most
    PASS utilisation: 50.4% (10010 of 19872 um2), 53% within 50 to 58
    PASS clock-tree cells: 1883, hold buffers: 2518 (5.8% of 43259 cells)
    PASS scan: 8 of 8 chains return the pattern after exactly their length
    own checks: 8 passed, 0 failed

The scan check's new order step passed on this build as part of the scan
check. It had failed, as it should, against the placement order on a trial
database at chain 0 position 1.

Hold buffers at their causes
----------------------------

The hold-cause report (``scripts/hold_causes.tcl``, run by hand on release
1.0's final database) gave::

    hold buffers 8566 in 6_final.odb
      5332  scan input, driven by a flop (same tap 4806, of them lanes 526)
      1364  logic input, driven by a flop, other tap
      1149  logic input from a port
       340  flop D, driven by logic
       213  SRAM input, driven by logic
       139  logic input, driven by logic
        29  scan input, driven by a flop, other tap

Scan links. With every hold buffer taken off signoff-6's clock-stage
database, 3,712 of the 9,682 direct scan links missed hold at FF on
placement estimates. A typical one (``chunk[659]`` into ``chunk[141]``,
-15.4 ps) shared only the root buffer between its two clock paths, because
its flops hung on different clock gate copies, so the 5% derate acted on
about 240 ps of clock path each side against 3.6 ps of common-path credit.
On the failing links the capture clock came only 0.5 ps after the launch on
average, so an order by arrival alone would have left 3,590 of them. The
chains are therefore walked along the tree once it is built. On the same
database with the hold buffers taken off, the walk and a new functional hold
repair at 8 ps gave 3,218 hold buffers (HB4xp67 LVT) against 5,171 in that
stage of signoff-6, and 2,945 with the RVT delay cells freed (HB4xp67 RVT).
The scan shift simulation and the order check passed on that database. The
walk shortened the chains from 53.9 to 43.2 mm (cell origins, placement
database).

Input ports. Their hold budget is 0 ps from the mean arrival. Of the port
hold buffers of signoff-7's first clock stage, 701 sat on ``tl_data_line``.
An input buffer whose output misses hold now becomes the slowest RVT HB cell
that keeps 30 ps of setup slack (718 became HB4xp67 RVT), which took the
clock stage's functional hold buffers from 1,928 to 1,189. Shift mode still
added 1,064, nearly all on ``tl_data_line`` into ``line_data``, against
1,087 without the change.

Paths between taps. With the hold buffers of signoff-7's clock stage taken
off, 1,165 endpoints between flops of different taps missed hold at FF, and
1,054 of them had a capture clock later than the launch. Scaled to a tree of
50 ps at SS (59.8 ps on the balanced global routes, 44.4 ps at FF), 302 of
the 1,165 would pass without a buffer. The tree was not tightened, because
the lane clock pins' late insertion leaves little room and 300 buffers are
0.7% of the cells.

The same report on signoff-7's final database (``make reports`` runs it
on every build from now on)::

    hold buffers 2518 in 6_final.odb, by the first pin that each chain serves
        95  SRAM input, driven by logic
        18  flop D from a port
        52  flop D, driven by logic
       386  logic input from a port
      1384  logic input, driven by a flop, other tap
       130  logic input, driven by logic
        26  scan input, driven by a flop, other tap
       179  scan input, driven by a flop, same tap
       248  scan input, driven by a flop, same tap, lane

The clock stage inserted 1,189 hold buffers in functional mode and 1,064 in
shift mode, and the route stage 279 more on global routes at 10 ps (280
endpoints). The ECO stage found no hold miss below 3 ps. The hold buffers
are 2,518 of 43,259 cells, 5.8% against 17.4% in release 1.0, so the
target of 8% is met at the first attempt and the 5% sought is not. What
remains is mostly the paths between taps (1,384), which follow the skew,
and the shift-mode repair of ``tl_data_line`` into ``line_data``, whose
cause in the shift constraints was not found.

Calibration
-----------

The route stage's estimates use layer values fitted to the sign-off
command's extraction of signoff-6 (``scripts/calibrate_parasitics.py``,
generated ``flow/parasitics.tcl``, figures in the specification, section
*Repair margins*). On global routes of signoff-6's final placement, the
calibrated estimate read worst setup at SS +6.11 ps (sign-off +5.15), worst
hold at SS +2.82 ps (+2.21) and at FF +5.08 ps (+2.39). On the 200 worst
endpoints the estimate was optimistic by 2.47 ps on average (3.07 ps
standard deviation, 16.4 ps worst) for hold at FF and by 1.90 ps (2.84 ps,
14.7 ps the other way) for setup at SS. The platform's values gave 2.75
(3.40) and 3.11 (3.36). The route stage repairs hold at 10 ps and setup at
8 ps, and the ECO stage takes up the tail by flavour.

The clock was read late on global routes: the lane registers by 14.7 ps on
average, the 137 clock gates' latest registers by 10.8 ps (-1.8 to +20.0),
and the lane clock pins by 16.8 to 22.0 ps, so the route stage aims the lanes
at 231 ps and the gates at 275 ps. In signoff-7 the lanes came out only
about 10 ps earlier on the detailed routes than on global routes (lanes 1
and 2 233.6 against 223.8 ps, lanes 0 and 3 228.7 against 218.8 ps), so
they were 3 to 8 ps late until the ECO stage moved the feeds of lanes 1 and 2
from RVT to LVT and five lane taps from SLVT to LVT.

Results
-------

Power at TT on the sustained workload, from the sign-off command, split by
``scripts/power_parts.py``. The middle column is a run of the command with
``--only power`` on the ECO stage's database before its power step
(``6_before_power.odb``, 479 s at ``-j 3``); the same run on release 1.0's
database gave 76.712 mW, its figure in signoff-6::

    part            release 1.0   before the power step   signoff-7   (mW)
    clock network         9.592                   9.681       9.658
    hold buffers          1.091                   0.567       0.563
    SRAM macros          47.079                  47.075      47.074
    registers            10.123                  10.010       9.640
    other logic           8.826                   8.785       8.220
    total                76.712                  76.119      75.155
    of it leakage         1.242                   1.242       1.177

The hold buffers saved 0.53 mW and the power step 0.96 mW (0.37 mW in the
registers, 0.57 mW in the other logic, 0.07 mW of it leakage), 1.56 mW or
2.0% in all. The clock network rose by 0.07 mW with the larger clock gates of
the balance. The SRAM macros' clock pins take 47.1 mW of the 75.2 mW, and
no flow step can change that. The power step left 33,028 cells on a slower
twin (31,537 from LVT, 1,491 from SLVT), and 34,762 kit cells are RVT in
the final database. SLVT cells leak 0.131 of the 0.146 mW of standard-cell
leakage.

============================================  ==================  ==================
Figure                                        signoff-6           signoff-7
============================================  ==================  ==================
setup, SS / TT / FF (command)                 +5.2 / +11.5 /      +3.8 / +14.5 /
                                              +15.9 ps            +18.3 ps
hold, worst (command)                         +2.2 ps SS,         +3.7 ps SS and FF
                                              +2.4 ps FF
skew, flops and SRAM pins, SS (own)           71.2 ps             74.3 ps
insertion, nominal / late (own, SS)           323.7 / 347.9 ps    322.5 / 347.2 ps
lane table, setup / hold (own, SS)            415.2 / 412.2 ps    417.3 / 413.7 ps
clock pin slew, TT (command)                  31.1 ps             32.2 ps
pin slew (command)                            302.4 ps, 0 over    342.6 ps, 35 over
IR drop, VDD (command)                        2.13%               2.07%
power at TT (command)                         76.7 mW             75.2 mW
cells / hold buffers (own)                    49,326 / 8,566      43,259 / 2,518
cell area / utilisation                       8,362 um2 / 53.4%   7,763 um2 / 50.4%
wire length / vias (command)                  472,717 um /        452,834 um /
                                              660,041             613,467
router violations / DRC (command)             0 / 0               0 / 0
============================================  ==================  ==================

The worst setup path is the input ``tl_data_line[438]`` into
``line_data[438]``, through two RVT hold cells and the input buffer made an
RVT delay cell (115, 128 and 160 ps at SS). The route and ECO stages time
with SS and FF in one session, where this port budget read about 4.7 ps
looser than with SS alone, so neither repaired it. The slew misses at SS sit
on flops and input buffers that the power step or the clock stage left in
RVT, and those at FF on nets whose drivers no twin could speed up, which the
route stage's repair at a 15% slew margin had left. Commit 46a8000 holds every
pin to 290 ps in the ECO stage and repairs at 20% on global routes; a trial
session on this database made 26 of 27 drivers faster and left the two at
FF.

Stages
------

Taken from the dates of the logs and databases. The runs of this session
shared the machine: a second route stage on the clock stage before the input
buffer change (stopped twice on EST-0104 and then for good) until 00:18, a
parasitics study and a review on 1 to 3 threads, ``make ci`` on 5 threads
from 02:10 to 02:40, and a power run on 3 threads from 02:43::

    clock tree and shift hold (6 threads)    23:47 to 00:10    23 min
    clock balance on global routes           00:18 to 00:30    12 min
    route (repair on global routes, one
      detailed route, fill)                  00:30 to 01:48    78 min
    ECO stage (flavours)                     02:03 to 02:42    39 min
    stream, extraction, pictures             02:42 to 02:51     9 min
    hand-off views and their check           02:51 to 02:59     8 min
    sign-off command                         02:59 to 03:35    36 min

The detailed route took 65 minutes (0th iteration 27,237 violations, then
5,440, 4,677 and down to 0). Against signoff-6 on this machine (route stage
98 and ECO stage 155 minutes) the balance, route and ECO stages took 129
minutes. The ECO stage spends most of its time in the clock and lane reports
of its two-corner session. Against the clean run of release 1.0 that took 39
and 56 minutes for the route and ECO stages on a machine of this kind, no
comparison was made on equal terms.

What failed or went unchecked
-----------------------------

- EST-0104 (inconsistent parasitics state) stopped repair on global routes
  twice, when cells had been resized earlier in the same session; the clock
  balance now runs in a session of its own.
- The resizer estimated the nets of a resized cell from the placement even
  on global routes (lane registers at 214.9 ps against 223.8 ps), so the
  balance now estimates again after each trial.
- The kit's RVT FF tables of XOR2, XNOR2 and HAxp5 carry arcs that the SS
  tables lack (STA-1111 in every two-corner session). The sign-off command
  times one corner at a time.
- In the two-corner sessions of the route and ECO stages the input ports'
  budgets read about 4.7 ps looser than with one corner loaded:
  ``tl_data_line[438]`` into ``line_data[438]`` read +8.5 ps in the ECO
  session and +3.8 ps at SS alone, through three HB4xp67 RVT cells (two hold
  cells and the input buffer, 403 ps in all).
- No thread count other than 8 (6 for the clock stage) was tried.

.. image:: images/signoff-7.png
