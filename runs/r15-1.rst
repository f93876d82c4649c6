First build of the aged turn (r15-1)
====================================

R15-1 is ``make signoff THREADS=8`` in ``build/flow`` at commit 0e4aff6, the
aged channels' turn with revision C in the RTL, started from an empty build
at 00:33. It was stopped at 01:19 in the route stage's global routing
(``flow/balance.tcl``), after the review of the turn showed a case that the
turn alone does not bound (*Yamuna-TXLL design review*, row 61). Its RTL then
gained the one-line mask of commit 636433c, and r15-2 started again from
synthesis.

What it showed of the turn's timing, with the flow's own figures::

    cells        38544
    logic        25463 (buffers excluded)
    slvt         4358 (11.3%)
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 1040 hold buffers.
    worst slack max 12.64
    worst slack min 6.74

The clock stage's repair ended at +12.64 ps of setup and +6.74 ps of hold on
estimated wires. Synthesis gave 38,544 cells, 45 more than release 1.3's
38,499.

Not run: routing, extraction, sign-off and the own checks of this RTL.
