set own_dir [expr {[info exists ::env(OWN_DIR)] ? $::env(OWN_DIR) : "build/own"}]
set window_limit 410
set lane_skew_limit 100

proc stop {message} {
    puts "FAIL lane table: $message"
    exit 1
}

# measured rows of both corners
set rows {}
set skews {}
set sources {}
foreach corner {SS FF} {
    set path $own_dir/lanes_$corner.tsv
    if {![file exists $path]} { stop "$path does not exist" }
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    lappend sources [string range [lindex $lines 0] 2 end]
    dict set skews $corner [lindex [lindex $lines 1] 2]
    set lanes [lrange $lines 2 end]
    if {[llength $lanes] != 4} { stop "$path holds [llength $lanes] lanes, 4 expected" }
    foreach line $lanes { lappend rows [split $line \t] }
}
if {[lindex $sources 0] ne [lindex $sources 1]} { stop "the corners were measured on different inputs: [join $sources { and }]" }
lassign [split [lindex $sources 0] ,] database spef

set worst_setup [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 2 }]]
set worst_hold [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 3 }]]
set worst_skew [tcl::mathfunc::max {*}[dict values $skews]]
set passed [expr {$worst_setup >= $window_limit && $worst_hold >= $window_limit && $worst_skew <= $lane_skew_limit}]

# table
proc table_row {handle cells} {
    puts $handle "   * - [lindex $cells 0]"
    foreach cell [lrange $cells 1 end] { puts $handle "     - $cell" }
}

set handle [open $own_dir/lane_table.rst w]
puts $handle ".. list-table:: Lane pins against the own lane clock"
puts $handle "   :header-rows: 1"
puts $handle ""
table_row $handle {Lane Corner "Setup (ps)" "Hold (ps)" "Worst setup pin" "Worst hold pin" "Lane clock arrival (ps)"}
foreach lane {0 1 2 3} {
    foreach corner {SS FF} {
        set row [lsearch -inline -regexp $rows "^$lane $corner "]
        table_row $handle [list $lane $corner [lindex $row 2] [lindex $row 3] "``[lindex $row 4]``" "``[lindex $row 5]``" [lindex $row 6]]
    }
}
puts $handle ""
puts $handle ".. list-table:: Lane clock skew"
puts $handle "   :header-rows: 1"
puts $handle ""
table_row $handle {Corner "Skew (ps)" "Limit (ps)"}
foreach corner {SS FF} { table_row $handle [list $corner [dict get $skews $corner] $lane_skew_limit] }
puts $handle ""
puts $handle "Setup and hold are the times for which every data bit and valid of a lane is"
puts $handle "stable before and after the rising edge of its own lane clock at the pins,"
puts $handle "each at least $window_limit ps. Each figure is the output delay of the"
puts $handle "constraints plus the slack, so clock uncertainty and the derates are taken"
puts $handle "off it. The lane clock arrival is the late arrival of its rising edge at the"
puts $handle "pin after the falling edge of ``clk_core`` at its port. The figures come from"
puts $handle "[file tail [string trim $database]] with parasitics extracted from its routing."
close $handle

set verdict [expr {$passed ? "PASS" : "FAIL"}]
puts "$verdict lane table: worst setup $worst_setup ps and hold $worst_hold ps over both corners ($window_limit at least), lane clock skew $worst_skew ps ($lane_skew_limit at most), $own_dir/lane_table.rst"
exit [expr {!$passed}]
