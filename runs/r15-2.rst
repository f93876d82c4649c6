First full build of release 1.5 (r15-2)
=======================================

R15-2 is ``make signoff THREADS=8`` in ``build/flow`` with the RTL of commit
636433c (the aged channels' turn and the one-line limit), from synthesis at
01:19 to the sign-off command's ``lvs`` group at about 03:45, when it was
stopped. It decided the scan-order fix of the following commit.

Synthesis gave 38,445 cells (release 1.3: 38,499). On the global routes
after repair setup read +8.96 ps and hold +9.49 ps, and detailed routing
ended with 0 violations. After the flavour step the flow read +7.33 ps of
setup and +6.56 ps of hold, and the latest lane register sat at 219.3 ps.
The sign-off command's timing passed, worst over modes::

    func SS setup +7.4 ps, hold +18.2 ps; func FF setup +20.1 ps, hold +7.1 ps
    shift SS hold +31.9 ps; shift FF hold +7.1 ps

and so did ``size``, ``structure``, ``placement``, ``design``,
``crossings``, ``grid``, ``parasitics``, ``electrical``, ``corners``,
``slack``, ``macros`` and ``lvs``. Equivalence failed::

    FAIL  equiv        5 of 6 items passed, 403 s
            fail registers: 18 of 9753 registers' next states differ from the synthesised netlist: flit[134], flit[154], flit[174], flit[194], flit[202] and 13 more

Cause
-----

The same check on the earlier databases passed on ``3_place.odb`` and failed
on ``4_tree.odb``, so the clock stage changed the function. In the fan-in of
``flit[134]`` one buffer, ``wire4599``, which placement's repair had put on
the output of ``u_packer.rsp_message[3][6]``, read ``u_packer.rsp_message[0][1]``
after the stage. That flop was the last of its scan chain before the chains
were ordered along the tree, and the buffer drove both the path to the
chain's ``scan_out`` port and functional logic. ``order_scan_chains_by_tree``
walked back from the port to the last flop's net and moved the input of the
buffer nearest the flop to the new last flop, which took the functional
loads with it. The 18 registers are the message bits that this response
bit feeds in the three generic slots. Earlier releases had no such shared
buffer on a chain's end, so their equivalence passed.

Fix
---

The walk now counts the loads of each net on the path from the port and
moves the pin nearest the flop whose buffer drives the scan path alone
(``flow/scan_order.tcl``); the port itself moves when its net has other
loads. The clock stage and every later step run again (r15-3).

Not run: ``drc``, ``gatesim``, ``power``, ``ir``, ``bench`` on the
netlist, ``mutants``, ``faults``, ``record`` and the own checks of this
build, because the build was stopped once the cause was known. ``rebuilt``
failed on both Liberty views, as expected for a new layout, and passed on
the LEF, which equals release 1.3's.
