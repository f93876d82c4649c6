Clock tree with every tap balanced to the latest
================================================

Run cts-4 took the split fix of cts-3, fed the lane taps from an SLVT buffer
and balanced every tap other than the lanes to within 15 ps of the latest
tap's mean, instead of only lifting the taps that started before the lanes.
The lane clock pins came inside their limit, but the balance overshot::

    clock slow  lane registers     532 pins  insertion  219.1 to  222.6 ps  skew   3.5 ps
    clock slow  other flops       8954 pins  insertion  259.0 to  325.1 ps  skew  66.1 ps
    clock slow  sram clock pins     16 pins  insertion  299.3 to  306.5 ps  skew   7.3 ps
    clock slow  lane clock pins      4 pins  insertion  325.3 to  327.7 ps  skew   2.4 ps
    clock slow  flops and sram pins skew 106.0 ps

The delay cells were chosen on arrivals read right after each resize, and
those read about 25 ps early, since the estimator still held the old cell's
load on the new output net. The SRAM taps took the largest candidate
(HB4xp67) because none seemed to reach the target, and landed at 300 ps.
Parasitics are now estimated again after every resize, in the tap balance and
in the lane centring. Hold repair added 5,928 buffers. The run was not
routed.
