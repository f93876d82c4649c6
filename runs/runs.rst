Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup figures at SS in functional mode. Hold is the worst over the corners
and modes that the run timed, with the corner and mode named where the run
record gives them. Figures are in ps, and a dash means the stage did not
produce the figure.

Up to route-3 the instances are the flow's count without fill, tap cells
included. From signoff-1 on they are the cells that the own design check
counts, which leaves out the tap cells, and the eight macros. Signoff-1
equals route-2, whose 53,829 instances are the 50,958 cells and 8 macros of
signoff-1 and 2,863 tap cells. Utilisation is the flow's figure up to
route-3 and the own design check's (cell and macro area over core area)
from signoff-1 on.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Instances
     - Utilisation
   * - `place-1 <place-1.rst>`_
     - placement (ideal clocks)
     - +30.6
     - 0
     - \-
     - 0 (global route of the previous revision)
     - \-
     - 35,407
     - 54.5%
   * - `place-2 <place-2.rst>`_
     - placement (ideal clocks)
     - +9.1
     - 0
     - \-
     - \-
     - \-
     - 41,398
     - 52.8% (floorplan)
   * - `cts-1 <cts-1.rst>`_
     - clock tree (depth-16 placement)
     - +14.6
     - 0
     - -43.2 (666 endpoints)
     - \-
     - \-
     - \-
     - 59%
   * - `cts-2 <cts-2.rst>`_
     - clock tree, stopped in hold repair (depth 24)
     - +12.0
     - \-
     - -64.8 (6,089 endpoints, before repair)
     - \-
     - \-
     - \-
     - \-
   * - `cts-3 <cts-3.rst>`_
     - clock tree and shift hold (depth 24)
     - +12.0
     - 0
     - -3.2 (5,801 hold buffers, 1,103 more in shift)
     - \-
     - \-
     - 50,511
     - 60%
   * - `route-1 <route-1.rst>`_
     - GDS and full sign-off of cts-3
     - -17.6 (sign-off)
     - -107.6 (flow)
     - -19.2 at SS at the lane pins (sign-off)
     - 0
     - 0
     - 55,890
     - 63.6%
   * - `cts-4 <cts-4.rst>`_
     - clock tree (every tap balanced)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `cts-5 <cts-5.rst>`_
     - clock tree and shift hold
     - +11.9
     - 0
     - -2.8 (6,194 hold buffers, 2,728 more in shift)
     - \-
     - \-
     - \-
     - 60%
   * - `cts-6 <cts-6.rst>`_
     - clock tree, stopped at the tap balance (register taps split)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `route-2 <route-2.rst>`_
     - routing and ECO stage of cts-5 (6 threads)
     - +17.1 (flow)
     - 0
     - -10.9 at FF (flow)
     - 0
     - 0
     - 53,829
     - 62.5%
   * - `signoff-1 <signoff-1.rst>`_
     - ``make signoff`` from a clean checkout: GDS, sign-off in both modes, own checks
     - +8.3 (sign-off)
     - 0
     - -10.9 at FF, 6 endpoints (sign-off)
     - 0
     - 0
     - 50,958 cells and 8 macros
     - 62.1%
   * - `route-3 <route-3.rst>`_
     - ECO stage of route-2 again, 15 ps hold margin, then GDS and sign-off
     - +6.5 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0
     - 54,147
     - 62.7%
   * - `cts-7 <cts-7.rst>`_
     - clock tree with spokes on the fixed outline, stopped at the tap balance (twice)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `cts-8 <cts-8.rst>`_
     - clock tree and shift hold, gate taps driving their gates (8 threads)
     - +15.3 (flow, placement)
     - 0
     - +7.9 (flow, placement)
     - \-
     - \-
     - \-
     - \-
   * - `cts-9 <cts-9.rst>`_
     - clock tree and shift hold as committed for signoff-2 (6 threads)
     - +15.3 (flow, placement)
     - 0
     - +6.1 (flow, placement)
     - \-
     - \-
     - \-
     - \-
   * - `signoff-2 <signoff-2.rst>`_
     - ``make signoff`` from a clean checkout of 8895353: GDS, views, sign-off in both modes, own checks
     - +3.8 (sign-off)
     - 0
     - +1.1 at FF in shift (sign-off)
     - 0
     - 0
     - 48,957 cells and 8 macros
     - 53.1%
   * - `signoff-3 <signoff-3.rst>`_
     - ``make signoff`` from a clean checkout of adc040f: wider mesh, clock balance in the ECO stage; patch wires lost to the ECO stage's extraction
     - +4.1 (sign-off)
     - 0
     - +1.7 at FF (sign-off)
     - 0
     - 26,163 (router), 13,579 (deck)
     - 48,940 cells and 8 macros
     - 53.1%
   * - `signoff-4 <signoff-4.rst>`_
     - ``make signoff`` from a clean checkout of 3889c98: ECO extraction in a separate OpenROAD run, scan enable split, 4 um M9
     - +4.7 (sign-off)
     - 0
     - -0.6 at FF, one endpoint (sign-off)
     - 0
     - 0
     - 49,237 cells and 8 macros
     - 53.3%
   * - `signoff-5 <signoff-5.rst>`_
     - ``make signoff`` at 3f6c952 from signoff-4's stages up to routing: hold repaired again on the ECO stage's new routes
     - +5.2 (sign-off)
     - 0
     - +2.2 at SS on a lane output, +2.4 at FF (sign-off)
     - 0
     - 0
     - 49,326 cells and 8 macros
     - 53.4%
   * - `signoff-6 <signoff-6.rst>`_
     - ``make signoff`` from a clean checkout of 6660718 with an empty ``build/``: release run, equal to signoff-5; record and release runs
     - +5.2 (sign-off)
     - 0
     - +2.2 at SS on a lane output, +2.4 at FF (sign-off)
     - 0
     - 0
     - 49,326 cells and 8 macros
     - 53.4%
   * - `signoff-7 <signoff-7.rst>`_
     - flow of release 1.1 (tree-ordered chains, one detailed route, flavour ECO) on release 1.0's placement: SIGNOFF FAIL (electrical: pin slew; rebuilt and record against release 1.0), own checks pass
     - +3.8 (sign-off)
     - 0
     - +3.7 at SS and FF (sign-off)
     - 0
     - 0
     - 43,259 cells and 8 macros
     - 50.4%
   * - `signoff-8 <signoff-8.rst>`_
     - clean run of the flow of release 1.1 (commit 00480a2): SIGNOFF FAIL only on rebuilt and record against release 1.0; own checks 7 of 8 (utilisation 49.9%, under 50%)
     - +6.46 (sign-off)
     - 0
     - +2.85 at FF (sign-off)
     - 0
     - 0
     - 42,278 cells and 8 macros
     - 49.9%
   * - `signoff-9 <signoff-9.rst>`_
     - clean run of commit 64e5dbb (flow of signoff-8, its views and row): SIGNOFF PASS, record and release runs PASS; own checks 7 of 8 (utilisation 49.9%); own check faults 14 of 14
     - +6.46 (sign-off)
     - 0
     - +2.85 at FF (sign-off)
     - 0
     - 0
     - 42,278 cells and 8 macros
     - 49.9%
   * - `signoff-10 <signoff-10.rst>`_
     - release run of release 1.1 (commit 5bfd2d4: hold repair as one proc, frozen-outline design check): SIGNOFF PASS, record and release runs PASS; own checks 8 of 8; own check faults 16 of 16; repeats signoff-9 exactly
     - +6.46 (sign-off)
     - 0
     - +2.85 at FF (sign-off)
     - 0
     - 0
     - 42,278 cells and 8 macros
     - 49.9%
   * - `eco-1 <eco-1.rst>`_
     - first run of the release 1.2 change on a copy of signoff-10's database: routed, 0 violations after a DRT-1231 round; sign-off 29 passed, rebuilt and record failed (no views and row yet); own checks 8 of 9
     - +6.47 (sign-off)
     - 0
     - +2.85 at FF (sign-off)
     - 0
     - 0
     - 42,338 cells and 8 macros
     - 49.9%
   * - `signoff-11 <signoff-11.rst>`_
     - release run of release 1.2 (commit ab18233): release 1.1 SIGNOFF PASS and own checks 8 of 8, repeating signoff-10; the change 30 passed and record failed (no row), then its record run and both release runs PASS; own checks 9 of 9 on the change; own check faults 17 of 17
     - +6.47 (sign-off)
     - 0
     - +2.85 at FF (sign-off)
     - 0
     - 0
     - 42,338 cells and 8 macros
     - 49.9%
   * - `spares-1 <spares-1.rst>`_
     - clock stage of revision B with 42 spare groups; equiv, rtl, structure, crossings and gatesim passed on the placed netlist; the first clock stage stopped in hold repair (RSZ-3009 on a spare scan input)
     - +13.40 (clock stage estimates)
     - 0
     - +7.15 func, +8.01 shift (estimates)
     - \-
     - \-
     - \-
     - 47% (placement, the flow's figure)
   * - `revb-1 <revb-1.rst>`_
     - first full build of revision B: SIGNOFF FAIL on slack (two lane outputs, -20.0 ps at SS), rebuilt and record; own checks not run
     - -20.0 (sign-off, lane output); +7.10 between registers
     - -22.1
     - +1.22 at SS, lane output (sign-off)
     - 0
     - 0
     - 42,937 cells and 8 macros
     - 50.8%
   * - `revb-2 <revb-2.rst>`_
     - release candidate of release 1.3 (flow of 2053d37): slack passed, rebuilt and record failed against release 1.1's views and row, then update-views, the record run SIGNOFF PASS (29 passed) and the release run SIGNOFF PASS (30 passed); own checks 10 of 10; own check faults 24 of 24
     - +6.63 (sign-off)
     - 0
     - +7.26 at FF (sign-off)
     - 0
     - 0
     - 43,229 cells and 8 macros
     - 50.3%
   * - `signoff-12 <signoff-12.rst>`_
     - release run of release 1.3 (commit fcef16b), every database equal to revb-2's: SIGNOFF PASS (30 passed) with rebuilt and record; own checks 10 of 10; record run PASS (29 passed), views rewritten with the same bytes, release run SIGNOFF PASS (30 passed); own check faults 24 of 24
     - +6.63 (sign-off)
     - 0
     - +7.26 at FF (sign-off)
     - 0
     - 0
     - 43,229 cells and 8 macros
     - 50.3%
   * - `revc-1 <revc-1.rst>`_
     - first run of revision C on release 1.3's database (commit 103b188): 17 nets rerouted, no cell added, removed, resized or moved; SIGNOFF FAIL on record alone (31 passed), then the record run SIGNOFF PASS (31 passed); own checks 11 of 11
     - +6.02 (sign-off)
     - 0
     - +4.61 at FF, shift (sign-off)
     - 0
     - 0
     - 43,229 cells and 8 macros
     - 50.3%
   * - `signoff-13 <signoff-13.rst>`_
     - release run of release 1.4 (commit 36a38d5): release 1.3 rebuilt equal to signoff-12, SIGNOFF PASS (30 passed), own checks 10 of 10; revision C equal to revc-1, SIGNOFF PASS (32 passed) with rebuilt and record, own checks 11 of 11; record run PASS (31 passed, same row), views rewritten with the same bytes, release run SIGNOFF PASS (32 passed)
     - +6.02 (sign-off)
     - 0
     - +4.61 at FF, shift (sign-off)
     - 0
     - 0
     - 43,229 cells and 8 macros
     - 50.3%
   * - `r15-1 <r15-1.rst>`_
     - first build of the aged turn (commit 0e4aff6), stopped in global routing once the review's case led to the one-line limit; clock-stage repair at +12.64 ps setup and +6.74 ps hold (flow, estimated wires)
     - +12.64 (flow)
     - 0
     - +6.74 (flow)
     - -
     - -
     - 38,544 synthesised cells
     - -
   * - `r15-2 <r15-2.rst>`_
     - first full build of release 1.5 (commit 636433c), stopped in the sign-off command: timing passed, equivalence failed on 18 flit registers from the clock stage's chain reorder
     - +7.4 (sign-off)
     - 0
     - +7.1 at FF (sign-off)
     - 0
     - 0
     - 38,445 synthesised cells
     - -
   * - `r15-3 <r15-3.rst>`_
     - build of the scan-order fix (commit 507cc7d) from the clock stage; equivalence passed on its clock-tree database; ended in detailed routing when the session ended
     - +9.88 (flow, global routes)
     - 0
     - +10.02 (flow, global routes)
     - 0
     - -
     - -
     - -
   * - `r15-4 <r15-4.rst>`_
     - full build of release 1.5 (commit fd9ab2b): sign-off passed every check but the views and record, which were then written from it; equivalence passed
     - +7.35 (sign-off)
     - 0
     - +3.68 at FF, shift (sign-off)
     - 0
     - 0
     - 42,866
     - 50.1%
   * - `signoff-14 <signoff-14.rst>`_
     - release run of release 1.5 from a clean clone (flow at commit fd9ab2b, sign-off at 03d998b): SIGNOFF PASS, own checks 10 of 10, databases equal to r15-4's
     - +7.35 (sign-off)
     - 0
     - +3.68 at FF, shift (sign-off)
     - 0
     - 0
     - 42,866
     - 50.1%
