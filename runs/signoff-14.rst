Release run of release 1.5 (signoff-14)
=======================================

Signoff-14 is ``make signoff THREADS=8`` in a clean clone with an empty
``build/`` (a link to a new folder). The flow ran from synthesis to GDS at
commit fd9ab2b from 06:10 to 08:37, and its first sign-off command was
stopped. The clone was then brought to commit 03d998b, which holds r15-4's
views and record row and the bench patch of commit 29b4a77, and ``make
signoff THREADS=8`` was run again from 09:59. Between the two commits no
input of a flow stage changed, so make redid no stage. It applied the new
bench patch, checked the views and ran the sign-off command, the own checks
and the reports.

Every database equals r15-4's byte for byte: ``synth.v``, ``3_place.odb``,
``4_tree.odb``, ``4_cts.odb``, ``5_balance.odb``, ``5_route.odb``,
``6_final.odb``, ``6_final.def``, ``4_scan_chains.txt`` and the picture
(``images/r15-4.png``). The extracted parasitics differ only in the date
line, and the GDS only in the dates of its library and structure records.
The figures are therefore r15-4's (``runs/r15-4.rst``).

The sign-off command (``-j 8``)::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 356 s
    PASS  slack        36 of 36 items passed, 451 s
    PASS  faults       11 of 11 items passed, 824 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yamuna_txll: 30 passed; not applicable: lock, frozen, antenna, levels

The clone has no lock folder beside it, as in CI, so ``lock`` had nothing
to compare; in ``build/flow`` of r15-4 it passed 2 of 2.

A ``--release`` run of its own on the same build, beside it (``-j 6``)::

    SIGNOFF PASS yamuna_txll: 30 passed; not applicable: lock, frozen, antenna, levels

The own checks passed 10 of 10 (``own checks: 10 passed, 0 failed``), and
``make signoff`` exited with status 0 at 11:08.

Not run on this build: ``make own-checks-faults``, the Murphi models and
the integration manual's generated sections, which were written from
r15-4's database, equal to this one.
