Routing of the final clock tree, and the ECO stage
==================================================

The database of run cts-5 was routed with `flow/route.tcl` (6 threads) and
then taken through the ECO stage. Global routing met on its own estimate::

    worst slack max 9.50
    worst slack min 0.87
    clock slow  lane registers     532 pins  insertion  234.8 to  240.9 ps  skew   6.1 ps
    clock slow  other flops       8954 pins  insertion  273.4 to  345.2 ps  skew  71.8 ps
    clock slow  lane clock pins      4 pins  insertion  343.7 to  347.0 ps  skew   3.4 ps

Detailed routing ended clean in 38 minutes. On the flow's extraction the
routed block read -0.5 ps of setup and -5.1 ps of hold, with 36 slew
misses.

The first ECO stage repaired on extracted parasitics, took up the wires of
the nets whose cells were added, resized, moved or removed (151 nets) and
ran detailed routing on the rest of the wiring. On this block and on the
block of route-1 the router then reported thousands of broken nets that the
repair never touched and stopped without a message::

    Error: checkConnectivity break, net _13738_
    [INFO DRT-0179] Init gr pin query.

The ECO stage now takes up every signal wire after the repair and routes the
block again from new global routes, which cost 42 minutes of detailed
routing and ended clean. On the flow's extraction afterwards:

==============================  ====================  ==================
Figure (SS unless named)        routed (before ECO)   after ECO
==============================  ====================  ==================
setup, worst                    -0.5 ps               +17.1 ps
hold, worst (FF)                -5.1 ps               -10.9 ps
lane registers                  \-                    204.2 to 210.9 ps
other flops                     \-                    249.2 to 327.5 ps
SRAM clock pins                 \-                    252.3 to 261.0 ps
lane clock pins                 \-                    306.9 to 311.1 ps
skew, flops and SRAM pins       \-                    123.2 ps
instances without fill          \-                    53,829
utilisation                     \-                    62.5%
==============================  ====================  ==================

Every lane window stayed inside its limits at both corners (D from -4.7 to
20.2 ps). The new routing undid part of the hold repair, which had been made
with 4 ps of margin on the old wires: the worst miss is a scan input
(`chunk[187]$_DFF_P_/SI`) at FF. The ECO stage's hold margin is now 15 ps.

On extracted parasitics the lane registers came 15 ps earlier and the latest
flops 25 ps later than the tree's own estimate, so the skew over flops and
SRAM pins, 73 ps at the tree, is 123 ps on the routed block. Its late end is
the ungated register tree (run cts-6).
