First placement at HDR_QUEUE_DEPTH 16
=====================================

The first integration of the RTL (queue depth 16, the working tree just
before the core units were committed) went through synthesis, floorplan,
power grid, scan insertion and placement on 8 threads in about 10 minutes.
It decided the queue depth and showed that the floorplan and the scan
stitching hold.

Synthesis gave 32,560 cells (21,870 logic cells without buffers, 2,730
buffers, 7,952 flops, 8 macros), 9.6% of them SLVT. The floorplan sized the
core at 53% from that area and 2.2:1, which gave a die of 185.3 x 84.2 um,
smaller than the estimated 190 x 87 um because the block is smaller than the
estimate. Placement ended at 35,407 instances, 2,731 of them taps, and 54.5%
utilisation.

Setup at SS with ideal clocks, 5% OCV and 28 ps uncertainty, from the
placement log::

    worst slack max 30.59
    tns max 0.00
    Startpoint: u_apb_regs.event_q[2]$_SDFF_PN0_
    Endpoint: u_apb_regs.line_count_q[31]$_SDFF_PN0_
                                  30.6   slack (MET)

The worst paths are the 32-bit event counters in the register block. The
lane outputs met with +43 ps, but only with a planned lane-clock latency of
140 ps applied before the tree. Without it they read about -97 ps, because
each lane flop reaches its pin through an inverter (the scan flop has QN only)
and a port buffer. The clock tree has to deliver that offset.

Global route of the previous netlist revision had no overflow, 31% total
usage and 49% on M2.

.. image:: images/place-1.png

What followed: 24 entries synthesise to 38,505 cells, about 740 cells a
step, so the depth was set to 24, the largest accepted, which is still below
the estimate of 49,000 instances. Not checked in this run: timing in shift
mode, hold, and the rebuilt netlist at 24.
