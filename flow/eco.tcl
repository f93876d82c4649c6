source flow/setup.tcl
source flow/clock.tcl
source flow/scan_enable.tcl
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

# clock balance on the extracted wires
# The lanes' feed buffers and the latest clock gates are sized on the route stage's
# extracted wires ahead of timing repair, so that repair and hold repair see the clock
# as it will stay. The lanes aim at 216 ps, inside the 235 ps that the specification's
# clock tree plan allows them, since the rerouting below has moved them by several ps
# (6 ps earlier in signoff-2, through the coupling on the east trunk). Gates whose
# registers come after 277 ps are sized, so that every register lies within about
# 65 ps of the lanes' earliest.
tune_lane_feeds slow 216.0 [concat $lane_feed_cells BUFx6f_ASAP7_75t_L]
trim_late_clock_gates slow 277.0 $clock_gate_cells
report_clock_sinks

# repair on the routed block
remove_fillers
# The scan enable trees' widest nets are split ahead of the reroute (see
# split_scan_enable_nets): 40 loads at most on each, behind a BUFx6f at each group's
# centre. On signoff-3's route-stage database this split 147 tree nets with 302 buffers.
puts "scan enable buffers added: [split_scan_enable_nets 40 BUFx6f_ASAP7_75t_L]"
# The functional constraints hold scan_en and scan_mode at 0, and repair_design leaves a
# constant net alone, while sign-off judges slew on every pin. Their trees are repaired
# with the case analysis taken off, as in the earlier stages (signoff-2 had 33 scan
# enable pins at FF up to 334.9 ps after this stage).
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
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
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# hold on the new routes
# Hold was repaired above on the route stage's extracted wires, which the rerouting
# replaces. On signoff-3's route-stage database with this stage's scan enable split,
# the worst hold slack was +2.79 ps on the new global routes and -1.52 ps at FF on the
# extracted final wires (chunk[644], alone at FF). Hold is therefore repaired again on
# the new global routes, with the same 15 ps margin, which covers the 4.3 ps that the
# path moved between the global routes and the extracted wires.
unset_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
set_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion_slew.rpt
check_placement -verbose
connect_supplies
estimate_parasitics -global_routing
puts "after the eco, on global routes, lane pins aside"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
unset_case_analysis [get_ports {scan_en scan_mode}]
puts "scan controls free"
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports {scan_en scan_mode}]
if {[check_antennas]} { repair_antennas -iterations 3 }

# detailed route
detailed_route -output_drc $build_dir/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
if {[check_antennas -report_file $build_dir/eco_antennas.rpt]} { error "antenna violations after the eco" }

# clock balance on the final wires, by flavour alone
# The rerouting moves the clock again, so the lane taps and the late clock gates take
# the LVT or SLVT twin of their cell on the final extracted wires. The twins share the
# footprint and the pin shapes, so no wire changes. On the build of signoff-2 this took
# the skew at SS from 92.2 to 79.5 ps and the worst hold slack from 2.8 to 4.0 ps.
# extract_parasitics drops the router's patch wires from the database it runs in, which
# in signoff-3 left 11,812 V1 enclosure and 8,800 corner spacing errors and four M2
# shapes out of the GDS, so the extraction runs in a session of its own on the saved
# routing, and this session keeps every patch.
save_stage 6_final.odb
exec openroad -no_init -no_splash -threads $threads -exit /dev/stdin << [join [list \
    "source flow/setup.tcl" \
    "read_views slow" \
    "read_db $build_dir/6_final.odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
    "write_spef $build_dir/6_eco.spef"] "\n"] >@stdout 2>@1
read_parasitics $build_dir/6_eco.spef
puts "clock on the final wires"
report_clock_sinks
report_worst_slack -max
report_worst_slack -min
tune_lane_taps_flavour slow 216.0
trim_late_clock_gates slow 277.0 flavour
puts "clock on the final wires after the flavour changes"
report_clock_sinks
report_lane_windows
report_worst_slack -max
report_worst_slack -min

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
connect_supplies
check_supplies

save_stage 6_final.odb
write_def $build_dir/6_final.def
