Clock tree history
==================

The clock tree of release 1.0 is the spoke distribution with clock gate
copies and the ECO stage's balance on extracted wires, as the specification
describes it (*Yamuna-TXLL specification*, section *Clock tree plan*). It
took that form over runs cts-1 to signoff-5, and signoff-6 repeated
signoff-5. This record keeps the figures that earlier versions of that
section stated and that later runs replaced, each with the run that gave it.
The runs themselves are in their own records.

One tree below the trunk
------------------------

Up to route-3 a trunk of BUFx24 ran east to the lane clusters and to the
centre of the die, and the tree builder built the tree below a single tap
at the centre for the 2,545 ungated registers. That tree had five levels and
took 200 ps from tap to flop (run cts-6), so its far leaves came at about
327 ps against lane registers at about 205 ps, for 114 to 123 ps of skew (runs
signoff-1 and route-3). Splitting those registers over eight taps on the
same trunk made the far taps later still, because a trunk point that fed
seven taps delivered the far taps 120 ps after the near ones (run cts-6).
The far taps then got trunks of their own with few loads a point, which are
the spokes.

The spoke plan
--------------

The spoke plan was drawn up from readings of route-3's database, which the
record of route-3 lists. They gave the east trunk about 0.47 ps a um at SS,
from which the plan put the far taps at about 170 ps and the registers of a
register tap at about 240 ps, and they put the registers of the large clock
gates 164 to 223 ps after their tap. The
plan described the port as about 190 um from the lane clusters and 250 um by
Manhattan distance from the far corner of the register area, and the grid
cells of the register regions as about 41 x 47 um. On the fixed outline the
east trunk ends 239.5 um from the root and the farthest tap lies 250 um from
it (signoff-6, clock stage log).

The lane registers' limit has had three values.

=========================================  ==========  ===================================
Basis                                      Limit       Source
=========================================  ==========  ===================================
nominal arrival only, lane clock branch    235 ps      *Design review*, row 15
of about 110 ps
late arrival 7.7% over nominal, branch     225 ps      *Design review*, row 17, from the
of 99 to 101 ps                                        route-3 readings
late arrival 7.5% over nominal, branch     219.3 ps    signoff-6 (specification)
of 106.3 ps
=========================================  ==========  ===================================

The 216 ps target has held since the second row. The smallest delay stage
moved the lane registers by 15 ps (run cts-8), so the target is reached by
the size and flavour of the lane feed buffers.

With the 225 ps limit the plan gave these insertions at SS.

====================================  ==============  ==================================  ======================================
Sinks                                 Count           Planned insertion                   Limit
====================================  ==============  ==================================  ======================================
lane registers                        532             214 to 218 ps                       225 ps
other flops and SRAM clock pins       about 8,950     230 to 283 ps                       350 ps, within 80 ps of the earliest
                                      and 16                                              lane register
lane clock pins                       4               317 to 321 ps nominal, 341 to       350 ps late, 100 ps lane to lane
                                                      346 ps late
====================================  ==============  ==================================  ======================================

The register taps were planned with a two-level tree each, and in signoff-6
the tree builder put two or three buffers between tap and register (clock
stage log). The plan took the 42.5 ps clock pin slew of route-3 as that of a
lane tap, and signoff-6 read 31.1 ps at TT. The plan gave the rerouting of
signoff-3, which moved the lane registers 8 ps earlier, as the reason for the
15 ps that the skew plan holds back. In signoff-6 the rerouting moved them
4 ps.

Balance on extracted wires
--------------------------

The first routed spoke tree (run signoff-2) balanced to 66.4 ps of skew on
placement parasitics read 72.3 ps on the global routes and 92.2 ps on the
extracted wires. The request queue's clock gates were the latest sinks, and
the lane registers the earliest. The readings of that build that explain
both, and two trials of the ECO stage's balance on it (commit 0b505db), are
in the record of signoff-2. From them the ECO stage balances in two steps,
first by size on the route stage's extracted wires and then by flavour on
the final wires.

In signoff-3 the first step sized 22 clock gates and left the lane feeds as
they were, for 72.0 ps at SS on the route stage's wires. The rerouting moved
the lane registers 8 ps earlier, to 202.2 ps, the final wires read 81.4 ps,
and the second step put every lane tap on LVT, for 77.1 ps at SS and 63.7 ps
at FF. In signoff-5 the own clock check read 71.2 ps at SS and 57.5 ps at FF,
with the late insertion at the lane clock pins 2.1 ps under the limit.

=========  ====================  =======================  ====================
Run        Skew, SS / FF         Insertion, nominal /     Lane registers, SS
                                 late (SS)
=========  ====================  =======================  ====================
signoff-1  123.2 / 85.8 ps       327.5 ps / not read      204.2 to 210.9 ps
signoff-2  92.2 / 66.8 ps        313.8 / 337.2 ps         204.8 to 211.1 ps
signoff-3  77.1 / 63.7 ps        315.2 / 338.8 ps         not recorded
signoff-4  71.5 / 57.8 ps        323.5 / 347.7 ps         not recorded
signoff-5  71.2 / 57.5 ps        323.7 / 347.9 ps         210.9 to 217.4 ps
signoff-6  71.2 / 57.5 ps        323.7 / 347.9 ps         210.9 to 217.4 ps
=========  ====================  =======================  ====================

Skew and insertion are the own clock check's, and the lane registers are
given as the run records give them.
