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

# spare cells
# Groups are named spare_<column>_<row>_<cell>. A clk_core group's column counts 15 um
# steps from the core's west edge and its row 15 um steps from 7.5 um above the south
# edge. The two pclk groups take the columns pclk0 and pclk1.
set spare_masters {
    dff0 SDFHx1 dff1 SDFHx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
    inv0 INVx1 inv1 INVx1 buf BUFx2 hb1 HB1xp67 aoi22 AOI22x1 oai22 OAI22x1
    xor2 XOR2x1 tielo TIELOx1 tiehi TIEHIx1
}
set spare_insts {}
set spare_groups {}
set misnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    lappend spare_insts $inst
    if {![regexp {^(spare_(\d+|pclk\d)_(\d+))_([a-z0-9]+)$} $name -> group column row cell] ||
        ![dict exists $spare_masters $cell] ||
        [[$inst getMaster] getName] ne "[dict get $spare_masters $cell]_ASAP7_75t_L"} {
        lappend misnamed $name
        continue
    }
    dict set spare_groups $group $cell $inst
}
check {[llength $spare_insts] > 0 && [llength $misnamed] == 0} \
    "spare names: [llength $spare_insts] spare instances named spare_<column>_<row>_<cell> on their cell's master [join [lrange $misnamed 0 2] ", "]"
set incomplete {}
dict for {group cells} $spare_groups {
    if {[lsort [dict keys $cells]] ne [lsort [dict keys $spare_masters]]} { lappend incomplete $group }
}
check {[dict size $spare_groups] > 0 && [llength $incomplete] == 0} \
    "spare names: [dict size $spare_groups] groups of exactly their [dict size $spare_masters] cells [join [lrange $incomplete 0 2] ", "]"

# grid and keep-outs, in um
# A grid point counts as blocked when a group centred on it would leave the core or
# touch the lane strip, a blockage or a macro halo. The flow moves such a group to the
# nearest free spot at the edge of the blocked area.
set lane_strip 8.0
set core_west [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_east [microns [$core xMax]]
set core_north [microns [$core yMax]]
set lane_edge [expr {$core_east - $lane_strip}]
set blockage_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockage_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
        [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { return 1 }
    }
    return 0
}

set clock_groups {}
set pclk_groups {}
set off_grid {}
set in_strip {}
set on_blockage {}
set on_halo {}
set free_worst {0.0 ""}
set blocked_worst {0.0 ""}
set free_far {}
set blocked_far {}
set centres {}
dict for {group cells} $spare_groups {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    dict for {cell inst} $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [microns [$box xMin]])}]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    set box [list $x0 $y0 $x1 $y1]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x1 > $lane_edge} { lappend in_strip $group }
    if {[overlaps $box $blockage_boxes]} { lappend on_blockage $group }
    if {[overlaps $box $halo_boxes]} { lappend on_halo $group }
    regexp {^spare_([^_]+)_(\d+)$} $group -> column row
    if {[string match pclk* $column]} {
        lappend pclk_groups $group
        continue
    }
    lappend clock_groups $group
    lappend centres [list $group $x $y]

    set point_x [expr {$core_west + 15.0 * $column}]
    set point_y [expr {$core_south + 7.5 + 15.0 * $row}]
    if {($column + $row) % 2 != 1 || $point_x > $core_east || $point_y > $core_north} {
        lappend off_grid $group
        continue
    }
    set half_width [expr {($x1 - $x0) / 2}]
    set half_height [expr {($y1 - $y0) / 2}]
    set footprint [list [expr {$point_x - $half_width}] [expr {$point_y - $half_height}] \
        [expr {$point_x + $half_width}] [expr {$point_y + $half_height}]]
    set blocked [expr {[lindex $footprint 0] < $core_west || [lindex $footprint 1] < $core_south ||
        [lindex $footprint 3] > $core_north || [lindex $footprint 2] > $lane_edge ||
        [overlaps $footprint $blockage_boxes] || [overlaps $footprint $halo_boxes]}]
    set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
    if {$blocked} {
        if {$distance > 20.0} { lappend blocked_far $group }
        if {$distance >= [lindex $blocked_worst 0]} { set blocked_worst [list $distance $group] }
    } else {
        if {$distance > 2.0} { lappend free_far $group }
        if {$distance >= [lindex $free_worst 0]} { set free_worst [list $distance $group] }
    }
}
check {[llength $clock_groups] >= 35 && [llength $clock_groups] <= 42 && [llength $pclk_groups] == 2} \
    "spare grid: [llength $clock_groups] clk_core groups (35 to 42) and [llength $pclk_groups] pclk groups (2)"
check {[llength $off_grid] == 0} \
    "spare grid: clk_core groups on the staggered grid, odd columns in even rows and even columns in odd rows [join [lrange $off_grid 0 2] ", "]"
check {[llength $free_far] == 0} \
    [format "spare grid: largest distance from a free grid point %.1f um at %s (2 at most) %s" {*}$free_worst [join [lrange $free_far 0 2] ", "]]
check {[llength $blocked_far] == 0} \
    [format "spare grid: largest distance from a blocked grid point %.1f um at %s (20 at most) %s" {*}$blocked_worst [join [lrange $blocked_far 0 2] ", "]]
check {[llength $in_strip] == 0} \
    "spare grid: groups in the lane strip ($lane_strip um at the core's east edge): [llength $in_strip] [join [lrange $in_strip 0 2] ", "]"
check {[llength $on_blockage] == 0} "spare grid: groups on a placement blockage: [llength $on_blockage] [join [lrange $on_blockage 0 2] ", "]"
check {[llength $on_halo] == 0} "spare grid: groups on a macro or its $halo um halo: [llength $on_halo] [join [lrange $on_halo 0 2] ", "]"

# The spacing holds between clk_core groups only: a pclk group stands beside the APB
# registers whatever grid group lies near it.
set nearest {1e9 "" ""}
foreach first $centres {
    foreach second $centres {
        if {[lindex $first 0] >= [lindex $second 0]} continue
        set distance [expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}]
        if {$distance < [lindex $nearest 0]} { set nearest [list $distance [lindex $first 0] [lindex $second 0]] }
    }
}
check {[lindex $nearest 0] >= 10.0} [format "spare grid: nearest clk_core groups %.1f um apart, %s and %s (10 at least)" {*}$nearest]

# ties, open outputs, scan and clock
proc buffered_from {net port} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set wrong_tie {}
set foreign_loads {}
set wrong_data {}
set loaded_outputs {}
set wrong_enable {}
set wrong_clock {}
set open_scan {}
set gate_inputs 0
dict for {group cells} $spare_groups {
    if {$group in $incomplete} continue
    set tie_nets {}
    foreach level {hi lo} {
        set net "NULL"
        foreach iterm [[dict get $cells tie$level] getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        dict set tie_nets $level $net
        if {$net eq "NULL"} continue
        foreach load [loads_of $net] {
            if {[string match *dbBTerm* $load] || ![string match ${group}_* [[$load getInst] getName]]} {
                lappend foreign_loads [$net getName]
                break
            }
        }
    }
    dict for {cell inst} $cells {
        set master [dict get $spare_masters $cell]
        if {$master in {TIEHIx1 TIELOx1}} continue
        if {$master eq "SDFHx1"} {
            if {[[$inst findITerm D] getNet] ne [dict get $tie_nets lo] || [dict get $tie_nets lo] eq "NULL"} {
                lappend wrong_data [$inst getName]
            }
            if {![buffered_from [[$inst findITerm SE] getNet] scan_en]} { lappend wrong_enable [$inst getName] }
            set wanted [expr {[string match spare_pclk* $group] ? "pclk" : "clk_core"}]
            set clock_net [[$inst findITerm CLK] getNet]
            if {$clock_net eq "NULL" || [clock_root $clock_net] ne $wanted} { lappend wrong_clock [$inst getName] }
            set scan_input [[$inst findITerm SI] getNet]
            set scan_output [[$inst findITerm QN] getNet]
            if {$scan_input eq "NULL" || ([driver_of $scan_input] eq "" && [llength [$scan_input getBTerms]] == 0) ||
                $scan_output eq "NULL" || [llength [loads_of $scan_output]] == 0} {
                lappend open_scan [$inst getName]
            }
            continue
        }
        set level [expr {$master in {NAND2x1 OAI22x1} ? "hi" : "lo"}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                incr gate_inputs
                if {[$iterm getNet] ne [dict get $tie_nets $level] || [$iterm getNet] eq "NULL"} { lappend wrong_tie [pin_name $iterm] }
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads_of [$iterm getNet]]]} {
                lappend loaded_outputs [pin_name $iterm]
            }
        }
    }
}
check {$gate_inputs > 0 && [llength $wrong_tie] == 0} \
    "spare ties: $gate_inputs gate inputs on their group's tie cell, TIEHI for NAND2 and OAI22 and TIELO otherwise, [llength $wrong_tie] wrong [join [lrange $wrong_tie 0 2] ", "]"
check {[llength $foreign_loads] == 0} "spare ties: tie nets load their own group alone [join [lrange $foreign_loads 0 2] ", "]"
check {[llength $wrong_data] == 0} "spare ties: flop data inputs on their group's TIELO [join [lrange $wrong_data 0 2] ", "]"
check {[llength $loaded_outputs] == 0} "spare ties: gate outputs open [join [lrange $loaded_outputs 0 2] ", "]"
check {[llength $wrong_enable] == 0} "spare ties: flop scan enables from scan_en through buffers [join [lrange $wrong_enable 0 2] ", "]"
check {[llength $wrong_clock] == 0} "spare ties: flop clocks from clk_core, pclk in the pclk groups [join [lrange $wrong_clock 0 2] ", "]"
check {[llength $open_scan] == 0} "spare ties: flop scan inputs driven and scan outputs loaded [join [lrange $open_scan 0 2] ", "]"

# fixed before global placement
set loose {}
foreach inst $spare_insts {
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend loose "[$inst getName] [$inst getPlacementStatus]" }
}
check {[llength $spare_insts] > 0 && [llength $loose] == 0} \
    "spare fixed: [expr {[llength $spare_insts] - [llength $loose]}] of [llength $spare_insts] spare instances FIRM [join [lrange $loose 0 2] ", "]"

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
