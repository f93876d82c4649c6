source flow/setup.tcl
source flow/clock.tcl
read_views {slow fast}
set ::clock_tree_built 1
load_stage 5_route.odb func

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_route.spef
}
protect_lane_paths
puts "before the eco"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# repair on the routed block
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 3 -skip_pin_swap
unset_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
set_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]
detailed_placement
check_placement -verbose
connect_supplies

# routing again
# Detailed routing on top of the old wires lost the connectivity of thousands of
# untouched nets and then stopped, so every signal wire is taken up and the block is
# routed again from new global routes on the repaired placement.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -verbose -congestion_report_file $build_dir/eco_congestion.rpt
estimate_parasitics -global_routing
puts "after the eco, on global routes"
report_worst_slack -max
report_worst_slack -min
if {[check_antennas]} { repair_antennas -iterations 3 }

# detailed route
detailed_route -output_drc $build_dir/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
if {[check_antennas -report_file $build_dir/eco_antennas.rpt]} { error "antenna violations after the eco" }

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
connect_supplies
check_supplies

save_stage 6_final.odb
write_def $build_dir/6_final.def
