Ungated registers split over eight taps (not kept)
==================================================

Routing of cts-3 showed the ungated register tap as the late end of the
tree. Below its single tap at the die's centre the tree builder made five
levels for 2,545 registers spread over the whole die, 200 ps from tap to
flop at SS on extracted parasitics::

    clock_registers/Y (BUFx24_ASAP7_75t_SL)                 26.3  147.5 ^
    clkbuf_3_6_0_clock_registers_net/Y (BUFx16f_ASAP7_75t_SL) 55.0  260.9 ^
    clkbuf_leaf_49_clock_registers_net/Y (BUFx16f_ASAP7_75t_SL) 43.3  332.9 ^
    flit[117]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)           12.1  345.0 ^

Two variants of the clock stage split those registers into four columns of
two rows, each with a tap at its centroid, fed from the nearest trunk point.

In the first, with trunk buffers every 80 um, taps hung on the east trunk as
well, and the lane registers came to 302 to 306 ps (219 in cts-5). In the
second, the east trunk carried the lanes alone and a trunk point fed seven
taps at most. The lane registers then came to 198 ps and the near register
taps to 193 to 215 ps, but the taps fed from the far end of the centre trunk
came late, the gate groups up to 365 ps::

    tap clock_registers_2   318 registers   194.5  195.4  196.4 ps
    tap clock_registers_7   319 registers   312.1  315.9  325.1 ps
    tap clock_gates_0      512 registers   355.3  364.9  373.1 ps
    latest tap mean 364.9 ps

Both were stopped at the tap balance, and the clock stage stays as in cts-5.
The lesson for the next tree is that the far taps need a trunk of their own
with few loads a point, as the lanes have, rather than more taps on one
trunk.
