source flow/setup.tcl
source flow/clock.tcl
read_views {slow fast}
set ::clock_tree_built 1
read_db $build_dir/6_final.odb
set_cell_rules
set_parasitics_model

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_extracted_constraints func $build_dir/6_final.spef

# timing with extracted parasitics
report_clock_sinks
report_lane_windows
time_each_corner $build_dir/6_final.odb $build_dir/6_final.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

# trunk layers
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_(root|root_east|east_\d+|hub_\d+|\w+_spoke_\d+)_net$} [$net getName]]} { lappend trunk_nets [$net getName] }
}
report_wire_length -net $trunk_nets -detailed_route -verbose

# instances and utilisation, fill aside
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set counts {cells 0 taps 0 fill 0 macros 0}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match FILLER* $name]} {
        dict incr counts fill
        continue
    }
    set used [expr {$used + $area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
    } elseif {[$master isBlock]} {
        dict incr counts macros
    } else {
        dict incr counts cells
    }
}
puts [format "instances %d without fill (%s), utilisation %.1f%%" \
    [expr {[dict get $counts cells] + [dict get $counts taps] + [dict get $counts macros]}] $counts [expr {100 * $used / $core_area}]]
