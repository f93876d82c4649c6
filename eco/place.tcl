source flow/setup.tcl
source flow/clock.tcl
source eco/common.tcl
read_views {slow fast}
set ::clock_tree_built 1
load_stage 7_1_netlist.odb func 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added [read_names $build_dir/eco_added_instances.txt]

# fill
# Fill is taken out for placement and repair and put back after detailed routing.
remove_fillers
hold_start_design

# first places
# Each new cell starts at the mean of the cells that it connects to, taken in rounds
# so that cells between new cells follow them.
for {set round 0} {$round < 6} {incr round} {
    foreach name $added {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setPlacementStatus PLACED
    }
}
foreach name $added {
    if {![[$block findInst $name] isPlaced]} { error "$name has no placed neighbour" }
}
set wanted [lmap name $added { list $name {*}[[$block findInst $name] getLocation] }]
detailed_placement
check_placement -verbose
set worst 0
foreach item $wanted {
    lassign $item name x y
    lassign [[$block findInst $name] getLocation] placed_x placed_y
    set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
    if {$moved > $worst} { set worst $moved; set worst_name $name }
}
puts [format "new cells legalised, furthest %.2f um from its first place (%s)" $worst $worst_name]
connect_supplies
save_stage 7_2_place.odb

# repair in functional mode
read_constraints_on_placement func
protect_lane_paths
hold_start_design
puts "change endpoints before repair"
report_change_endpoints
# The new paths are short, so no setup repair runs: the step stops instead if one of
# their endpoints has less than 50 ps of setup slack on the estimates.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_hold_with_delay_cells 10
puts "change endpoints after repair in functional mode"
report_change_endpoints
check_change_setup 50
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

save_stage 7_3_func.odb
