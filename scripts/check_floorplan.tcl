source flow/setup.tcl
read_views slow
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# outline
# The die is fixed at 213.84 x 97.2 um, sized at 53% of the routed cell and macro area,
# so the placed design, before the tree and hold repair, uses 53% or less of the core.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $macro_master} { lappend macros $inst }
}
set utilisation [expr {100 * $used / ($core_width * $core_height)}]
check {abs($die_width - 213.84) < 0.001 && abs($die_height - 97.2) < 0.001} \
    [format "die %.3f x %.3f um (213.84 x 97.2)" $die_width $die_height]
check {abs($core_width - 209.088) < 0.001 && abs($core_height - 95.04) < 0.001} \
    [format "core %.3f x %.3f um (209.088 x 95.04)" $core_width $core_height]
check {$utilisation >= 40 && $utilisation <= 53} [format "utilisation %.1f%% (40 to 53 before the tree)" $utilisation]
check {abs($die_aspect - 2.2) <= 0.022} [format "die aspect %.3f (2.2 within 1%%)" $die_aspect]
check {abs($core_aspect - 2.2) <= 0.022} [format "core aspect %.3f (2.2 within 1%%)" $core_aspect]

# macros: a row of mirrored pairs against the north edge
check {[llength $macros] == 8} "[llength $macros] $macro_master macros (8)"
set by_index {}
foreach inst $macros {
    if {[regexp {sram\D*(\d+)} [$inst getName] -> index]} { dict set by_index $index $inst }
}
check {[dict size $by_index] == 8} "each macro carries its SRAM index"
set previous_x -1
for {set index 0} {$index < 8 && [dict exists $by_index $index]} {incr index} {
    set inst [dict get $by_index $index]
    set box [$inst getBBox]
    set wanted [expr {$index % 2 == 0 ? "MY" : "R0"}]
    check {[$inst getOrient] eq $wanted} "sram $index orientation [$inst getOrient] ($wanted, pins facing its pair's channel)"
    if {$index > 0} {
        check {[$box xMin] > $previous_x} "sram $index lies east of sram [expr {$index - 1}]"
    }
    check {[$core yMax] - [$box yMax] <= 2.16 * $dbu} [format "sram %d is %.2f um below the north core edge (2.16 at most)" $index [microns [expr {[$core yMax] - [$box yMax]}]]]
    check {[$inst isFixed]} "sram $index is fixed"
    set previous_x [$box xMax]
}
for {set pair 0} {$pair < 4} {incr pair} {
    set left [dict get $by_index [expr {2 * $pair}]]
    set right [dict get $by_index [expr {2 * $pair + 1}]]
    set channel [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    check {abs($channel - 12.0) <= 0.2} [format "pair %d channel %.3f um (12)" $pair $channel]
}

# keep-outs: no row within the halo of a macro, soft blockages over the channels
set halo 2.0
set row_hits 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        set margin [expr {round($halo * $dbu) - 1}]
        if {[$row_box xMin] < [$box xMax] + $margin && [$row_box xMax] > [$box xMin] - $margin &&
            [$row_box yMin] < [$box yMax] + $margin && [$row_box yMax] > [$box yMin] - $margin} {
            incr row_hits
        }
    }
}
check {$row_hits == 0} "$row_hits rows inside a macro halo of $halo um"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
check {$soft >= 4} "$soft soft placement blockages (one a channel, 4)"

# pins by interface
proc pin_side {bterm} {
    global die
    set box [lindex [$bterm getBPins] 0]
    if {$box eq ""} { return none }
    set box [lindex [$box getBoxes] 0]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    return inside
}

set sides {
    tl_* north rx_* north lane* east lck* east arb_stall east
    apb_* south pclk south presetn south scan_* south core_rst_n south clk_core south
}
set side_errors {}
set layer_errors {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    set side [pin_side $bterm]
    if {$side ne $wanted} { lappend side_errors "$name on $side" }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set wanted_layer [expr {$side in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
    if {$layer ne $wanted_layer} { lappend layer_errors "$name on $layer" }
}
check {[llength $side_errors] == 0} "ports on their interface's edge [lrange $side_errors 0 4]"
check {[llength $layer_errors] == 0} "pins on $pin_layer_vertical (north, south) and $pin_layer_horizontal (east) [lrange $layer_errors 0 4]"

proc pin_centre {name axis} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# each sram's data bits above it
set misplaced 0
for {set index 0} {$index < 8 && [dict exists $by_index $index]} {incr index} {
    set box [[dict get $by_index $index] getBBox]
    set reach [expr {round(6.2 * $dbu)}]
    for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} {
        set x [pin_centre "tl_data_line\[$bit\]" x]
        if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach} { incr misplaced }
    }
}
check {$misplaced == 0} "$misplaced tl_data_line bits away from their sram"

# lane bands from south to north, lane clock in the middle of its band
set band_errors 0
set previous_top -1
for {set lane 0} {$lane < 4} {incr lane} {
    set ys {}
    foreach bterm [$block getBTerms] {
        if {[string match "lane${lane}_*" [$bterm getName]]} { lappend ys [pin_centre [$bterm getName] y] }
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set clock_y [pin_centre lck$lane y]
    if {$low <= $previous_top} { incr band_errors }
    if {abs($clock_y - ($low + $high) / 2.0) > 0.05 * ($high - $low)} { incr band_errors }
    set previous_top $high
}
check {$band_errors == 0} "lanes 0 to 3 in bands from the south, each lane clock mid-band"

# scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} { set next [$iterm getNet]; break }
        }
        set net $next
    }
    return ""
}

# follows a net through repair buffers to the pins it finally drives
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] == 0 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend found {*}[sinks [[$inst findITerm Y] getNet]]
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend found $bterm }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set wanted_clock [expr {$chain < 7 ? "clk_core" : "pclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set ended ""
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
        set next ""
        foreach sink [sinks $net] {
            if {[string match *dbBTerm* $sink]} {
                if {[$sink getName] eq "scan_out\[$chain\]"} { set ended [$sink getName] }
                continue
            }
            if {[[$sink getMTerm] getName] eq "SI"} { set next [$sink getInst] }
        }
        if {$next eq "" || $ended ne ""} break
        dict incr scan_flops [$next getName]
        dict set clocks [clock_root [[$next findITerm CLK] getNet]] 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    incr stitched $length
    check {$ended ne "" && $length > 0} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
    check {[dict keys $clocks] eq [list $wanted_clock]} "chain $chain clocked by [dict keys $clocks] ($wanted_clock)"
}
set unchained 0
set doubled 0
dict for {name count} $scan_flops {
    if {$count == 0} { incr unchained }
    if {$count > 1} { incr doubled }
}
check {$unchained == 0 && $doubled == 0} "[dict size $scan_flops] scan flops, $unchained outside any chain, $doubled in two"

set enable_loads 0
foreach sink [sinks [[$block findBTerm scan_en] getNet]] {
    if {![string match *dbBTerm* $sink] && [[$sink getMTerm] getName] eq "SE"} { incr enable_loads }
}
set scan_enable_pins 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_enable_pins }
}
check {$enable_loads >= $scan_enable_pins} "scan_en reaches $enable_loads scan enable pins ($scan_enable_pins scan flops)"

# routing layers: signals on M1 to M7, M8 and M9 for supply only
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
set tech [ord::get_db_tech]
set m7 [[$tech findLayer M7] getRoutingLevel]
check {[[$tech findLayer $top_signal] getRoutingLevel] <= $m7} "flow routes signals up to $top_signal (M7 at most)"
check {[[$tech findLayer $top_clock] getRoutingLevel] <= $m7} "flow routes clocks up to $top_clock (M7 at most)"
set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $m7} { incr high_signal }
        }
    }
    foreach swire [$net getSWires] { incr high_signal }
}
check {$high_signal == 0} "$high_signal signal shapes above M7"
set supply_layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { dict set supply_layers [[$shape getTechLayer] getName] 1 }
        }
    }
}
check {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]} "supply mesh on M8 and M9 ([lsort [dict keys $supply_layers]])"

if {$failures} {
    puts "check_floorplan: $failures checks failed on $database"
    exit 1
}
puts "check_floorplan: every check passed on $database"
