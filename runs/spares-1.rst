First runs of revision B with spare cells (spares-1)
====================================================

Spares-1 is the first build of revision B in ``build/flow`` at 8 threads,
from 02:35 to 03:45, taken through the clock stage. It ran the RTL of
0dd21bf and the flow of 63906e7 with the changes described below, and it
decided how spare flops are hung on the tree and how hold repair treats
them. Each stage was taken up again from the one that changed.

Placement
---------

The placement stage placed 40 groups on the ``clk_core`` grid and the two
``pclk`` groups before global placement, 630 cells in all::

    spare group 7_4 at 105.624 57.780, 10.5 um from its grid point
    spare group 4_5 at 43.848 83.430, 16.9 um from its grid point
    spare groups on the grid: 40 (13 more than 1 um from their point, 2 dropped beside another group: 6_5 8_5)
    spare group pclk0_0 (pclk) at 23.814 5.670
    spare group pclk1_0 (pclk) at 40.230 12.690

Of the 13 points, 8 moved 0.8 to 2.0 um off a tap cell or the core's edge,
and the five in the SRAM row moved to its south, west or east edge (10.5 to
16.9 um). Points 6_5 and 8_5 fell in the middle of the SRAM row, and their
nearest free spots lay within 10 um of groups already placed. The first
pass stopped in the scan stitch (``ODB-0440``, a null net on
``spare_0_3_dff1/SI``), because a spare flop's QN had no net for the next
flop's scan input. Each spare flop now gets a net of its own on QN.

The sign-off command was then run on the placed database, each check with
its own ``--out`` and a copy of the configuration whose ``files.odb`` names
``build/flow/3_place.odb``:

===========  ==================================================================
Check        Result
===========  ==================================================================
equiv        pass, 6 of 6: 9,736 registers' next states and 575 outputs proved
             equal to the synthesised netlist, with ``scan_en`` at 0
rtl          pass, 6 of 6
structure    pass, 7 of 7 (the 24 listed unread inputs)
crossings    pass, 8 of 8
gatesim      pass, 24 of 24 (12 runs on each netlist)
electrical   not judged: ``extraction found no routed net``
===========  ==================================================================

Equivalence compares the registers that an output can see with ``scan_en``
held at 0, and a spare flop sees only its tied D and is seen by nothing but
the next scan input, so it does not count. The open outputs and constant
inputs of the spare gates pass the structure check. The electrical check
needs routed wires and is judged by the full run. The same checks passed
again on the placement with a tie cell for each SRAM (below).

A TIEHI for each SRAM's ``wmask_in`` pins was added to the placement stage
after this trial, as release 1.2's change had it, and the old tie cell
(``_62779_``) drove nothing else and was removed. Placement then read
+1.57 ps of setup on estimates (release 1.1: +20.81 ps), on
``lane3_data[0]`` against the planned lane clock, which the clock stage
replaces. The worst register path read +28.5 ps.

Clock stage
-----------

The first clock stage hung each spare flop on the register-tap leaf whose
driver lay nearest, and moved a group whose flops had none within 10 um. It
moved 16 of the 40 groups, by up to 25 um, most of them out of the areas of
gated registers, which have no register-tap leaf, and so opened holes in
the grid. A leaf reaches as far as its registers, so the distance now
counts to the leaf's nearest pin, driver or register clock pin, which is
the length of the wire that hangs the flop on it. Six groups then moved,
by 6 to 17 um::

    spare group spare_1_4 moved from 17.0 68.4 to 10.0 71.1, leaf 3.8 um away
    spare group spare_10_3 moved from 153.5 53.3 to 144.5 45.0, leaf 3.5 um away
    spare group spare_0_1 moved from 3.8 23.4 to 5.0 18.5, leaf 4.3 um away
    spare group spare_7_4 moved from 107.0 57.9 to 103.6 53.9, leaf 4.7 um away
    spare group spare_9_4 moved from 137.0 57.9 to 135.0 46.6, leaf 3.3 um away
    spare group spare_5_4 moved from 78.7 57.9 to 72.6 55.8, leaf 3.6 um away

The first functional hold repair stopped::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'line_data\[298\]$_DFF_P_/QN'.

The hold miss was on ``spare_9_4_dff1/SI``, the next flop in its chain. A
delay cell in front of it must be connected to a held pin, which the
resizer refuses. Hold repair now lifts the mark on the spare flops while it
runs and sets it again afterwards, in the clock stage and on the global
routes. It only inserts cells, so the flops themselves stay as they are.

The clock stage then finished. Against release 1.1's clock stage
(signoff-10's build), on placement estimates:

=================================  ==================  ==================
Figure                             release 1.1         spares-1
=================================  ==================  ==================
setup, worst (SS)                  +15.89 ps           +13.40 ps
hold in ``func``, worst            +7.64 ps            +7.15 ps
hold in ``shift``, worst           +8.00 ps            +8.01 ps
hold buffers, ``func`` / shift     1,181 / 5           1,231 / 6
lane registers (SS)                                    214.6 to 217.3 ps
other flops (SS)                   253.1 to 280.9 ps   246.6 to 275.1 ps
skew, flops and SRAM pins (SS)     66.4 ps             60.5 ps
lane clock pins (SS)               316.7 to 319.7 ps   316.3 to 324.0 ps
lane windows D (SS)                1.4 to 19.7 ps      10.9 to 25.2 ps
=================================  ==================  ==================

Every lane window lay inside -32.5 to 52.5 ps at both corners. The latest
lane clock pin came 4.3 ps later than in release 1.1 at this stage, which
the route stage's lane feed sizing and the flavour step take up.
