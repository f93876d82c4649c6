Designed clock tree on the depth-24 placement
=============================================

The clock-tree stage of run cts-1 was run as it stood at 09:10 on the
depth-24 placement of run place-2 (`make cts FLOW_BUILD=build/flow24
THREADS=4`). It stopped in hold repair, so no database was written.

Clock arrivals at SS, from the stage's report with placement parasitics::

    clock slow  lane registers     532 pins  insertion  229.7 to  237.2 ps  skew   7.4 ps
    clock slow  other flops       8954 pins  insertion  231.6 to  292.8 ps  skew  61.3 ps
    clock slow  sram clock pins     16 pins  insertion  284.9 to  291.9 ps  skew   6.9 ps
    clock slow  lane clock pins      4 pins  insertion  376.0 to  378.5 ps  skew   2.5 ps
    clock slow  flops and sram pins skew  63.1 ps

Every lane window was inside its limits at both corners (clock minus data
from 4.1 to 37.0 ps at SS and 8.0 to 26.7 ps at FF), and setup repair met
(+12.0 ps). The lane clock pins, however, reached 378.5 ps against the limit
of 350: the depth-24 die is 14 um wider than the depth-16 one, and the lane
taps at the end of the east trunk came 14 to 21 ps later than in cts-1,
while the lane clock branch (NOR2, centring delay and port buffer) stayed at
about 141 ps. The branch has to shrink or the east trunk has to be faster.

Hold repair then stopped::

    [INFO RSZ-0046] Found 6089 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -64.809 | -59903.031 | u_apb_regs.flit_count_q[28]$_SDFF_PN0_/SI
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_lane1.lane_data\[1\]$_DFF_P_/QN'.

The worst hold misses are scan-input paths between neighbouring scan flops,
which the stage times with the scan controls free so that shift gets its
hold buffers. The repair tried to buffer a lane register's output, which the
stage protects to keep the lane windows, and failed there. The next run has
to leave the lane paths out of hold repair and give the scan neighbours
their buffers.
