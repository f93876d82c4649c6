Build of the scan-order fix (r15-3)
===================================

R15-3 is ``make signoff THREADS=8`` in ``build/flow`` at commit 507cc7d, the
scan-order fix, started at 03:53 from the clock stage on r15-2's placement.
It was still in detailed routing at 05:41 (second pass, 4,753 violations
left) when the session ended, so it reached no sign-off.

The clock stage confirmed the fix. The sign-off command's equivalence group
alone, run on its ``4_tree.odb``, passed, where r15-2's failed on the same
database::

    PASS  equiv        6 of 6 items passed, 48 s

and the fan-in of ``flit[134]`` down to registers, listed from the database,
equals the one of ``3_place.odb``. The clock stage's repair read the same
+14.78 ps of setup and +6.90 ps of hold as r15-2, and the repair on the
global routes +9.88 ps and +10.02 ps.

Not run: everything after detailed routing. A full build of the fix, the
view update, the record run and the release run from a clean checkout are
the next steps (``signoff/pending``).
