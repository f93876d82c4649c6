First designed clock tree (depth-16 placement)
==============================================

The clock-tree stage (`flow/cts.tcl` with its procedures in
`flow/clock.tcl`) was developed on the depth-16 placement of run place-1,
because it was at hand. Its figures show the structure working; they are to
be repeated on the depth-24 placement.

The tree is the one the specification plans. From the root buffer at the
southwest corner a trunk of BUFx24 runs east to the lane clusters and to the
centre, with double spacing on the trunk nets. The four lane taps drive their
133 registers each directly, as early sinks. The other registers, the large
clock gates (moved to their registers' centroid) and pclk get a tree each
below their taps, the SRAM clock pins are taken off before the tree and get
taps of their own after it, and delay cells then balance the taps at SS.
Each lane clock path gets a delay cell chosen to centre its window.

Clock arrivals at SS, from the stage's report with placement parasitics::

    clock slow  lane registers     532 pins  insertion  209.9 to  215.7 ps  skew   5.8 ps
    clock slow  other flops       7211 pins  insertion  234.3 to  280.1 ps  skew  45.7 ps
    clock slow  sram clock pins     16 pins  insertion  208.7 to  215.9 ps  skew   7.3 ps
    clock slow  lane clock pins      4 pins  insertion  339.5 to  342.7 ps  skew   3.2 ps
    clock slow  flops and sram pins skew  71.4 ps
    lane 3 slow  D   -3.2 to   18.7 ps (window -32.5 to 52.5, centre 10)  inside
    lane 3 fast  D    2.5 to   13.2 ps (window -32.5 to 52.5, centre 10)  inside

The lane registers sit at 216 ps or less (plan: 235), the lane clock pins at
343 ps or less (limit 350), the skew over flops and SRAM clock pins is
71.4 ps (limit 80) and every lane's clock-minus-data arrival lies inside its
window at both corners.

Timing after the tree and repair at SS and FF::

    worst slack max 14.64
    worst slack min -43.21
    [INFO RSZ-0046] Found 3504 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3872 hold buffers.

Setup meets. Hold does not: 3,872 hold buffers left 666 endpoints failing,
worst -43.2 ps. An earlier trial of the same stage, whose SRAM clock pins came
at 300 to 308 ps (92 ps after their neighbours' registers), needed 7,322
hold buffers and stopped at the buffer limit (RSZ-0060), and its lane clock
pins reached 352.5 ps. Taking the SRAM pins to the early taps cut both.

Not checked in this run: the figures with extracted parasitics, shift mode,
and the depth-24 netlist. The hold misses are the next work of the stage.
