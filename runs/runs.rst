Runs
====

Each row is one run of the flow that decided something. WNS, TNS and hold
are at SS in functional mode, in ps. A dash means the stage did not produce
the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Instances
     - Utilisation
   * - `place-1 <place-1.rst>`_
     - placement (ideal clocks)
     - +30.6
     - 0
     - \-
     - 0 (global route of the previous revision)
     - \-
     - 35,407
     - 54.5%
   * - `place-2 <place-2.rst>`_
     - placement (ideal clocks)
     - +9.1
     - 0
     - \-
     - \-
     - \-
     - 41,398
     - 52.8% (floorplan)
   * - `cts-1 <cts-1.rst>`_
     - clock tree (depth-16 placement)
     - +14.6
     - 0
     - -43.2 (666 endpoints)
     - \-
     - \-
     - \-
     - 59%
   * - `cts-2 <cts-2.rst>`_
     - clock tree, stopped in hold repair (depth 24)
     - +12.0
     - \-
     - -64.8 (6,089 endpoints, before repair)
     - \-
     - \-
     - \-
     - \-
