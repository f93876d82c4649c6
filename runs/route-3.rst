ECO stage with 15 ps of hold margin
===================================

Run signoff-1 missed hold by 10.9 ps at FF on scan inputs, because the ECO
stage repaired hold with 4 ps of margin and then routed the block again. The
stage was run once more on the same routed database (route-2's, 6 threads)
with a hold margin of 15 ps. It added 321 hold buffers where the first had
added 3, and on the flow's extraction afterwards:

==============================  ==================  ==================
Figure (SS unless named)        signoff-1 (4 ps)     route-3 (15 ps)
==============================  ==================  ==================
setup, worst                    +17.1 ps             +26.4 ps
hold, worst (FF)                -10.9 ps             +5.1 ps
other flops                     249.2 to 327.5 ps    249.9 to 318.3 ps
lane clock pins                 306.9 to 311.1 ps    305.9 to 310.2 ps
skew, flops and SRAM pins       123.2 ps             114.4 ps
instances without fill          53,829               54,147
==============================  ==================  ==================

Every lane window stayed inside its limits (D from -4.9 to 18.5 ps). The
margin is kept in the ECO stage. The skew over flops and SRAM pins is still
over its limit, since the stage does not touch the tree.

The block was then streamed and taken through the whole sign-off command (4
cores, 31 minutes) from a checkout of the present flow whose `build/flow`
pointed at this build. Hold now passes at every corner and in both modes,
and the command asked for the hold row of the pending list to be removed::

    fail pending/hold/*/FF: nothing fails under the pending row yamuna_txll:slack:hold/*/FF: remove the row
    fail port_skew/func/SS/clk_core: 0.050478 ns (at most 0.04705), line_data[368]$_DFF_P_/CLK at 0.3183, mean 0.2678; 4 of 752 port registers over
    fail slew/func/SS: 5 pins over; worst flit[141]$_SDFF_PP0_/D 0.3293 ns (at most 0.32), _55120_/Y 0.3238 ns (at most 0.32)
    SIGNOFF FAIL yamuna_txll (not signed off): 25 passed; failed: slack, clocks, record; open: electrical

==========================  ==================  ==================
Sign-off figure             signoff-1 (4 ps)     route-3 (15 ps)
==========================  ==================  ==================
setup slack, SS             +8.3 ps              +6.5 ps
hold slack, worst           -10.9 ps (FF)        +3.2 ps
port skew, SS               59.9 ps (113 over)   50.5 ps (4 over)
clock slew, worst           73.0 ps (TT)         42.5 ps
slew misses                 13 at SS, 11 at FF   5 at SS
IR drop                     2.83%                2.82%
power at TT                 75.0 mW              75.0 mW
DRC violations              0                    0
==========================  ==================  ==================

The record check failed only because that checkout had no row yet; against
the row written from signoff-1 every recorded figure lies within 2% (hold
differs by 14.1 ps, 1.5% of the period). This run was not a clean checkout,
so it stands beside signoff-1 rather than in its place.

Readings of this database for the clock tree
--------------------------------------------

The clock tree plan of the spoke distribution took the figures below from
this run's extracted wires. No report of these readings is kept, so
they cannot be checked again, and only the 7.7% is quoted in another record
(run cts-8).

==============================================  =============================
Figure                                          Value
==============================================  =============================
east trunk, delay of its 111 um stage at SS     about 0.47 ps a um
large clock gates, registers after their tap    164 to 223 ps
lane clock pins after their lane registers      99 to 101 ps (NOR2, centring
                                                pair and output buffer)
``lck0``, nominal and late                      306.6 and 330.2 ps, late 7.7%
                                                over nominal
==============================================  =============================

From the first figure the plan put the far taps, 250 um from the root, at
about 170 ps, and the registers of a register tap, two levels further, at
about 240 ps. It took the worst clock pin slew of the sign-off table above,
42.5 ps, as that of a lane tap driving about 33 register clock pins over
10 um. From the lane clock figures it held the lane registers to 225 ps at
most, with a target of 216 ps, so that the lane clock pins stay within
350 ps late (see *Clock tree history*).
