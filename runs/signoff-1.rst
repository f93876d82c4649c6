Full sign-off run from a clean checkout
=======================================

`make signoff THREADS=8` was run in a fresh clone of commit c268db7 with an
empty `build/`, at 15:00. While routing ran, the ECO stage's rewrite (commit
1993012, which changes only `flow/eco.tcl` and the own fault script) was
pulled into the clone, so the ECO stage and everything after it ran from
1993012, and every earlier stage's inputs are the same in both commits. The
run reached GDS, the full sign-off run in both modes and the own checks in
2 hours 34 minutes. Its figures equal those of route-2, made at 6 threads.

.. image:: images/signoff-1.png
   :width: 100%

The command's verdict::

    SIGNOFF FAIL yamuna_txll (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Checks that failed, with the command's own lines:

=============  ==============================================================
Check          Finding
=============  ==============================================================
slack          ``hold/func/FF``: -0.010861 ns, read_data_line[438] to
               chunk[187]/SI; 6 of 20140 endpoints miss (the same in shift)
clocks         ``port_skew/func/SS/clk_core``: 0.059899 ns (at most 0.04705),
               line_data[368]/CLK at 0.3275, mean 0.2676; 113 of 752 port
               registers over (74 at TT, 10 at FF); ``slew/func/TT``:
               72.967 ps (at most 60) at flit[117]/CLK, 3 of 9695 pins
electrical     ``slew/func/SS``: 13 pins over; worst flit[318]/D 0.3915 ns
               (at most 0.32); 11 pins at FF
record         no row in ``runs/signoff.csv`` yet
=============  ==============================================================

The other 25 checks passed, among them DRC (0 violations), LVS, equivalence
of the layout with the RTL, gate-level simulation of the bench, IR drop and
power. Figures of the run:

==========================  ================================================
Figure                      Value
==========================  ================================================
setup slack, SS             +8.3 ps (func), +1259.5 ps (shift)
hold slack                  -10.9 ps at FF, +11.8 ps at SS
clock latency, skew         267.6 ps mean at SS; 123.2 ps over registers
port skew                   59.9 ps at SS (47.05 allowed)
IR drop                     2.83% (19.8 mV) at an SRAM, 3% allowed
power at TT, workload       75.0 mW (SRAMs 47.1 mW, clock 7.5 mW)
instances                   50,958 placed cells and 8 macros
utilisation                 62.5% of a 194.8 x 88.6 um core
wire                        478,336 um, 672,516 vias, 0 router violations
==========================  ================================================

The own checks in the same run (`make own-checks`, extracted parasitics)::

    FAIL clock SS: insertion 327.5 ps (350 at most), skew 123.2 ps (80 at most), lane clock skew 4.0 ps (100 at most)
    FAIL clock FF: insertion 241.6 ps (350 at most), skew 85.8 ps (80 at most), lane clock skew 4.7 ps (100 at most)
    PASS lane table: worst setup 418.3 ps and hold 421.8 ps over both corners (410 at least), lane clock skew 4.7 ps (100 at most)
    PASS slvt share: 9.1% (4648 of 50958 cells), 28% at most
    FAIL utilisation: 62.1% (10707 of 17254 um2), 53% within 50 to 58
    PASS instances: 50966 with HDR_QUEUE_DEPTH 24, 104% of the 49000 estimated
    PASS xprop: no unknown control output after reset and no unknown lane data while valid
    PASS scan: 8 of 8 chains return the pattern after exactly their length

The lane table is in `signoff-1-lanes.rst <signoff-1-lanes.rst>`_.

Causes, as far as the reports show them:

* Hold: the ECO stage repaired hold with 4 ps of margin on the old wires and
  then routed the block again. Its margin is now 15 ps (run route-3).
* Port skew, clock slew and the skew over registers: the ungated register
  tree is 200 ps deep below its tap, so its far leaves come at 327 ps while
  the lane registers come at 204 ps (runs cts-6 and route-2).
* Slew: 13 nets that the new routing made longer than the repair had seen.
* Record: the row was written afterwards by `signoff run --record` on the
  same build and committed.

Hold buffers: 6,194 after the tree, 2,728 in shift, 1,899 on global routes
and 3 in the ECO stage, 10,824 in all, about a fifth of the cells.
