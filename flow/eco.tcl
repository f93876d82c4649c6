source flow/setup.tcl
source flow/clock.tcl
source flow/scan_enable.tcl
source flow/flavour.tcl
read_views {slow fast}
set ::clock_tree_built 1
read_db $build_dir/5_route.odb
set_cell_rules
set_parasitics_model

# extracted parasitics
# extract_parasitics drops the router's patch wires from the database it runs in, which
# in signoff-3 left 11,812 V1 enclosure and 8,800 corner spacing errors and four M2
# shapes out of the GDS, so the extraction runs in a session of its own.
exec openroad -no_init -no_splash -threads $threads -exit /dev/stdin << [join [list \
    "source flow/setup.tcl" \
    "read_views slow" \
    "read_db $build_dir/5_route.odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
    "write_spef $build_dir/5_route.spef"] "\n"] >@stdout 2>@1
read_extracted_constraints func $build_dir/5_route.spef
puts "after detailed routing"
time_each_corner $build_dir/5_route.odb $build_dir/5_route.spef
protect_lane_paths
puts "after detailed routing, both corners, lane pins aside"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_clock_sinks
report_lane_windows

# clock balance by flavour
# The detailed routes move the clock by a few ps from the global routes that the route
# stage balanced on, so the lane feeds, then the lane taps and the late clock gates
# take the twin of their cell that brings them back.
tune_lane_feeds_flavour slow 216.0
tune_lane_taps_flavour slow 216.0
trim_late_clock_gates slow 277.0 flavour
puts "clock after the flavour changes"
report_clock_sinks
report_lane_windows

# setup and hold by flavour
# The targets keep about 1 ps above the specification's 5 ps of setup and the release's
# 2 ps of hold.
repair_by_flavour setup 6.0 3.0
repair_by_flavour hold 3.0 6.0

# power by flavour
# The database before this step is kept, so that the sign-off command's power can be
# compared with and without it.
write_db $build_dir/6_before_power.odb
# RVT leaks less and switches less charge than LVT. Logic with 150 ps of setup slack at
# SS moves to it, and the paths that end below 6 ps take their instances back.
# In signoff-7 the sign-off command found 28 pins at SS up to 22.6 ps over the 320 ps
# slew limit after this step had held them to 320 ps on the flow's extraction, so the
# step and the slew repair after it hold every pin to 290 ps.
set_max_transition 290 [current_design]
recover_power_by_flavour 150.0 6.0
repair_slew_by_flavour 3.0
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

save_stage 6_final.odb
write_def $build_dir/6_final.def
