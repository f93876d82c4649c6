source flow/setup.tcl
source flow/clock.tcl
read_views {slow fast}
set ::clock_tree_built 1
read_db $build_dir/5_route.odb
set_cell_rules
set_parasitics_model

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_extracted_constraints func $build_dir/5_route.spef
puts "before the eco"
time_each_corner $build_dir/5_route.odb $build_dir/5_route.spef
protect_lane_paths
puts "before the eco, both corners, lane pins aside"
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

# slew on the new routes
# The new routes run longer than the old wires on some nets, and in route-3 five pins
# at SS ended 1% to 3% over the 320 ps slew limit. Slew and capacitance are therefore
# repaired once more on the new global routes, with a 20% margin for the difference
# between global routes and extracted wires, and the new buffers are routed globally.
# Repair after detailed routing, followed by detailed routing of only the changed nets,
# stopped on a pin that lost its access point (DRT-1231, on a flop's SE pin beside a new
# buffer), so it is done here instead.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion_slew.rpt
check_placement -verbose
connect_supplies
estimate_parasitics -global_routing
puts "after the eco, on global routes, lane pins aside"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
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
