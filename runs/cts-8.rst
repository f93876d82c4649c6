Spokes with gate taps driving their gates directly
==================================================

The clock stage of cts-7 was run again on the same placement, 8 threads,
with the east trunk on a root buffer of its own, the root spokes chosen by
distance with gate groups weighted, the balance trying each candidate on
every tap at once, and the clock gate taps driving their gates without a
tree above them. The small gates of a queue stand within about 7 x 5 um, so
the tree above them only added a level: the response queue's registers
moved from 288.0 to 264.2 ps and the request queue's from 267.9 to 246.0 ps.
The lanes came back to 206 to 209 ps with the east trunk off the spokes'
root.

The balance then brought every tap within -7 and +12 ps of 268.2 ps, and
the report at the end of the stage, with placement parasitics, read::

    clock slow  lane registers     532 pins  insertion  222.4 to  225.4 ps  skew   2.9 ps
    clock slow  other flops       8954 pins  insertion  252.8 to  293.0 ps  skew  40.2 ps
    clock slow  lane clock pins      4 pins  insertion  327.2 to  328.9 ps  skew   1.7 ps
    clock slow  flops and sram pins skew  70.6 ps
    clock fast  flops and sram pins skew  38.8 ps

=============================  ==============  ==============
Figure at SS (placement)       at the balance   end of stage
=============================  ==============  ==============
other flops, latest            283.8 ps        293.0 ps
flops and SRAM pins, skew      61.1 ps         70.6 ps
skew at FF                     39.3 ps         38.8 ps
=============================  ==============  ==============

Three faults followed from it. The latest registers (the line registers of
the northeast gate copy) came 9 ps later at the end of the stage than at the
balance, because the tree's buffers were first legalised among the 5,240
hold buffers of the functional repair. A tap of two stages of one cell
overshot by 12 ps (the southwest register region at 280.2 ps for 268.2).
And the lane registers took one delay stage of 15 ps to 222 ps, which puts
the lane clock pins at about 328 ps nominal and, with the 7.7% by which
their late arrival exceeded the nominal in route-3, about 353 ps late.

The stage now legalises the tree before the balance, tunes the last stage
of each delay alone, and holds the lanes at 216 ps by the size and flavour
of their feed buffers instead of a stage.

Hold buffers: 5,240 in the functional repair after the tree (5,031
endpoints), and 2,136 in shift (2,596 endpoints), against 6,194 and 2,728 in
signoff-1. They are 15% of the instances, over the 5% that needs a cause.
The causes were not traced path by path in this run. In shift, 2,596 of the
9,695 chain links missed hold before repair, far more than the few crossings
between groups that a chain now makes, so most of them are links inside a
group: a direct wire from one flop to the next, which needs the 8 ps hold
uncertainty, the 8 ps margin and the leaf skew between the two. The
functional repair is on short register-to-register paths of the same kind,
such as queue entries loaded straight from the ingress registers.
