Placement at HDR_QUEUE_DEPTH 24
===============================

The committed RTL with the queue depth set to 24 (commit 6f27bb8) went
through synthesis, floorplan, power grid, scan and placement on 4 threads
(`make place FLOW_BUILD=build/flow24 THREADS=4`). This is the placement that
the trial netlist is judged on.

Synthesis gave 38,505 cells (25,428 logic cells without buffers, 3,374
buffers, 9,695 flops, 8 macros). The floorplan sized the core at 53% and
2.2:1: core 194.8 x 88.6 um (17,254 um2), die 199.6 x 90.7 um. Placement
ended at 41,398 instances, 2,863 of them taps, with 4.4% SLVT cells.

Setup at SS with ideal clocks, scan flops and clock gates in, 5% OCV and
28/8 ps uncertainty, from the placement log::

    worst slack max 9.06
    tns max 0.00
    rsp_credit_ge[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  890.18  881.12    9.06 (MET)
    rsp_credit_ge[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  889.10  878.49   10.61 (MET)
    rsp_credit_ge[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  889.91  874.04   15.87 (MET)
    lane0_data[0] (output)                172.50  132.26   40.24 (MET)

The worst path is the scheduler's credit loop: from the registered credit
count update (`u_credit.counted`) through 22 cells to the registered credit
flags of the response channel, 881 ps of a 913 ps budget. It is the one-cycle
loop that the plan fixes. The event counters of the register block, the worst
paths at depth 16, now have more slack than this loop. The lane outputs meet
with the planned lane-clock latency of 140 ps that the clock tree must give.

Global placement reached an estimated routing overflow of 1.87 over 54 tiles
(0.10%) in its routability pass, and the final density target left room for
repair.

.. image:: images/place-2.png

Against the target of the trial netlist (worst setup slack -47 ps or better
after placement), this run gives +9.1 ps. Not run here: shift-mode timing,
hold, global route of this netlist.
