Release run of release 1.2 (signoff-11)
=======================================

Signoff-11 is ``make signoff THREADS=8`` from a clean clone of commit ab18233
with an empty ``build/`` (a link to a new folder), from 22:42 to 00:57
(2 h 15 min). ``make signoff`` now builds and signs off release 1.1, then
runs the release 1.2 change on release 1.1's final database and signs that
off with ``signoff/yamuna_txll_eco1.toml`` (specification, Release 1.2
change).

Release 1.1 came out as in signoff-10: ``3_place.odb``, ``4_cts.odb``,
``5_route.odb`` and ``6_final.odb`` equal signoff-10's byte for byte, and so
does the layout picture. The change's databases ``7_1_netlist.odb`` to
``7_6_route.odb`` and ``6_final.odb`` equal those of run eco-1 byte for byte,
as do its layout picture and its extracted parasitics (which differ only in
their date line).

.. image:: images/signoff-11.png

The picture shows M4 to M7 of the change's GDS with each of the 73 new cells
outlined by a 3 um square on the outline layer. The new logic lies by the
APB pins on the south edge, and the eight tie cells sit in pairs by the
``wmask_in`` pins of the SRAM row.

Stages and times, from the files' dates:

===================================================  ===========================  =========
Stage                                                Database                     Time
===================================================  ===========================  =========
release 1.1 flow to extraction                       ``build/flow/6_final.spef``  60.7 min
release 1.1 views, sign-off, own checks and reports                               28.2 min
resynthesis of the patched RTL                       ``build/eco1/synth.v``       0.9 min
cones and netlist change                             ``7_1_netlist.odb``          0.3 min
placement, hold in ``func``                          ``7_2``, ``7_3``             1.7 min
hold in ``shift``                                    ``7_4_hold.odb``             1.1 min
global route                                         ``7_5_groute.odb``           3.6 min
detailed route (2 rounds)                            ``7_6_route.odb``            11.8 min
fill                                                 ``6_final.odb``              1.1 min
extraction, GDS, picture                                                          3.7 min
change to GDS in all                                                              24.2 min
===================================================  ===========================  =========

The change ran as in eco-1. The netlist stage copied 60 cells, added 72
instances and removed 13, and touched 116 nets. Legalisation moved no new
cell more than 8.93 um. Hold repair inserted one delay cell in ``func`` (on
``ctrl_q[9]/D``) and none in ``shift``. The 23 and 22 endpoints that each
repair found below its margin on placement estimates lie on held paths of
release 1.1, which sign-off passes on the extracted wires. Global routing
routed the 117 nets with changed pins (74 new, 43 whose wires were
destroyed). The first detailed routing stopped on DRT-1231 at
``u_req_queue.entry[466]/SE``, whose net's wires the stage destroyed, and the
second routed with 0 violations in 9 min 12 s.

The sign-off command in ``make signoff``, release 1.1 (``-j 8``)::

    SIGNOFF PASS yamuna_txll: 30 passed; not applicable: frozen, antenna, levels, faults

and the change (``-j 8``)::

    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for yamuna_txll-eco1: run once with --record, and commit it
    figures: ... synth_cells=38530 ... cell_area_um2=7668.8 wire_length_um=4.5254e+05 power_mw=74.967 ...
    SIGNOFF FAIL yamuna_txll-eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

So ``make signoff`` exited with status 2, on the change's ``record`` check
alone, as planned: the configuration's row is written on the release build.
The own checks passed 8 of 8 on release 1.1 and 9 of 9 on the change, where
the lane change check read 0.2 ps at most (SS, lane 3, early arrival).

Then, on the same build:

- ``signoff run signoff/yamuna_txll.toml --release --out
  build/signoff_release -j 6`` (00:13 to 00:31): ``SIGNOFF PASS
  yamuna_txll: 30 passed; not applicable: frozen, antenna, levels,
  faults``.
- ``signoff run signoff/yamuna_txll_eco1.toml --record --out
  build/signoff_eco_record -j 6`` (00:54 to 01:10): ``SIGNOFF PASS
  yamuna_txll-eco1: 30 passed; not applicable: antenna, levels, faults,
  record``. It added the change's 17 rows to ``runs/signoff.csv`` and left
  release 1.1's as they were.
- ``signoff run signoff/yamuna_txll_eco1.toml --release --out
  build/signoff_eco_release -j 8`` (01:12 to 01:24), with that row: ``SIGNOFF PASS
  yamuna_txll-eco1: 31 passed; not applicable: antenna, levels, faults``.
- ``make update-views`` and ``make eco-update-views``: both view checks
  passed at SS and FF and rewrote ``views/`` and ``views/eco1/`` with the
  same bytes (``git status`` clean), as the ``rebuilt`` checks had found.
- ``make own-checks-faults THREADS=4``: ``own faults: 17 passed, 0 failed``.
  The new case moves lane 3's FF hold in a copy of the lane table by 0.6 ps
  and the lane change check failed on it: ``largest change 0.6 ps (FF lane
  3 hold) against build/own, 0.5 ps at most``.

Figures of the change, worst over both modes, against release 1.1's
(signoff-10, whose figures signoff-11's release 1.1 half repeated):

===================================  ======================  ======================
Figure                               release 1.1             release 1.2
===================================  ======================  ======================
cells, routed                        42,278                  42,338 (73 added, 13 removed, 0 moved)
nets rerouted                                                214
setup, SS (lane output)              +6.46 ps                +6.47 ps
setup, SS between registers          +7.09 ps                +6.88 ps
setup, TT / FF                       +14.6 / +18.9 ps        +14.7 / +18.9 ps
hold, SS / TT / FF                   +5.2 / +8.9 / +2.85 ps  +5.1 / +8.9 / +2.85 ps
hold in shift, SS / FF               +19.8 / +2.85 ps        +19.8 / +2.85 ps
insertion, lane clock pins (SS)      322.9 / 348.3 ps        323.0 / 348.4 ps
skew, flops and SRAM pins (SS / FF)  66.3 / 49.8 ps          66.3 / 49.8 ps
port registers (SS / FF)             15.8 / 21.3 ps          15.9 / 21.4 ps
lane table, setup / hold (SS)        416.5 / 415.2 ps        416.5 / 415.1 ps
lane table, setup / hold (FF)        428.9 / 435.2 ps        428.9 / 435.2 ps
IR drop, VDD / VSS                   2.07 / 1.97%            2.07 / 1.97%
power at TT                          74.964 mW               74.967 mW
cell area, utilisation               7,663 um2, 49.9%        7,669 um2, 49.9%
wire length                          451,739 um              452,539 um
mutants, all / control               29 of 30, 19 of 20      28 of 30 (1 set aside), 19 of 20
coverage, lines / branches           99.0 / 99.1%            99.05 / 99.15%
===================================  ======================  ======================

The register-to-register setup path (``flit_slot[74]`` to ``flit[356]``)
lost 0.21 ps without a changed pin, which is the detailed router's rerouting
of nets beside the change. The mutant draw of the patched RTL has the same
three survivors as release 1.1's (two in the scheduler's header select and
one in an age counter) and placed no mutant in the new logic. The bench
caught the nine faults that were put into the new logic by hand
(specification, Verification of the change).

Not run here: the Murphi models (outside ``make signoff``), and
``make own-checks-faults`` on the change's database, since its fault cases
are written for release 1.1's.
