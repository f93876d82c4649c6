source flow/setup.tcl
source flow/clock.tcl
read_views {slow fast}
set ::clock_tree_built 1
load_stage 4_cts.odb func

# global route
# Signals and clocks use M2 to M7 with pins on M1, and M8 and M9 carry supply alone.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $build_dir/route_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
protect_lane_paths
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100 -setup_margin 5
# The platform bars the HB delay cells with the other xp sizes. Hold repair may use
# them, because a 50 ps hold miss would otherwise take three or four buffers.
unset_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 15
set_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_sinks

# antennas
if {[check_antennas]} { repair_antennas -iterations 3 }

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
    -drc_report_iter_step 5 -verbose 1
if {[check_antennas -report_file $build_dir/route_antennas.rpt]} { error "antenna violations after detailed routing" }
write_def $build_dir/5_route.def

# fill
# Rows of SLVT cells need fill of their own flavour, or the filler stops (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
connect_supplies
check_supplies

save_stage 5_route.odb
