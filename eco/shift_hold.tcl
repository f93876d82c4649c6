source flow/setup.tcl
source flow/clock.tcl
source eco/common.tcl
read_views {slow fast}
set ::clock_tree_built 1
load_stage 7_3_func.odb shift 0
read_constraints_on_placement shift

# hold in scan shift
# The new scan links and the scan enables of the new flops are timed here with the
# enable free, as in the clock stage of the flow.
protect_lane_paths
hold_start_design
puts "change endpoints before repair in shift mode"
report_change_endpoints
repair_hold_with_delay_cells 10
puts "change endpoints after repair in shift mode"
report_change_endpoints
report_worst_slack -min

save_stage 7_4_hold.odb
