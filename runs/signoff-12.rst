Release run of release 1.3 (signoff-12)
=======================================

Signoff-12 is ``make signoff THREADS=8`` from a clean clone of commit fcef16b
with an empty ``build/`` (a link to a new folder), from 07:58 to 09:20
(82 min). It builds revision B: release 1.1's RTL with the counter hold, and
the flow with spare cells (specification, Revision B). Commit fcef16b differs
from the flow of release candidate revb-2 (2053d37) only in documents, run
records, the views and record row of revb-2, the spare report's distance
bands, the spare table of the integration manual and the bench runs
(``random`` three times in each of its two runs).

Every database equals revb-2's byte for byte: ``synth.v``, ``3_place.odb``,
``4_tree.odb``, ``4_cts.odb``, ``5_balance.odb``, ``5_route.odb`` and
``6_final.odb``, with ``4_scan_chains.txt`` and the layout picture. The
extracted parasitics differ only in their date line, and ``6_final.gds`` only
in the date fields of its library and structure headers (1,056 bytes, same
size). The figures below are therefore revb-2's as well.

.. image:: images/revb-2.png

The picture is ``build/flow/spares.png`` of this run, which equals
``images/revb-2.png`` byte for byte, so that file serves both records. It
shows M4 to M7 of the GDS with each of the 42 spare groups marked by a 6 um
square.

Stages and times, from the files' dates:

===================================================  ===========================  =========
Stage                                                Database                     Time
===================================================  ===========================  =========
synthesis                                            ``build/flow/synth.v``       0.6 min
floorplan and power grid                             ``2_pdn.odb``                0.7 min
spares, scan and placement                           ``3_place.odb``              3.4 min
clock tree                                           ``4_tree.odb``               7.2 min
rest of the clock stage (hold, spares, scan order)   ``4_cts.odb``                2.9 min
balance on the global routes                         ``5_balance.odb``            5.6 min
detailed route                                       ``5_route.odb``              30.6 min
flavour step, fill and supplies                      ``6_final.odb``              5.1 min
GDS, extraction                                      ``6_final.spef``             1.0 min
views, sign-off, own checks and reports                                           25.2 min
===================================================  ===========================  =========

The sign-off command in ``make signoff`` (``-j 8``)::

    PASS  slack        36 of 36 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  record       19 of 19 items passed
    figures: ... synth_cells=38530 ... cell_area_um2=7755.3 wire_length_um=4.556e+05 power_mw=75.086 period_ns=0.941 setup_slack_ns=0.006626 hold_slack_ns=0.007257 ...
    SIGNOFF PASS yamuna_txll: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` and ``record`` passed against revb-2's committed views and row,
and ``make signoff`` exited with status 0. The own checks passed 10 of 10::

    PASS clock SS: insertion 310.0 ps nominal, 333.0 ps late (350 at most), skew 57.3 ps (80 at most), lane clock skew 1.7 ps (100 at most)
    PASS clock FF: insertion 205.9 ps nominal, 228.5 ps late (350 at most), skew 59.0 ps (80 at most), lane clock skew 2.4 ps (100 at most)
    PASS lane table: worst setup 425.3 ps and hold 428.1 ps over both corners (410 at least), lane clock skew 2.4 ps (100 at most), build/own/lane_table.rst
    PASS spares SS: nearest leaf pin 10.5 um from the clk_core spare flops at most (spare_12_3_dff0) and 1.7 um from the pclk ones (spare_pclk0_0_dff0), 12 at most, leaf drivers 23.7 um at most (spare_0_1_dff0)
    PASS spares FF: clock arrivals of 84 spare flops, latest 212.8 ps late at spare_10_5_dff0 (350 at most), largest skew to a sink of the own clock 49.8 ps at spare_10_5_dff0 (80 at most)
    PASS slvt share: 8.0% (3447 of 43229 cells), 28% at most
    PASS utilisation: 50.3% routed (10003 of 19872 um2), 58% at most; 53% at the freeze
    PASS scan: 8 of 8 chains return the pattern after exactly their length (chain:clock:length 0:clk_core:1366 1:clk_core:1367 2:clk_core:1367 3:clk_core:1366 4:clk_core:1367 5:clk_core:1367 6:clk_core:1367 7:pclk:215)
    own checks: 10 passed, 0 failed

Then, on the same build:

- ``signoff run signoff/yamuna_txll.toml --record --out
  build/signoff_record -j 8`` (09:21 to 09:37): ``SIGNOFF PASS yamuna_txll:
  29 passed; not applicable: frozen, antenna, levels, faults, record``. It
  rewrote ``runs/signoff.csv`` with the same bytes.
- ``make own-checks-faults THREADS=4`` (09:21 to 09:29), beside the record
  run: ``own faults: 24 passed, 0 failed``.
- ``make update-views THREADS=8`` (09:37 to 09:38): both view checks passed
  at SS and FF (48 items) and rewrote ``views/`` with the same bytes
  (``git status`` clean), as ``rebuilt`` had found.
- ``signoff run signoff/yamuna_txll.toml --release --out
  build/signoff_release -j 8`` (09:39 to 09:55): ``SIGNOFF PASS yamuna_txll:
  30 passed; not applicable: frozen, antenna, levels, faults``.
- ``scripts/check_floorplan.tcl``, the CI design check, run by hand with
  openroad on ``build/flow/3_place.odb`` (``make check-floorplan`` would first
  test the placement stage's inputs): every check passed, 88 items, 18 of
  them on the spares.
- ``make integration-doc RUN_NAME=signoff-12 COMMIT=fcef16b THREADS=4``
  (09:39 to 09:41): pin order, lane table and spare table. Only the notice
  lines of the three sections changed, to name this run.

The spare report (``build/own/spares_SS.txt``, the same at FF)::

    42 groups (40 clk_core, 2 pclk), 630 cells, 77.77 um2
    largest distance from a standard cell to its nearest group 47.3 um, input3671 at 117.6 96.0 to spare_8_3
    the same outside the SRAM pin channels and the 8 um lane strip 33.2 um, hold6802 at 203.3 96.0 to spare_12_5
    those 38055 cells by distance to their nearest group: 0 to 15 um 35082 (92.2%), 15 to 20 um 2506 (6.6%), 20 to 25 um 432 (1.1%), over 25 um 35 (0.1%)

Cells beyond 20 um lie along the north and south edges, where the margin
between the edge and the nearest row adds to the grid's 15 um; south of the
SRAM row, where groups 9_4 and 10_3 moved 8 to 11 um south beside a leaf of
the tree; and at the north-east corner (specification, Revision B, Grid and
reach).
The plan's "within about 15 um" holds for 92.2% of the cells, and the rest
is open.

Figures against release 1.2 (signoff-11), worst over both modes:

===================================  ==================================  ==================================
Figure                               release 1.2                         release 1.3
===================================  ==================================  ==================================
cells, routed                        42,338                              43,229
setup, SS (lane output)              +6.47 ps                            +15.29 ps
setup, SS between registers          +6.88 ps                            +6.63 ps
setup, TT / FF                       +14.7 / +18.9 ps                    +18.3 / +20.1 ps
hold, SS / TT / FF                   +5.1 / +8.9 / +2.85 ps              +18.1 / +17.2 / +7.30 ps
hold in shift, SS / FF               +19.8 / +2.85 ps                    +24.4 / +7.26 ps
insertion, lane clock pins (SS)      323.0 / 348.4 ps                    310.0 / 333.0 ps
latest lane register (SS, flow)      221.3 ps                            219.3 ps
skew, flops and SRAM pins (SS / FF)  66.3 / 49.8 ps                      57.3 / 59.0 ps
port registers (SS / FF)             15.9 / 21.4 ps                      13.9 / 17.3 ps
lane table, setup / hold (SS)        416.5 / 415.1 ps                    425.3 / 428.1 ps
lane table, setup / hold (FF)        428.9 / 435.2 ps                    430.1 / 443.0 ps
IR drop, VDD / VSS                   2.07 / 1.97%                        2.08 / 1.98%
power at TT                          74.967 mW                           75.086 mW
cell area, utilisation               7,669 um2, 49.9%                    7,755 um2, 50.3%
wire length                          452,539 um                          455,598 um
spares                                                                   42 groups, 630 cells, 77.8 um2
mutants, all / control               28 of 30 (1 set aside), 19 of 20    28 of 30 (1 set aside), 19 of 20
coverage, lines / branches           99.05 / 99.15%                      99.05 / 99.15%
===================================  ==================================  ==================================

The causes of the three figures that shrank are those of revb-2
(``runs/revb-2.rst``): register setup at SS lost 0.25 ps on another path at
the flavour step's 6.0 ps target; skew at FF grew 9.2 ps because the flavour
step tunes the lane taps at SS alone and took LVT for all sixteen; power rose
0.12 mW with the 630 spares and the 527 new lane scan delay cells.

The mutant draws at commit fcef16b, each ``signoff run
signoff/yamuna_txll.toml --only mutants [--seed N]`` with its own ``--out``
in a clone of that commit:

=======  ================================  ==============================================
Draw     Result                            Survivors
=======  ================================  ==============================================
default  pass, 28 of 30 (1 set aside),     two in the scheduler's header select and, in
         19 of 20 (the same in the         control, bit 7 of an NDR age counter, as in
         release run)                      release 1.2
seed 3   pass, 30 of 30, 19 of 20          in control, bit 7 of an NDR age counter
                                           (``u_scheduler.g_age[2].waited[7]`` stuck at 0),
                                           as with revb-2's bench runs
seed 4   pass, 26 of 30 (2 proved          ``snapshot_arrived`` stuck at 1, an
         equivalent), 19 of 20             ``older_drs`` count bit and ``drs_header_lead[6]``
                                           in the data buffer, the data buffer's reset of
                                           ``read_data_valid``, and in control
                                           ``~ndr_dequeue[0]`` in the scheduler
=======  ================================  ==============================================

With the bench runs of revb-2 the seed 4 draw caught 25 of 30 and failed the
85% bar. The repeats of ``random`` in fcef16b caught its survivor in the
packer (``u_packer.g_slot[3].ndr`` bit 13 stuck at 0), so the draw passes, and
the five survivors above are open: the bench's runs do not reach them, and a
test for them needs a change to the locked bench. No draw put a mutant in the counter hold logic; in the seed 4
and seed 3 draws the ``count_hold`` run caught mutants of the packer.

Not run here: the Murphi models (``rumur`` is not installed on this machine),
and the CI script, which runs on the landing.
