Second full build of revision B (revb-2)
========================================

Revb-2 is ``make signoff THREADS=8`` in ``build/flow`` at commit 2053d37's
flow, with the stage files from placement on removed first, from 05:05 to
06:47. Synthesis, floorplan and power grid were those of spares-1, from the
same inputs. On that build ``make update-views`` rewrote both Liberty views
(the LEF came out unchanged), ``signoff run signoff/yamuna_txll.toml
--record`` wrote the row of ``runs/signoff.csv`` (``SIGNOFF PASS
yamuna_txll: 29 passed``), ``--release`` then passed (``SIGNOFF PASS
yamuna_txll: 30 passed; not applicable: frozen, antenna, levels, faults``),
and ``make own-checks-faults THREADS=4`` passed 24 of 24 cases. It is the
build of release 1.3's release candidate. It is not a clean-checkout build,
so it is not the release run.

.. image:: images/revb-2.png

The picture shows M4 to M7 of the GDS with each of the 42 spare groups
marked by a 6 um square. The groups stand on the staggered grid over the
standard-cell area and at the west, south and east edges of the SRAM row,
six of them moved beside a leaf of the tree, and the two ``pclk`` groups
stand among the APB registers in the south-west.

The lane scan split placed its 532 delay cells::

    lane scan neighbours: 532 loads moved behind HB1xp67_ASAP7_75t_L
    spare groups moved beside a leaf: spare_1_4 spare_10_3 spare_0_1 spare_7_4 spare_9_4 spare_5_4

With the lane registers' scan loads off their outputs, the lane windows at
the end of the clock stage narrowed from 10.9 to 25.2 ps (spares-1) to 4.2
to 11.6 ps at SS, and the centring chose shorter delay cells, so the lane
clock pins came at 307.0 to 309.4 ps against 316.3 to 324.0 ps. On the
global routes after repair setup read +10.28 ps and hold +7.89 ps, with no
overflow. Detailed routing ended with 0 violations. After the flavour step
the flow read +6.57 ps of setup and +9.69 ps of hold.

The sign-off command in ``make signoff`` (``-j 8``)::

    PASS  slack        36 of 36 items passed
    FAIL  rebuilt      1 of 3 items passed
    FAIL  record       18 of 19 items passed
            fail excepted_endpoints: 20614, recorded as 20436 (within 0.02)
    SIGNOFF FAIL yamuna_txll (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` failed on the two Liberty views and ``record`` on one figure,
both against release 1.1's committed files, as expected for a new base
build. The own checks passed 10 of 10::

    PASS clock SS: insertion 310.0 ps nominal, 333.0 ps late (350 at most), skew 57.3 ps (80 at most), lane clock skew 1.7 ps (100 at most)
    PASS lane table: worst setup 425.3 ps and hold 428.1 ps over both corners (410 at least), lane clock skew 2.4 ps (100 at most), build/own/lane_table.rst
    PASS spares SS: nearest leaf pin 10.5 um from the clk_core spare flops at most (spare_12_3_dff0) and 1.7 um from the pclk ones (spare_pclk0_0_dff0), 12 at most, leaf drivers 23.7 um at most (spare_0_1_dff0)
    PASS spares SS: clock arrivals of 84 spare flops, latest 294.4 ps late at spare_3_0_dff0 (350 at most), largest skew to a sink of the own clock 57.1 ps at spare_3_0_dff0 (80 at most)
    PASS scan: 8 of 8 chains return the pattern after exactly their length (chain:clock:length 0:clk_core:1366 1:clk_core:1367 2:clk_core:1367 3:clk_core:1366 4:clk_core:1367 5:clk_core:1367 6:clk_core:1367 7:pclk:215)

The spare report (``build/own/spares_SS.txt``)::

    42 groups (40 clk_core, 2 pclk), 630 cells, 77.77 um2
    largest distance from a standard cell to its nearest group 47.3 um, input3671 at 117.6 96.0 to spare_8_3
    the same outside the SRAM pin channels and the 8 um lane strip 33.2 um, hold6802 at 203.3 96.0 to spare_12_5

The reach falls short of the plan's 15 um at the edges of the grid. Its
last row lies 12.5 um below the north edge, and the grid stops at the last
point inside the core, so the north-east corner beside the lane strip has
no point of its own (33.2 um). The 47.3 um is an input buffer of the north
pins over the SRAM row, which no group can reach from outside the row.
Points past the core's edge, moved to the nearest free spot, would close
the corner.

Figures against release 1.2 (signoff-11), worst over both modes:

===================================  ======================  ======================
Figure                               release 1.2             revb-2
===================================  ======================  ======================
cells, routed                        42,338                  43,229
setup, SS (lane output)              +6.47 ps                +15.29 ps
setup, SS between registers          +6.88 ps                +6.63 ps
setup, TT / FF                       +14.7 / +18.9 ps        +18.3 / +20.1 ps
hold, SS / TT / FF                   +5.1 / +8.9 / +2.85 ps  +18.1 / +17.2 / +7.30 ps
hold in shift, SS / FF               +19.8 / +2.85 ps        +24.4 / +7.26 ps
insertion, lane clock pins (SS)      323.0 / 348.4 ps        310.0 / 333.0 ps
latest lane register (SS, flow)      221.3 ps                219.3 ps
skew, flops and SRAM pins (SS / FF)  66.3 / 49.8 ps          57.3 / 59.0 ps
port registers (SS / FF)             15.9 / 21.4 ps          13.9 / 17.3 ps
lane table, setup / hold (SS)        416.5 / 415.1 ps        425.3 / 428.1 ps
lane table, setup / hold (FF)        428.9 / 435.2 ps        430.1 / 443.0 ps
IR drop, VDD / VSS                   2.07 / 1.97%            2.08 / 1.98%
power at TT                          74.967 mW               75.086 mW
cell area, utilisation               7,669 um2, 49.9%        7,755 um2, 50.3%
wire length                          452,539 um              455,598 um
hold buffers                                                 1,348
mutants, all / control               28 of 30, 19 of 20      28 of 30 (1 set aside), 19 of 20
coverage, lines / branches           99.05 / 99.15%          99.05 / 99.15%
===================================  ======================  ======================

Release 1.1's hold buffers were 1,520. The lane outputs, FF hold and late
insertion, release 1.2's three thinnest margins, all grew. The lane
registers' scan links now run through their delay cells, which carry the
hold that the links lacked, and the lane clock pins came 15 ps earlier with
the shorter centring cells. The latest lane register lies at the derived
219.3 ps (flow's final stage log), no longer past it.

Three figures shrank. Register setup at SS lost 0.25 ps, on another path
(``u_scheduler.available[4]`` to ``u_scheduler.owed[1]``, in release 1.2
``flit_slot[74]`` to ``flit[356]``). The flavour step holds setup to its
6.0 ps target in both builds, so the worst register path lands a fraction
above it wherever the placement puts it. The skew at FF grew by 9.2 ps: the
latest flop came as before (205.9 against 205.5 ps) and the earliest lane
register 8.6 ps earlier (147.0 against 155.6 ps). The flavour step tunes
the lane taps at SS alone, and here it took LVT for all sixteen of them
where release 1.2 kept SLVT. Power rose by 0.12 mW with 891 more cells: the
630 spares, whose 84 flops load the clock tree, and the 527 new delay cells,
which switch with the lane registers' outputs.

The mutant draw has release 1.2's three survivors (two in the scheduler's
header select, one in an age counter) and again put no mutant in the
counter hold logic. Two further draws were run on this build with
``signoff run signoff/yamuna_txll.toml --only mutants --seed N``, each with
its own ``--out``:

====  ===========================  =================================================
Seed  Result                       Survivors
====  ===========================  =================================================
3     pass, 2 of 2 items           one in control, an age counter bit of the scheduler
                                   (``u_scheduler.g_age[2].waited[7]`` stuck at 0)
4     fail: all 25 of 30 (83.3%,   ``u_packer.g_slot[3].ndr`` bit 13, ``snapshot_arrived``
      85% at least), control       stuck at 1, an ``older_drs`` count bit and
      passed                       ``drs_header_lead[6]`` in the data buffer, the
                                   data buffer's reset of ``read_data_valid``, and in
                                   control ``~ndr_dequeue[0]`` in the scheduler
====  ===========================  =================================================

Neither draw put a mutant in the counter hold logic either. The closest,
``apb_pwdata[11]`` stuck at 1 in the ``CTRL`` write that also loads the hold
bit (seed 3), was caught by ``core_reset``. The seed 4 draw misses the bar:
its six survivors are weaknesses of the bench. The bench is locked, so a
new test would go into an extra bench, which counts outside the release
bars only, and they are listed as open.

A local ``.ci/run`` on a clean clone of commit 88ae570 with an empty
``build/`` passed (``ci: 10 passed, 0 failed``), and its ``synth.v`` and
``3_place.odb`` equal revb-2's byte for byte.

Not run here: the Murphi models, and a clean-checkout build to GDS, which
is the release run.
