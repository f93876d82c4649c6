source flow/setup.tcl

set own_dir [expr {[info exists ::env(OWN_DIR)] ? $::env(OWN_DIR) : "build/own"}]
set database [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(OWN_SPEF)] ? $::env(OWN_SPEF) : "$build_dir/6_final.spef"}]
set corner [expr {[info exists ::env(OWN_CORNER)] ? $::env(OWN_CORNER) : "SS"}]
file mkdir $own_dir

# A check that cannot run prints its FAIL line and stops.
proc stop {check message} {
    puts "FAIL $check: $message"
    exit 1
}

# One corner a session. With two corners in one session the timer gives each lane
# clock the source latency of the fast corner in both, which hides the slow one.
proc load_routed {check} {
    global database spef corner
    set views {SS slow FF fast}
    if {![dict exists $views $corner]} { stop $check "corner '$corner' is neither SS nor FF" }
    foreach input [list $database $spef] {
        if {![file exists $input]} { stop $check "$input does not exist" }
    }
    if {[file mtime $spef] < [file mtime $database]} { stop $check "$spef is older than $database" }
    read_views [dict get $views $corner]
    read_db $database
    set_cell_rules
    set ::clock_tree_built 1
    read_extracted_constraints func $spef
}

proc ps {value} {
    return [format %.1f $value]
}
