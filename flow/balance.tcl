source flow/setup.tcl
source flow/clock.tcl
read_views {slow fast}
set ::clock_tree_built 1
load_stage 4_cts.odb func 0
source flow/parasitics.tcl

# global route for the balance
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $build_dir/balance_congestion.rpt
read_constraints_on_global_routes func
set parasitics_source global_routing
report_clock_sinks

# clock balance by buffer size
# The block is detail-routed once, so the lanes' feed buffers and the latest clock gates
# are sized here on the global routes, ahead of timing repair. On the final wires the
# lanes aim at 216 ps, inside the specification's clock tree plan, and no register
# should come after 277 ps. On release 1.0's placement the calibrated global routes put
# the lane registers 14.7 ps later than the sign-off extraction, and the request queue's
# registers, the latest on final wires, up to 1.8 ps earlier, so the targets here are
# 231 ps and 275 ps. The flavour step after detailed routing corrects what remains.
tune_lane_feeds slow 231.0 [concat $lane_feed_cells BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R]
trim_late_clock_gates slow 275.0 $clock_gate_cells

report_clock_sinks

# The resized cells are legalised, and the route stage starts a session of its own on
# them, because repair on global routes refuses parasitics of cells changed before it
# starts (EST-0104).
detailed_placement
check_placement -verbose
connect_supplies
save_stage 5_balance.odb

