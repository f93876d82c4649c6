ECO stage with 15 ps of hold margin
===================================

Run signoff-1 missed hold by 10.9 ps at FF on scan inputs, because the ECO
stage repaired hold with 4 ps of margin and then routed the block again. The
stage was run once more on the same routed database (route-2's, 6 threads)
with a hold margin of 15 ps. It added 321 hold buffers where the first had
added 3, and on the flow's extraction afterwards:

==============================  ==================  ==================
Figure (SS unless named)        signoff-1 (4 ps)     route-3 (15 ps)
==============================  ==================  ==================
setup, worst                    +17.1 ps             +26.4 ps
hold, worst (FF)                -10.9 ps             +5.1 ps
other flops                     249.2 to 327.5 ps    249.9 to 318.3 ps
lane clock pins                 306.9 to 311.1 ps    305.9 to 310.2 ps
skew, flops and SRAM pins       123.2 ps             114.4 ps
instances without fill          53,829               54,147
==============================  ==================  ==================

Every lane window stayed inside its limits (D from -4.9 to 18.5 ps). The
margin is kept in the ECO stage. The skew over flops and SRAM pins is still
over its limit, since the stage does not touch the tree.
