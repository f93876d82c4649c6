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
unset_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8
set_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end

save_stage 4_cts.odb
