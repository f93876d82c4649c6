source flow/setup.tcl
source flow/clock.tcl
source flow/hold.tcl
read_views {slow fast}
set ::clock_tree_built 1
load_stage 4_tree.odb func 0
read_constraints_on_placement func

# timing repair at both corners
# The moved clock gates lengthen their enable nets, and scan_en reaches every register,
# so electrical repair runs first with the scan controls freed, as in placement.
protect_lane_paths
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100 -setup_margin 10
slow_input_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} 30.0
estimate_parasitics -placement
repair_hold_with_delay_cells 8

# reports
report_clock_sinks
report_lane_windows
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 4_cts.odb
