source flow/setup.tcl
source flow/clock.tcl
read_views {slow fast}
set ::clock_tree_built 1
load_stage 5_balance.odb func 0
source flow/parasitics.tcl

# global route
# Signals and clocks use M2 to M7 with pins on M1, and M8 and M9 carry supply alone.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $build_dir/route_congestion.rpt
read_constraints_on_global_routes func
puts "on global routes, before repair"
report_worst_slack -max
report_worst_slack -min
report_clock_sinks

# repair on global routes
# The scan controls are freed for electrical repair, because the functional constraints
# hold them constant while sign-off judges slew on every pin. Hold is repaired in
# functional mode, which also times the scan links, since the scan input's checks do
# not depend on the scan enable. Shift mode's own paths (scan enable trees, chain ends)
# were repaired in the clock stage.
# On release 1.0's placement, the calibrated estimates of the 200 worst endpoints were
# optimistic by 2.5 ps on average (3.1 ps standard deviation) for hold at FF and by
# 1.9 ps (2.8 ps) for setup at SS, against the extracted wires. The margins cover
# about two deviations, and the flavour step after detailed routing takes up the tail.
set setup_margin 8
set hold_margin 10
protect_lane_paths
global_route -start_incremental
# At a 15% slew margin, seven pins ended up to 7.3 ps over the 320 ps limit at FF in
# signoff-7, behind two drivers that no flavour twin could speed up. Release 1.0
# repaired its second global routes at 20%.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
set hold_cells [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
set spare_flops [free_spare_flops]
repair_timing -hold -hold_margin $hold_margin
foreach inst $spare_flops { $inst setDoNotTouch 1 }
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
puts "on global routes, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_sinks
report_check_types -max_slew -max_capacitance -violators
unset_case_analysis [get_ports {scan_en scan_mode}]
puts "scan controls free"
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# antennas
if {[check_antennas]} { repair_antennas -iterations 3 }

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
    -drc_report_iter_step 5 -verbose 1
if {[check_antennas -report_file $build_dir/route_antennas.rpt]} { error "antenna violations after detailed routing" }

# fill
# Rows of SLVT cells need fill of their own flavour, or the filler stops (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
connect_supplies
check_supplies

save_stage 5_route.odb
write_def $build_dir/5_route.def
