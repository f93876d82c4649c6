Clock tree inside its limits on placement parasitics
====================================================

Run cts-5 is cts-4 with parasitics estimated after every resize in the tap
balance. Every clock figure of the specification held on placement
parasitics before timing repair::

    latest tap mean 280.0 ps
    delay clock_gates_2    1 x BUFx2_ASAP7_75t_L    mean  275.8 ps (target  275.0)
    delay clock_sram_0     1 x HB2xp67_ASAP7_75t_L  mean  262.0 ps (target  263.4)
    lane delay cells BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
    clock slow  lane registers     532 pins  insertion  219.2 to  222.7 ps  skew   3.5 ps
    clock slow  other flops       8954 pins  insertion  259.1 to  292.5 ps  skew  33.4 ps
    clock slow  sram clock pins     16 pins  insertion  270.1 to  276.5 ps  skew   6.4 ps
    clock slow  lane clock pins      4 pins  insertion  322.6 to  325.0 ps  skew   2.5 ps
    clock slow  flops and sram pins skew  73.3 ps
    lane 2 slow  D   -0.7 to   19.4 ps (window -32.5 to 52.5, centre 10)  inside

Timing repair then added 6,194 hold buffers, and the skew over flops and SRAM
pins rose to 83.2 ps (other flops up to 302.1 ps), over the 80 ps limit.
Setup met with +11.9 ps and hold left -2.8 ps::

    [INFO RSZ-0032] Inserted 6194 hold buffers.
    clock slow  other flops       8954 pins  insertion  259.3 to  302.1 ps  skew  42.8 ps
    clock slow  flops and sram pins skew  83.2 ps

The balance brings the gated groups from 233 to 280 ps with one delay cell
each, so the tree is as late as its slowest tap, the ungated register tap
with 2,545 registers below it (268 to 294 ps). That tap is the next target.

=============================  ===============  ===============  ===============
Figure at SS (placement), ps   cts-3            cts-4            cts-5
=============================  ===============  ===============  ===============
lane registers                 225.5 to 229.0   219.1 to 222.6   219.2 to 222.7
other flops                    236.7 to 297.3   259.0 to 325.1   259.1 to 292.5
SRAM clock pins                274.9 to 281.3   299.3 to 306.5   270.1 to 276.5
lane clock pins                370.4 to 373.0   325.3 to 327.7   322.6 to 325.0
skew, flops and SRAM pins      71.8             106.0            73.3
=============================  ===============  ===============  ===============
