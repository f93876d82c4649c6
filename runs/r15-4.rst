Full build of release 1.5 (r15-4)
=================================

R15-4 is ``make signoff THREADS=8`` in ``build/flow`` at commit fd9ab2b,
started at 06:11. The content stamps of synthesis, floorplan, placement and
the clock stage were those of r15-3 (the RTL and flow scripts have not
changed since commit 507cc7d), so make started at the balance and routing
stage on r15-3's clock-tree database. A clean clone of the same commit,
built from an empty ``build/`` beside it, reached the sign-off command and
was stopped there: its ``synth.v``, ``3_place.odb``, ``4_tree.odb``,
``4_cts.odb``, ``5_balance.odb``, ``5_route.odb``, ``6_final.odb``,
``6_final.def``, ``4_scan_chains.txt`` and ``final.png`` equal r15-4's byte
for byte, its extracted parasitics differ only in the date line, and its GDS
differs only in the dates of the library and structure records.

.. image:: images/r15-4.png

The bench patch of commit 29b4a77 (the aged DRS case in ``starve``) was
applied to ``build/bench`` before the sign-off command started, so the
bench, gate-level and faults groups ran with it.

===================================  ======================  =========
Stage                                Output                  Time
===================================  ======================  =========
balance and detailed route           ``5_route.odb``         100 min
flavour step, fill, GDS, extraction  ``6_final.spef``        15 min
views and their check                ``build/handoff/``      12 min
sign-off command (``-j 8``)                                  43 min
own checks and reports                                       16 min
===================================  ======================  =========

Detailed routing ran beside the clean clone's placement and clock stage
(load about 19 on 15 cores) and ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:23:01, elapsed time = 01:14:19, ...

Global routing had no overflow on any layer (M2 42.1%, M3 40.7% used).

The sign-off command::

    FAIL  equiv        6 of 7 items passed, 414 s
            fail pending/registers: nothing fails under the pending row yamuna_txll:equiv:registers: remove the row
    OPEN  rebuilt      1 of 3 items passed, 2 s
    PASS  slack        36 of 36 items passed, 554 s
    PASS  bench        16 of 16 items passed, 1253 s
    PASS  faults       11 of 11 items passed, 733 s
    OPEN  record       18 of 19 items passed, 0 s
    SIGNOFF FAIL yamuna_txll (not signed off): 28 passed; failed: equiv; open: rebuilt, record; not applicable: frozen, antenna, levels

Equivalence passed on all six compared items, so the scan-order fix holds in
a full build; the seventh item failed only because the pending row for
r15-2's miss was still listed, and the row is removed. ``rebuilt`` found
the LEF equal and both Liberty models different from ``views/`` (release
1.3's), and ``record`` found ``excepted_endpoints`` at 20,622 against 20,614
recorded. Both were listed as pending for this build. ``make update-views``
then wrote ``views/`` from it and a ``--record`` run wrote its row into
``runs/signoff.csv``.

All of the project's own checks passed: clock insertion and skew, lanes,
spares, scan shift (eight chains), four-state run, design check and lane
table.

===================================  ============  ==============  ===========
Figure                               Limit         r15-2           r15-4
===================================  ============  ==============  ===========
setup, SS, func                      0 ps          +7.4            +7.35
hold, worst (output, FF, shift)      0 ps          +7.1            +3.68
equivalence                          equal         18 differ       equal
latest lane register, SS             219.3 ps      219.3           218.5
skew, flops and SRAMs, SS / FF       80 ps         60.6 / 47.6     58.7 / 52.9
lane clock pins, insertion, SS       350 ps        311.3           307.3
lane setup / hold at the pins, SS    410 ps        not run         419.3 / 429.7
IR drop, VDD / VSS                   3%            not run         2.07 / 1.97
power, TT, workload                  reported      not run         74.94 mW
faults                               all caught    8 of 11         11 of 11
standard cells (own design check)    reported      not run         42,866
===================================  ============  ==============  ===========

Hold is worst on the lane outputs in shift mode at FF
(``u_lane1.lane_data[76]`` to ``lane1_data[76]``), and the worst register
hold, +7.49 ps at FF, is a scan path in the data buffer. Sign-off's setup
path is ``flit[144]`` to ``u_lane3.lane_data[125]`` at SS.

Not run on this build: ``make own-checks-faults`` and the Murphi models,
which depend on neither the database nor the bench patch.
