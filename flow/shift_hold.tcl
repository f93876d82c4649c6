source flow/setup.tcl
source flow/clock.tcl
read_views {slow fast}
set ::clock_tree_built 1
load_stage 4_cts.odb shift 0
read_constraints_on_placement shift

# hold in scan shift
# scan_en is free in shift, so its tree to every scan enable and the chains between
# the clock groups get their hold repair here, with the functional repair already done.
protect_lane_paths
repair_hold_with_delay_cells 8

report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end

save_stage 4_cts.odb
