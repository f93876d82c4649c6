First run of the release 1.2 change (eco-1)
===========================================

Eco-1 is the first run of the change scripts in ``eco/`` on a copy of
signoff-10's ``build/flow`` (release 1.1's final database), at 8 threads,
from 21:41 to 22:19. Its stage scripts were changed during the run, as
described below, and the run was taken up again from the stage that
changed. The scripts as committed in e00aa2e and ab18233 are those of the
last pass of each stage. It decided the setup check in place of a setup
repair, the DRT-1231 rounds of the route stage and the allowance for
rerouted neighbours in the goals.

Netlist stage (``7_1_netlist.odb``, under a minute)::

    new flop u_apb_regs.ctrl_q\[9\]$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_R) beside u_apb_regs.ctrl_q\[0\]$_SDFFE_PN1P_ on clknet_leaf_5_pclk
    new flop u_apb_regs.ctrl_send_q\[9\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) beside u_apb_regs.ctrl_send_q\[0\]$_DFFE_PP_ on clknet_leaf_5_pclk
    new flop u_apb_regs.count_hold_q$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_R) beside ctrl_tx_enable$_SDFFE_PN1P_ on clknet_leaf_20_clock_registers_4_net
    chain 7: u_apb_regs.ctrl_q\[9\]$_SDFFE_PN0P_ between u_apb_regs.ctrl_q\[0\]$_SDFFE_PN1P_ and u_apb_regs.ctrl_send_q\[0\]$_DFFE_PP_
    chain 7: u_apb_regs.ctrl_send_q\[9\]$_DFFE_PP_ between u_apb_regs.ctrl_send_q\[0\]$_DFFE_PP_ and u_apb_regs.ctrl_send_q\[4\]$_SDFFCE_PP0P_
    chain 5: u_apb_regs.count_hold_q$_SDFFE_PN0P_ between ctrl_tx_enable$_SDFFE_PN1P_ and u_scheduler.g_age\[0\].waited\[1\]$_SDFFE_PP0P_
    netlist change: 60 cells copied, 72 instances added in all, 13 removed, 116 nets touched

Placement and hold. The first pass of the placement stage ran
``repair_timing -setup`` with the start design held. On placement estimates
it found 270 endpoints below 0 ps (worst -50.2 ps at ``u_lane3.lane_data[46]``),
none of them on the change, and spent over four minutes in its first
iteration on nets that it was not allowed to touch. It was stopped. The
setup repair was replaced by a check that stops the stage if an endpoint of
the change has less than 50 ps of setup slack. The new endpoints had 394 ps
(``event_q[2]``) and more. The new cells were legalised at most 8.93 um from
their first places (a tie cell). Hold repair in ``func`` inserted one delay
cell, on ``ctrl_q[9]/D`` behind ``apb_pwdata[1]`` (8.7 ps on the estimates
before, 29.3 ps after, margin 10 ps). In ``shift`` it inserted none. The new
and following scan inputs stood between 24.9 and 50.1 ps of hold.

Routing. Global routing routed only the 117 nets without wires (4 s). The
first detailed routing stopped at its first iteration::

    [ERROR DRT-1231] Pin u_req_queue.entry\[466\]$_DFF_P_/SE does not have access point

The flop is not next to any new cell, and its scan enable net
(``scan_split_net_294898``) was not touched. The route stage then gained its
rounds: it destroys the wires of each net named by DRT-1231 and runs the
router again in a session of its own. The second round routed with 0
violations in 8 min 55 s. The first pass of the route stage had also
stopped on a removed cell's name in the list of start placement states,
which it now skips.

Sign-off command on this build (``-j 6``, not a clean build, so not a
release result): 29 checks passed, and ``rebuilt`` and ``record`` failed
because ``views/eco1`` and the configuration's row did not exist yet. The
``frozen`` figures::

    cells_added=73 cells_removed=13 cells_resized=0 cells_moved=0 nets_rerouted=214

Of the 214 nets, 118 were routed by the change: 117 with changed pins (74
of them new, and 43 whose wires were destroyed) and the DRT-1231 net. The
router rerouted 96 more beside them. The goals of the
change were written from the counts in the specification (Release 1.2
change, Predicted change), with an allowance of one rerouted neighbour for
each changed net.

The own checks on this build passed 8 of 9. The design check failed because
it looked for a placement database in ``build/eco1``. The change places no
design anew, so ``eco-own-checks`` now gives it release 1.1's
``3_place.odb``. The lane change check read a largest change of 0.2 ps
(SS, lane 3, early arrival) against signoff-10's lane table, and the scan
shift simulation passed on all 8 chains with chain 5 at 1,356 and chain 7
at 211 flops.

The tie report (``make tie-nets`` with the extracted wires) read the 512
``wmask_in`` pins at 32.5 to 136.4 ps of slew at SS, none over 290 ps, on
eight nets of 64 pins. Release 1.1's database read 448 pins over 290 ps and
up to 3,218 ps in the same report.
