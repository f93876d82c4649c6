Release run of the flow of release 1.1 (signoff-9)
==================================================

Signoff-9 is ``make signoff THREADS=8`` from a clean clone of commit 64e5dbb
with an empty ``build/`` (a link to a new folder), on a newly started machine
of this kind. Commit 64e5dbb holds the flow of signoff-8 (commit 00480a2)
unchanged, with the views and the ``runs/signoff.csv`` row that signoff-8's
build gave. The run repeated signoff-8 exactly: the same 42,278 cells, the
same figures to the last digit, and views equal to the committed ones.

.. image:: images/signoff-9.png

The sign-off command in ``make signoff`` (``-j 8``)::

    PASS  lock, rebuilt, size, placement, structure, grid, design, equiv,
          lvs, parasitics, electrical, slack, corners, macros, coverage,
          crossings, bench, routing, gatesim, rtl, drc, power, mutants, ir,
          exceptions, clocks, constrained, sdc, goals, record (19 of 19)
    figures: ... cell_area_um2=7663.2 wire_length_um=4.5174e+05 power_mw=74.964
             setup_slack_ns=0.00646 hold_slack_ns=0.002852 ...
    SIGNOFF PASS yamuna_txll: 30 passed; not applicable: frozen, antenna, levels, faults

Then, on the same build:

- ``signoff run signoff/yamuna_txll.toml --record --out build/signoff_record
  -j 6``: ``SIGNOFF PASS yamuna_txll: 29 passed; not applicable: frozen,
  antenna, levels, faults, record``. It wrote ``runs/signoff.csv`` equal to
  the committed file.
- ``signoff run signoff/yamuna_txll.toml --release --out
  build/signoff_release -j 8``: ``SIGNOFF PASS yamuna_txll: 30 passed; not
  applicable: frozen, antenna, levels, faults``.
- The hand-off views written by ``make handoff`` in this run equal those in
  ``views/`` (``rebuilt`` passed in all three runs), so ``make update-views``
  has nothing to change.

The own checks (``make own-checks``) gave ``own checks: 7 passed, 1
failed``, the same lines as signoff-8::

    PASS clock SS: insertion 322.9 ps nominal, 348.3 ps late (350 at most), skew 66.3 ps (80 at most), lane clock skew 2.0 ps (100 at most)
    PASS lanes SS: worst setup 416.5 ps and hold 415.2 ps at the pins (410 at least), lane clock skew 2.0 ps (100 at most)
    PASS clock FF: insertion 218.1 ps nominal, 234.4 ps late (350 at most), skew 49.8 ps (80 at most), lane clock skew 2.3 ps (100 at most)
    PASS lanes FF: worst setup 428.9 ps and hold 435.2 ps at the pins (410 at least), lane clock skew 2.3 ps (100 at most)
    PASS slvt share: 8.3% (3509 of 42278 cells), 28% at most
    FAIL utilisation: 49.9% (9910 of 19872 um2), 53% within 50 to 58
    PASS clock-tree cells: 1883, hold buffers: 1520 (3.6% of 42278 cells)
    PASS scan: 8 of 8 chains return the pattern after exactly their length

The utilisation item stays open: the outline is fixed at RTL freeze and the
power and hold work removed cell area. No cells were added to reach the
floor, and neither the outline nor the window was changed.

Hold causes on the final database (``build/reports/hold_causes.txt``)::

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

Stage times
-----------

From the databases' and logs' times, at 8 threads: placement done 5 min after
the start, clock stage (tree, repair, shift hold) 9 min, balance 6 min, route
stage 31 min (one detailed route, 0 violations, 0 antenna violations), ECO
stage (flavours only) 5 min, extraction, stream and final report 4 min,
hand-off and the sign-off command 23 min, own checks and reports 5 min:
about 1 h 23 min in all. Signoff-8 took 3 h 23 min for the same work on the
machine that was running then; the two machines differ, and this run is the
only figure here for the present one.

Own check faults
----------------

``tests/own_faults.sh`` (what ``make own-checks-faults`` runs) ran on this
build with the build's paths set by hand, since ``make`` would first check the
stage stamps. Its closing line: ``own faults: 14 passed, 0 failed``.
