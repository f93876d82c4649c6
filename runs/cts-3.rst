Clock tree with SLVT lane outputs and split scan neighbours
===========================================================

Run cts-3 took the depth-24 placement through the clock-tree stage with three
changes against cts-2: the lane registers, their output inverters and port
buffers in SLVT, four taps for each lane, and a delay cell
(`HB1xp67`) between each lane register and the scan input that it feeds, so
that hold repair has a free net to buffer (`make cts`, 8 threads, about
6 minutes, then the shift-mode hold stage).

Hold repair ran through this time, but the lane clock pins still missed::

    clock slow  lane registers     532 pins  insertion  225.5 to  229.0 ps  skew   3.5 ps
    clock slow  other flops       8954 pins  insertion  236.7 to  297.3 ps  skew  60.6 ps
    clock slow  lane clock pins      4 pins  insertion  370.4 to  373.0 ps  skew   2.6 ps
    [INFO RSZ-0032] Inserted 5801 hold buffers.
    worst slack min -3.15

A path report from a lane register to its pin showed why. The split moved
every load of the register's output behind the delay cell, the lane's output
inverter included, because that inverter carries no module name after
synthesis and the filter looked for one::

    u_lane0.lane_data[64]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)   51.1  386.8 v
    lane_scan_split_925132/Y (HB1xp67_ASAP7_75t_L)          31.6  418.5 v
    _62792_/Y (INVx1_ASAP7_75t_SL)                           10.9  429.4 ^
    output4432/Y (BUFx2_ASAP7_75t_SL)                        26.9  456.4 ^

The data branch was 32 ps longer, so the centring delay in the lane clock
branch grew by as much (HB4xp67 and BUFx2) and the lane clock pins landed at
373 ps. The split now leaves out every cell found by walking back from the
lane pins. Shift-mode hold repair added 1,103 buffers (50,511 instances in
all) and met with +5.1 ps.

The database went on through routing as route-1, to measure routing time,
congestion and the checks on a routed block.
