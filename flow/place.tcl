source flow/setup.tcl
source flow/scan.tcl
source flow/clock.tcl
read_views slow
load_stage 2_pdn.odb func
plan_lane_clocks

# global placement
global_placement -timing_driven -routability_driven -density 0.62

# large clock gates, one copy for each column of at most 130 registers
puts "clock gate copies: [split_clock_gates 200 130]"

# scan chains by clock group
stitch_scan_chains $build_dir/scan_chains.txt

# ports and electrical repair
# The functional constraints hold scan_en and scan_mode, so buffer_ports skips them and
# repair_design would leave their fanout alone. They get their port buffer here and
# are freed while repair_design builds their trees.
estimate_parasitics -placement
buffer_ports
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $port] -buffer_name ${port}_input
}
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_connect

# legalisation
detailed_placement
check_placement -verbose

# setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# checks
check_macros
check_supplies
check_constraints

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 2
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage

# vt mix, taps aside
set cell_count 0
set slvt_count 0
foreach placed_cell [[ord::get_db_block] getInsts] {
    set cell_master [[$placed_cell getMaster] getName]
    if {![string match *_ASAP7_75t_* $cell_master] || [string match TAPCELL* $cell_master]} continue
    incr cell_count
    if {[string match *_SL $cell_master]} { incr slvt_count }
}
puts [format "slvt cells %d of %d (%.1f%%, 28%% at most)" $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]

save_stage 3_place.odb
write_def $build_dir/3_place.def
