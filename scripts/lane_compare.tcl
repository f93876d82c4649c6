set own_dir [expr {[info exists ::env(OWN_DIR)] ? $::env(OWN_DIR) : "build/own"}]
set reference_dir $::env(LANE_REFERENCE)
set limit 0.5

proc stop {message} {
    puts "FAIL lane change: $message"
    exit 1
}

# lane rows and skew of one measurement
proc read_lanes {path} {
    if {![file exists $path]} { stop "$path does not exist" }
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[llength $lines] != 6 || ![regexp {^# skew (\S+)$} [lindex $lines 1] -> skew]} { stop "$path is not a lane table" }
    set figures [dict create skew $skew]
    foreach line [lrange $lines 2 end] {
        set fields [split $line \t]
        if {[llength $fields] != 8} { stop "$path: line not understood: $line" }
        lassign $fields lane corner setup hold setup_pin hold_pin late early
        foreach name {setup hold late early} { dict set figures "lane $lane $name" [set $name] }
    }
    return $figures
}

# every figure of both corners against the reference build
set worst 0.0
set worst_name ""
foreach corner {SS FF} {
    set own [read_lanes $own_dir/lanes_$corner.tsv]
    set reference [read_lanes $reference_dir/lanes_$corner.tsv]
    dict for {name value} $reference {
        if {![dict exists $own $name]} { stop "$corner $name is missing from $own_dir/lanes_$corner.tsv" }
        set change [expr {abs([dict get $own $name] - $value)}]
        if {$change > $worst || $worst_name eq ""} {
            set worst $change
            set worst_name "$corner $name"
        }
    }
}

set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts [format "%s lane change: largest change %.1f ps (%s) against %s, %.1f ps at most" $verdict $worst $worst_name $reference_dir $limit]
exit [expr {$worst > $limit}]
