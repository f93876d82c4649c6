source scripts/own_timing.tcl
set check "lanes $corner"
load_routed $check

set window_limit 410
set lane_skew_limit 100
set fall_time [expr {1e12 * [[sta::find_clock clk_core] time fall]}]

# The margin on each side of the lane clock's rising edge is the output delay that the
# path was timed against plus its slack, so uncertainty and derates stay inside it.
proc worst_window {ports path_delay} {
    set paths [find_timing_paths -to $ports -path_delay $path_delay -group_path_count 1000 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        set window [expr {[$path margin] * 1e12 + [get_property $path slack]}]
        if {$worst eq "" || $window < [lindex $worst 0]} {
            set worst [list $window [get_full_name [get_property $path endpoint]]]
        }
    }
    return [list [llength $paths] {*}$worst]
}

set rows {}
set worst_setup ""
set worst_hold ""
set lates {}
for {set lane 0} {$lane < 4} {incr lane} {
    set ports [get_ports "lane${lane}_data[*] lane${lane}_valid"]
    lassign [worst_window $ports max] setup_count setup setup_pin
    lassign [worst_window $ports min] hold_count hold hold_pin
    if {$setup_count != [llength $ports] || $hold_count != [llength $ports]} {
        stop $check "lane $lane has [llength $ports] pins, $setup_count timed for setup and $hold_count for hold"
    }
    set clock_pin [sta::get_port_pin [get_ports lck$lane]]
    set late [expr {[get_property $clock_pin arrival_max_rise] - $fall_time}]
    set early [expr {[get_property $clock_pin arrival_min_rise] - $fall_time}]
    lappend lates [expr {($late + $early) / 2}]
    lappend rows [list $lane $corner [ps $setup] [ps $hold] $setup_pin $hold_pin [ps $late] [ps $early]]
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
set lane_skew [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]

set handle [open $own_dir/lanes_$corner.tsv w]
puts $handle "# $database, $spef"
puts $handle "# skew [ps $lane_skew]"
foreach row $rows { puts $handle [join $row \t] }
close $handle

set passed [expr {$worst_setup >= $window_limit && $worst_hold >= $window_limit && $lane_skew <= $lane_skew_limit}]
set verdict [expr {$passed ? "PASS" : "FAIL"}]
puts "$verdict $check: worst setup [ps $worst_setup] ps and hold [ps $worst_hold] ps at the pins ($window_limit at least), lane clock skew [ps $lane_skew] ps ($lane_skew_limit at most)"
exit [expr {!$passed}]
