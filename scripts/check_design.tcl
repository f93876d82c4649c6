source scripts/own_timing.tcl
set check "design"
set rtl [expr {[info exists ::env(OWN_RTL)] ? $::env(OWN_RTL) : "rtl/$top.sv"}]
foreach input [list $database $rtl] {
    if {![file exists $input]} { stop $check "$input does not exist" }
}
read_views slow
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set lines {}

proc result {passed line} {
    global failures lines
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} { incr failures }
    lappend lines "$verdict $line"
    puts "$verdict $line"
}

proc area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cells by kind
# Taps, fillers and decaps have no signal pin and count neither as cells nor as used area.
set cells 0
set slvt 0
set physical 0
set macros 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $macro_master} {
        incr macros
        set used [expr {$used + [area $master]}]
        continue
    }
    set signals 0
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} {
        incr physical
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set used [expr {$used + [area $master]}]
}
if {!$cells} { stop $check "$database holds no standard cells" }

# slvt share
set slvt_limit 28.0
set slvt_share [expr {100.0 * $slvt / $cells}]
result [expr {$slvt_share <= $slvt_limit}] [format "slvt share: %.1f%% (%d of %d cells), %.0f%% at most" $slvt_share $slvt $cells $slvt_limit]

# utilisation
# The outline is sized at 53% from the synthesised netlist with its scan flops. Repair,
# the clock tree and hold buffers then add cells, so 50% to 58% passes.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilisation [expr {100.0 * $used / $core_area}]
result [expr {$utilisation >= 50.0 && $utilisation <= 58.0}] [format "utilisation: %.1f%% (%.0f of %.0f um2), 53%% within 50 to 58" $utilisation $used $core_area]

# aspect ratio, held to 1% like the floorplan
set die [$block getDieArea]
set aspect_limit 2.2
foreach name {die core} box [list $die $core] {
    set aspect [expr {double([$box dx]) / [$box dy]}]
    result [expr {abs($aspect - $aspect_limit) <= 0.01 * $aspect_limit}] [format "%s aspect ratio: %.3f, %.1f:1 within 1%%" $name $aspect $aspect_limit]
}

# instance count against the estimate
# The count is an estimate that synthesis settings alone move by about half, so the
# placed count must lie within half of it either way, and the header queue depth,
# which moves the area most, within the range that the specification accepts. The
# database must hold as many request queue entries as the RTL sets, or it is stale.
set handle [open $rtl]
set source [read $handle]
close $handle
if {![regexp {parameter\s+int\s+HDR_QUEUE_DEPTH\s*=\s*(\d+)} $source -> depth]} {
    stop $check "$rtl sets no HDR_QUEUE_DEPTH"
}
set entries {}
foreach inst [$block getInsts] {
    if {[regexp {^u_req_queue\.g_entry\\?\[(\d+)\\?\]} [$inst getName] -> entry]} { dict set entries $entry 1 }
}
result [expr {[dict size $entries] == $depth}] "request queue entries: [dict size $entries] in the database, HDR_QUEUE_DEPTH $depth in the RTL"
set estimate 49000
set instances [expr {$cells + $macros}]
set ratio [expr {double($instances) / $estimate}]
result [expr {$depth >= 8 && $depth <= 24 && $ratio >= 0.5 && $ratio <= 1.5}] \
    [format "instances: %d with HDR_QUEUE_DEPTH %d, %.0f%% of the %d estimated, 50%% to 150%% with a depth of 8 to 24" $instances $depth [expr {100 * $ratio}] $estimate]

set handle [open $own_dir/design.txt w]
puts $handle "cells and outline of $database, HDR_QUEUE_DEPTH from $rtl"
puts $handle "$cells standard cells, $macros $macro_master macros, $physical taps, fillers and decaps"
puts $handle ""
foreach line $lines { puts $handle $line }
close $handle

exit [expr {$failures > 0}]
