First full build of revision B (revb-1)
=======================================

Revb-1 is ``make signoff THREADS=8`` in ``build/flow`` after spares-1, with
the flow of 63906e7 and the hold repair and leaf rule that spares-1 settled.
Its route stage, flavour step and sign-off run ended at 04:40. Placement and the
clock stage were those of spares-1's last pass. It decided the lane scan
split fix of 2053d37.

Route stage. Global routing had no overflow. On the global routes after
repair setup read +6.86 ps and hold +9.81 ps (release 1.1: +12.74 and
+9.79 ps), and skew over flops and SRAM pins 57.2 ps (59.9 ps). Detailed
routing ended with 0 violations. After the flavour step the flow read
+6.51 ps of setup and +3.73 ps of hold (release 1.1: +6.45 and +2.79 ps).

The sign-off command::

    FAIL  slack        34 of 36 items passed
            fail output_setup/func/SS: -0.020001 ns (at least 0), u_lane3.lane_data[122]$_DFF_P_/QN to lane3_data[122]; 2 of 579 endpoints miss, by 0.02207 ns in all
            fail output_setup/func/TT: -0.004985 ns (at least 0), u_lane3.lane_data[122]$_DFF_P_/QN to lane3_data[122]; 1 of 579 endpoints miss, by 0.004985 ns in all
    FAIL  rebuilt      1 of 3 items passed
    FAIL  record       17 of 19 items passed
    SIGNOFF FAIL yamuna_txll (not signed off): 27 passed; failed: slack, rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` and ``record`` failed as expected, because the committed views
and the recorded figures are release 1.1's. Every other check passed,
``equiv``, ``gatesim``, ``structure``, ``crossings`` and ``electrical``
among them on the netlist with spares. Register setup at SS read +7.10 ps,
hold +3.81 ps at FF, skew 62.2 ps, IR drop 2.08%, power 75.06 mW and mutants
28 of 30 and 19 of 20.

The two lane outputs that missed have a slow register output. The path of
``lane3_data[122]``::

     2    8.9029    0.1049    0.0891    0.3252 v u_lane3.lane_data[122]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     1    0.7975    0.0309    0.0115    0.3367 v _63679_/Y (INVx1_ASAP7_75t_SL)
     1    4.3059    0.0225    0.0306    0.3673 v output4528/Y (BUFx2_ASAP7_75t_SL)

The register ends chain 6, and its QN drove the 70 um scan link to
``scan_out[6]`` through a repair buffer at (174.2, 57.9) besides the port
path. ``lane0_data[9]`` (-2.1 ps) drove the scan input of
``u_lane2.lane_data[1]``, 45 um away. The clock stage is meant to put each
lane register's scan load behind a delay cell of its own (``lane scan
neighbours: 532 loads moved``), but the database held five such cells, in
release 1.1 too. The log showed why::

    [WARNING STA-0363] pin 'u_lane3.lane_data\\[98\\]$_DFF_P_/SI' not found.
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified

The loads were passed to ``get_pins`` as one Tcl list, whose quoting doubled
the escapes in the names, so every name with a bracket was lost and only the
five ``lane_valid`` registers got their cell. Release 1.1 passed because its
chain walk left no lane register with a long scan link on the worst side of
the window. The step now looks up each pin on its own, counts a chain's
``scan_out`` port as a load, and stops if the database does not hold one
cell for each load. On spares-1's placement it then placed all 532.

Not run: the own checks and reports of this build. ``make own-checks``
depends on the final database, which the flow change had made out of date,
so its sub-make started the flow stages again beside the rebuild that had
been started for the fix, in the same ``build/flow``. Both were stopped, the
stage files from placement on were removed, and the rebuild was started
again alone (revb-2).
