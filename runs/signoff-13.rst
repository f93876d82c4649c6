Release run of release 1.4 (signoff-13)
=======================================

Signoff-13 is ``make signoff THREADS=8`` from a clean clone of commit 36a38d5
with an empty ``build/`` (a link to a new folder), from 15:40 to 18:01
(141 min). It rebuilds release 1.3, signs it off with its own checks, then
wires revision C onto release 1.3's final database in ``build/revc`` and
signs that off with its own checks (specification, Revision C). Commit
36a38d5 holds the code of revision C's first run revc-1 with that run's
views and record row.

Every database of release 1.3 equals signoff-12's byte for byte:
``synth.v``, ``3_place.odb``, ``4_tree.odb``, ``4_cts.odb``,
``5_balance.odb``, ``5_route.odb``, ``6_final.odb`` and
``4_scan_chains.txt``. Revision C's ``7_1_metal.odb``, ``7_6_route.odb``,
``6_final.odb``, ``6_final.def`` and layout picture equal revc-1's, and its
extracted parasitics differ only in the date line. The figures below are
therefore revc-1's as well, and ``runs/revc-1.rst`` compares them with
release 1.3's.

.. image:: images/revc-1.png

The picture is ``build/revc/final.png`` of this run, which equals
``images/revc-1.png`` byte for byte.

Stages and times, from the files' dates:

===================================================  ==============================  =========
Stage                                                Output                          Time
===================================================  ==============================  =========
release 1.3 through placement                        ``build/flow/3_place.odb``      5.0 min
clock stage                                          ``4_cts.odb``                   11.4 min
balance and detailed route                           ``5_route.odb``                 39.0 min
flavour step, fill, GDS and extraction               ``6_final.spef``                6.7 min
release 1.3's views, sign-off, own checks, reports                                   28.5 min
revision C's sources, synthesis, candidate taps      ``metal_candidates.txt``         2.3 min
spares wired and the 17 nets routed                  ``build/revc/6_final.odb``      7.2 min
extraction, GDS, picture                             ``build/revc/final.png``        5.1 min
revision C's views, sign-off, own checks                                             35.5 min
===================================================  ==============================  =========

The sign-off command on release 1.3 (``-j 8``)::

    SIGNOFF PASS yamuna_txll: 30 passed; not applicable: frozen, antenna, levels, faults

and on revision C, with ``rebuilt`` against ``views/revc`` and ``record``
against revc-1's row::

    PASS  frozen       10 of 10 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       19 of 19 items passed
    figures: ... cell_area_um2=7755.3 wire_length_um=4.5567e+05 power_mw=75.086 period_ns=0.941 setup_slack_ns=0.006016 hold_slack_ns=0.00461 ...
    SIGNOFF PASS yamuna_txll-revc: 32 passed; not applicable: antenna, levels

The own checks passed 10 of 10 on release 1.3 and 11 of 11 on revision C,
whose ``lane change`` check found 0.0 ps of change against release 1.3's
lane table. ``make signoff`` exited with status 0.

Record, views and release runs
------------------------------

On the same build:

* ``--record`` on revision C: ``SIGNOFF PASS yamuna_txll-revc: 31 passed;
  not applicable: antenna, levels, record``, and ``runs/signoff.csv`` kept
  the same bytes, so revc-1's row stands for this run.
* ``make revc-update-views``: 48 view items pass, and ``views/revc`` was
  written again with the same bytes.
* ``--release`` on revision C: ``SIGNOFF PASS yamuna_txll-revc: 32 passed;
  not applicable: antenna, levels``.
* ``make own-checks-faults``: 24 of 24 fault cases failed as they should.
* ``make integration-doc FLOW_BUILD=build/revc RUN_NAME=signoff-13
  COMMIT=36a38d5``: the pin order, lane table and spare table sections were
  written again from revision C's database with the same contents, and only
  their run and commit changed.

Not run: ``make own-checks-faults`` on revision C's database, for which no
target exists (the own checks' fault cases are run on release 1.3's), and
the Murphi models (``rumur`` is not installed).
