First routed block and first full sign-off run
==============================================

The database of run cts-3 (lane clock pins at 373 ps) was routed to learn
what routing, extraction and the sign-off command make of the block before
the clock tree was final (`flow/route.tcl`, then `flow/final.tcl` and the GDS
stream, 8 threads).

.. image:: images/route-1.png
   :width: 100%

Global routing used 34% of M2 to M7 with no overflow, and detailed routing
ended clean after five passes in 35 minutes::

    Total          2380660        819181           34.41%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 587477 um
    [INFO DRT-0267] cpu time = 04:16:13, elapsed time = 00:35:10, memory = 9904.76 (MB), peak = 11623.98 (MB)

Two faults of the flow showed here. `global_connect` skips cells marked do
not touch (ODB-0383), so 584 cells, the clock trunk and taps, the lane delay
cells and the scan split cells among them, had no supply connection. The
supplies are now connected with the marks lifted, and the routing stage
checks every supply pin. The flow's own extraction then read -17.6 ps of
setup against +5.4 ps on global routes, which the new ECO stage repairs.

With the supplies connected, the full sign-off run (`signoff run`, 4 cores,
26 minutes) passed 25 checks, DRC, LVS, equivalence, gate-level simulation,
IR drop and power among them, and failed four:

=============  ==============================================================
Check          Finding
=============  ==============================================================
slack          setup -17.6 ps at SS (14 endpoints); lane output hold -19.2 ps
               at SS on 395 of 579 lane pins, because this tree's lane
               windows sat 40 ps off centre; hold -0.1 ps at FF
clocks         port registers up to 51.1 ps from the mean arrival
               (47.05 allowed), 24 of 752
electrical     57 pins over the 320 ps slew limit at SS
record         no committed row in ``runs/signoff.csv`` yet
=============  ==============================================================

Figures of that run: IR drop 2.83% (3% allowed) at the SRAM pins, 75.4 mW at
TT on the workload, 0 DRC violations, 487,137 um of wire, 55,890 instances
without fill and 63.6% utilisation. The own checks on this database gave a
clock insertion of 369.9 ps at a lane clock pin, after a unit fault in the
clock script (the falling edge was taken in seconds) was fixed, and a skew
of 107.8 ps over flops and SRAM clock pins.
