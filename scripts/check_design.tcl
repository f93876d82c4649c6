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

# outline and utilisation
# The outline was sized at 53% utilisation from signoff-1's routed area and fixed at RTL
# freeze (Floorplan in the specification). After the freeze the outline itself is held,
# to the database unit. Hold buffers and flavour changes removed since then lower the
# share that cells fill, and no cell may be added to raise it, so routed utilisation has
# a ceiling for routability and no floor. Lost logic is caught instead by the
# equivalence check, the bench and the size check below.
set core [$block getCoreArea]
set die [$block getDieArea]
set frozen {die {213.84 97.2} core {209.088 95.04}}
foreach name {die core} box [list $die $core] {
    lassign [dict get $frozen $name] width height
    set want_x [expr {round($width * $dbu)}]
    set want_y [expr {round($height * $dbu)}]
    result [expr {[$box dx] == $want_x && [$box dy] == $want_y}] \
        [format "%s outline: %.3f x %.3f um, frozen %.3f x %.3f um (%d x %d database units)" \
            $name [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}] $width $height $want_x $want_y]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilisation [expr {100.0 * $used / $core_area}]
result [expr {$utilisation <= 58.0}] [format "utilisation: %.1f%% routed (%.0f of %.0f um2), 58%% at most; 53%% at the freeze" $utilisation $used $core_area]

# aspect ratio, held to 1% like the floorplan
set aspect_limit 2.2
foreach name {die core} box [list $die $core] {
    set aspect [expr {double([$box dx]) / [$box dy]}]
    result [expr {abs($aspect - $aspect_limit) <= 0.01 * $aspect_limit}] [format "%s aspect ratio: %.3f, %.1f:1 within 1%%" $name $aspect $aspect_limit]
}

# instance count against the planned size
# At HDR_QUEUE_DEPTH 24, the largest that the specification accepts, placement gave
# 41,398 instances before the tree. The placed count must lie within 10% of it, and the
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

# clock-tree and hold buffers, counted apart
set tree 0
set hold 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(clkbuf_|clkload|clock_|lane_scan_split_)} $name]} { incr tree }
    if {[string match hold* $name]} { incr hold }
}
result 1 [format "clock-tree cells: %d, hold buffers: %d (%.1f%% of %d cells)" $tree $hold [expr {100.0 * $hold / $cells}] $cells]

set placed_database [expr {[info exists ::env(OWN_PLACED_DB)] ? $::env(OWN_PLACED_DB) : "$build_dir/3_place.odb"}]
if {![file exists $placed_database]} { stop $check "$placed_database does not exist" }
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $placed_database
# taps and macros included, as in the placement report
set placed [llength [[[$placed_db getChip] getBlock] getInsts]]
set planned 41398
set ratio [expr {double($placed) / $planned}]
result [expr {$depth == 24 && $ratio >= 0.9 && $ratio <= 1.1}] \
    [format "placed instances before the tree: %d with HDR_QUEUE_DEPTH %d, %.1f%% of the planned %d, 90%% to 110%% at depth 24" $placed $depth [expr {100 * $ratio}] $planned]

set handle [open $own_dir/design.txt w]
puts $handle "cells and outline of $database, HDR_QUEUE_DEPTH from $rtl"
puts $handle "$cells standard cells, $macros $macro_master macros, $physical taps, fillers and decaps"
puts $handle ""
foreach line $lines { puts $handle $line }
close $handle

exit [expr {$failures > 0}]
