Lane table of run signoff-1
===========================

Written by `scripts/lane_table.tcl` in `make own-checks` and copied here unchanged.

.. list-table:: Lane pins against the own lane clock
   :header-rows: 1

   * - Lane
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Worst setup pin
     - Worst hold pin
     - Lane clock arrival (ps)
   * - 0
     - SS
     - 425.6
     - 423.0
     - ``lane0_data[73]``
     - ``lane0_data[12]``
     - 332.8
   * - 0
     - FF
     - 432.0
     - 439.5
     - ``lane0_data[73]``
     - ``lane0_data[12]``
     - 232.9
   * - 1
     - SS
     - 418.3
     - 425.7
     - ``lane1_data[73]``
     - ``lane1_data[22]``
     - 331.6
   * - 1
     - FF
     - 424.4
     - 441.1
     - ``lane1_data[73]``
     - ``lane1_data[22]``
     - 230.6
   * - 2
     - SS
     - 426.9
     - 422.7
     - ``lane2_data[95]``
     - ``lane2_data[92]``
     - 334.0
   * - 2
     - FF
     - 431.2
     - 440.2
     - ``lane2_data[95]``
     - ``lane2_data[84]``
     - 231.4
   * - 3
     - SS
     - 426.6
     - 421.8
     - ``lane3_data[3]``
     - ``lane3_data[90]``
     - 336.5
   * - 3
     - FF
     - 432.3
     - 437.0
     - ``lane3_data[3]``
     - ``lane3_data[90]``
     - 236.0

.. list-table:: Lane clock skew
   :header-rows: 1

   * - Corner
     - Skew (ps)
     - Limit (ps)
   * - SS
     - 4.0
     - 100
   * - FF
     - 4.7
     - 100

Setup and hold are the times for which every data bit and valid of a lane is
stable before and after the rising edge of its own lane clock at the pins,
each at least 410 ps. Each figure is the output delay of the
constraints plus the slack, so clock uncertainty and the derates are taken
off it. The lane clock arrival is the late arrival of its rising edge at the
pin after the falling edge of ``clk_core`` at its port. The figures come from
6_final.odb with parasitics extracted from its routing.
