source scripts/own_timing.tcl
set check "clock $corner"
load_routed $check

set insertion_limit 350
set skew_limit 80
set lane_skew_limit 100

# sinks
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach pin {rclk wclk} { lappend sram_pins [get_pins [$inst getName]/$pin] }
}
set sram_names [lmap pin $sram_pins { get_full_name $pin }]

set flop_pins {}
set other_clock 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name $pin] in $sram_names} continue
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
    if {"clk_core" in $clocks} {
        lappend flop_pins $pin
    } elseif {[llength $clocks]} {
        incr other_clock
    } else {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $sram_pins] != 16} { stop $check "[llength $sram_pins] SRAM clock pins, 16 expected" }
if {[llength $unclocked]} { stop $check "[llength $unclocked] flops see no clock ([lrange $unclocked 0 2])" }

# The lane clock rises on the falling edge of clk_core.
set fall_time [expr {1e12 * [[sta::find_clock clk_core] time fall]}]
set lane_pins {}
foreach lane {0 1 2 3} { lappend lane_pins [sta::get_port_pin [get_ports lck$lane]] }

# arrivals of the rising edge at each pin
# Insertion and skew are read at the corner's nominal arrival, the mean of the early and
# late arrivals under the symmetric 5% derates, because every timing check already counts
# the derates. The late arrival is listed beside it.
set rows {}
foreach group {flop sram lane} pins [list $flop_pins $sram_pins $lane_pins] {
    dict set rows $group {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {abs($late) > 1e6 || abs($early) > 1e6} { stop $check "clk_core does not reach [get_full_name $pin]" }
        if {$group eq "lane"} {
            set late [expr {$late - $fall_time}]
            set early [expr {$early - $fall_time}]
        }
        dict lappend rows $group [list [get_full_name $pin] [expr {($late + $early) / 2}] $late $early]
    }
}
set tree [lsort -real -decreasing -index 1 [concat [dict get $rows flop] [dict get $rows sram]]]
set lanes [lsort -real -decreasing -index 1 [dict get $rows lane]]
set sinks [lsort -real -decreasing -index 1 [concat $tree $lanes]]

set latest [lindex $sinks 0]
set tree_latest [lindex $tree 0]
set tree_earliest [lindex $tree end]
set tree_earliest_early [lindex [lsort -real -index 3 $tree] 0]
set tree_latest_late [lindex [lsort -real -decreasing -index 2 $tree] 0]
set lane_latest [lindex $lanes 0]
set lane_earliest [lindex $lanes end]

set insertion [lindex $latest 1]
# The limit is stated with OCV, so the late arrival under the derate is held to it too.
set latest_late [lindex [lsort -real -decreasing -index 2 $sinks] 0]
set insertion_late [lindex $latest_late 2]
set skew [expr {[lindex $tree_latest 1] - [lindex $tree_earliest 1]}]
set ocv_spread [expr {[lindex $tree_latest_late 2] - [lindex $tree_earliest_early 3]}]
set lane_skew [expr {[lindex $lane_latest 1] - [lindex $lane_earliest 1]}]

set passed [expr {$insertion <= $insertion_limit && $insertion_late <= $insertion_limit && $skew <= $skew_limit && $lane_skew <= $lane_skew_limit}]
set verdict [expr {$passed ? "PASS" : "FAIL"}]
set summary "$verdict $check: insertion [ps $insertion] ps nominal, [ps $insertion_late] ps late ($insertion_limit at most), skew [ps $skew] ps ($skew_limit at most), lane clock skew [ps $lane_skew] ps ($lane_skew_limit at most)"

# report
set report [open $own_dir/clock_$corner.txt w]
puts $report "clk_core tree at $corner from the clk_core port"
puts $report "database $database"
puts $report "parasitics $spef"
puts $report "[llength $flop_pins] flop clock pins, [llength $sram_pins] SRAM clock pins and [llength $lane_pins] lane clock pins"
puts $report "$other_clock flops on pclk are not counted"
puts $report "arrivals in ps of the rising edge at the pin, nominal with late and early in parentheses"
puts $report "lane clock pins count from the falling edge of clk_core"
puts $report ""
puts $report [format "%-6s %6s %10s %10s" group sinks earliest latest]
dict for {group group_rows} $rows {
    set lates [lmap row $group_rows { lindex $row 1 }]
    puts $report [format "%-6s %6d %10.1f %10.1f" $group [llength $group_rows] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]]
}
puts $report ""
puts $report "insertion [ps $insertion] ps at [lindex $latest 0] ($insertion_limit at most)"
puts $report "late insertion [ps $insertion_late] ps at [lindex $latest_late 0] ($insertion_limit at most)"
puts $report "skew [ps $skew] ps over flops and SRAM clock pins, [lindex $tree_earliest 0] to [lindex $tree_latest 0] ($skew_limit at most)"
puts $report "latest late against earliest early arrival: [ps $ocv_spread] ps (for reference)"
puts $report "lane clock skew [ps $lane_skew] ps, [lindex $lane_earliest 0] to [lindex $lane_latest 0] ($lane_skew_limit at most)"

proc list_sinks {report title rows} {
    puts $report ""
    puts $report $title
    foreach row $rows {
        puts $report [format "  %8.1f (%6.1f %6.1f)  %s" [lindex $row 1] [lindex $row 2] [lindex $row 3] [lindex $row 0]]
    }
}
list_sinks $report "lane clock pins" [lsort -index 0 $lanes]
list_sinks $report "SRAM clock pins" [lsort -real -decreasing -index 1 [dict get $rows sram]]
list_sinks $report "latest flop and SRAM clock pins" [lrange $tree 0 9]
list_sinks $report "earliest flop and SRAM clock pins" [lreverse [lrange $tree end-9 end]]
puts $report ""
puts $report $summary
close $report

puts $summary
exit [expr {!$passed}]
