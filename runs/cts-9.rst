Clock stage as committed for signoff-2
======================================

The clock stage of commit 3b829f5 was run on the placement of cts-7 and
cts-8 (6 threads) while the clean run signoff-2 started, to see the tap
balance and the end of the stage before that run reached them. The tree is
legalised before the balance, the last stage of each delay is tuned alone,
and the lanes are tuned by their feed buffers.

Every delayed tap landed within -3.0 and +4.5 ps of its target (266.5 ps,
SRAM taps 254.9 ps), against -7 and +12 ps in cts-8. At the end of the
stage, with placement parasitics::

    clock slow  lane registers     532 pins  insertion  214.5 to  217.4 ps  skew   3.0 ps
    clock slow  other flops       8954 pins  insertion  253.1 to  280.9 ps  skew  27.8 ps
    clock slow  sram clock pins     16 pins  insertion  262.6 to  272.9 ps  skew  10.3 ps
    clock slow  lane clock pins      4 pins  insertion  317.7 to  320.3 ps  skew   2.6 ps
    clock slow  flops and sram pins skew  66.4 ps
    clock fast  flops and sram pins skew  46.1 ps

=============================  ==============  ==============
Figure (placement)             cts-8           cts-9
=============================  ==============  ==============
lane registers, SS             222.4 to 225.4  214.5 to 217.4
other flops, latest, SS        293.0           280.9
lane clock pins, SS            327.2 to 328.9  317.7 to 320.3
skew, flops and SRAM, SS       70.6            66.4
skew, flops and SRAM, FF       38.8            46.1
hold buffers after the tree    5,240           5,173
hold buffers in shift          2,136           2,210
=============================  ==============  ==============

Legalising the tree before the balance kept the latest registers where the
balance left them (280.5 ps at the balance, 280.9 at the end). Every lane
window stayed inside its limits at both corners (D from -8.3 to 19.4 ps at
SS and -5.4 to 8.6 ps at FF). The skew at FF grew by 7 ps, since the delay
stages that balance the near taps shrink more at FF than the spokes do, as
the clock plan review foresaw. The run was stopped after the shift-mode hold
stage; routing and sign-off of this tree are run signoff-2.

Hold buffers by cause
---------------------

The 7,383 hold buffers of the clock stage (functional repair and shift
repair) were traced on this database by ``scripts/hold_causes.tcl``, which
follows each buffer to the pin it serves and back to the cell that drives
it, and finds each register's tap by walking its clock net up::

    4270  scan input, driven by a flop, same tap
      24  scan input, driven by a flop, other tap
      28  scan input, driven by a flop, same tap, lane
    1270  logic input, driven by a flop, other tap
    1107  logic input from a port
     338  flop D, driven by logic
     213  SRAM input, driven by logic
     133  logic input, driven by logic

They are 15% of the about 50,000 instances, over the 5% that needs a cause.
Most (4,322, 59%) serve scan inputs, and nearly all of those sit on a link
between two flops of the same tap. A chain link is a direct wire from one
scan flop's output to the next one's scan input, so it needs the scan input's
hold time, the 8 ps hold uncertainty and the flow's 8 ps margin against a
clock-to-output of about 25 ps at FF, and about 4,300 of the 9,695 links
fall short. The functional repair takes its share of them too, because the
scan input's hold check is timed with ``scan_en`` held low. Stitching by
clock group removed the crossings between groups (24 buffers are left on
them, against 2,728 shift-mode buffers in signoff-1), but it cannot shorten
the links themselves. The next largest causes are paths between taps (1,270)
and the input ports' hold budgets (1,107). The script is a report, run by
hand, and not part of the flow.
