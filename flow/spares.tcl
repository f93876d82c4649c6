# spare cells
# Groups of spare cells for a later change in metal alone (specification, Spare cells).
# Each group stands on a staggered grid over the standard-cell area and is placed and
# fixed (FIRM) before global placement. Its gates have every input on the group's own tie
# cells and their outputs open; its two scan flops have only D tied low, SE on scan_en,
# and their scan input and output in a chain of their own clock. Instances are named
# spare_<column>_<row>_<cell>, where column and row count the grid's half pitch
# (15 um) and its rows (15 um) from the core's south-west corner, and the two pclk
# groups have the columns pclk0 and pclk1.

set spare_row_pitch 15.0
set spare_point_pitch 30.0
# points within this Manhattan distance of a group already placed, once moved out of a
# blocked area, are dropped
set spare_merge_distance 10.0
# the lane clusters line the east edge: signoff-11 placed every lane register 4.7 um or
# less from the core's east edge, so no group comes within 8 um of it
set spare_lane_strip 8.0
# a spare flop hangs on a register-tap leaf with a pin this near, else its group moves
# beside the nearest such pin
set spare_leaf_reach 10.0
# The two pclk groups stand beside the APB registers: in signoff-11's placement the pclk
# registers lay at x 16.5 to 63.9 um and y 1.4 to 22.7 um, centroid 34.3, 9.4 um.
set spare_pclk_points {{pclk0 0 27.0 6.0} {pclk1 0 42.0 13.0}}

# Two rows of cells, the flops in the lower. Each entry is name, cell and the tie that
# its inputs take (lo, hi, or flop for a scan flop).
set spare_layout {
    {{dff0 SDFHx1 flop} {dff1 SDFHx1 flop} {nand0 NAND2x1 hi} {nand1 NAND2x1 hi} {tielo TIELOx1 tie}}
    {{nor0 NOR2x1 lo} {nor1 NOR2x1 lo} {inv0 INVx1 lo} {inv1 INVx1 lo} {buf BUFx2 lo} {hb1 HB1xp67 lo}
     {aoi22 AOI22x1 lo} {oai22 OAI22x1 hi} {xor2 XOR2x1 lo} {tiehi TIEHIx1 tie}}
}
set spare_vt L

proc spare_master {cell} {
    global spare_vt
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} { error "no master ${cell}_ASAP7_75t_$spare_vt" }
    return $master
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc spare_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst]} { lappend found $inst }
    }
    return $found
}

proc spare_flops {} {
    set found {}
    foreach inst [spare_instances] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# group name (spare_<column>_<row>) of a spare instance
proc spare_group {inst} {
    if {![regexp {^(spare_[^_]+_[^_]+)_[a-z0-9]+$} [$inst getName] -> group]} {
        error "spare instance [$inst getName] is not named spare_<column>_<row>_<cell>"
    }
    return $group
}

proc spare_row_width {row dbu} {
    set width 0
    foreach entry $row { incr width [[spare_master [lindex $entry 1]] getWidth] }
    return $width
}

# free stretches of each row height, in dbu: the rows less every placed instance (taps,
# macros, groups placed so far; with only_fixed, fixed ones alone), every blockage (the
# SRAM pin channels and their mouths) and the lane strip. Row pieces at one height are
# merged, and every row shares the core's site grid. Each entry is {low high orient
# stretches}, from south to north.
proc spare_free_rows {{only_fixed 0}} {
    global spare_lane_strip
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set east_limit [expr {[[$block getCoreArea] xMax] - round($spare_lane_strip * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set low [$box yMin]
        if {[dict exists $rows $low]} {
            dict with rows $low { lappend free [list [$box xMin] [expr {min([$box xMax], $east_limit)}]] }
        } else {
            dict set rows $low [dict create high [$box yMax] orient [$row getOrient] \
                free [list [list [$box xMin] [expr {min([$box xMax], $east_limit)}]]] obstacles {}]
        }
    }
    set heights [lsort -integer [dict keys $rows]]
    set row_height [expr {[dict get $rows [lindex $heights 0] high] - [lindex $heights 0]}]
    set base [lindex $heights 0]
    set boxes {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status ni {PLACED LOCKED FIRM COVER} || ($only_fixed && $status eq "PLACED")} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set first [expr {max(0, ($y0 - $base) / $row_height)}]
        set last [expr {($y1 - 1 - $base) / $row_height}]
        for {set k $first} {$k <= $last} {incr k} {
            set low [expr {$base + $k * $row_height}]
            if {[dict exists $rows $low]} { dict with rows $low { lappend obstacles [list $x0 $x1] } }
        }
    }
    set result {}
    foreach low $heights {
        set free [dict get $rows $low free]
        foreach obstacle [dict get $rows $low obstacles] {
            set free [spare_cut $free {*}$obstacle]
        }
        lappend result [list $low [dict get $rows $low high] [dict get $rows $low orient] $free]
    }
    return $result
}

proc spare_cut {free x0 x1} {
    set cut {}
    foreach stretch $free {
        lassign $stretch a b
        if {$x1 <= $a || $x0 >= $b} { lappend cut $stretch; continue }
        if {$x0 > $a} { lappend cut [list $a $x0] }
        if {$x1 < $b} { lappend cut [list $x1 $b] }
    }
    return $cut
}

# takes a group's two rows of width from the free stretches
proc spare_take {rows index x width} {
    foreach k [list $index [expr {$index + 1}]] {
        lassign [lindex $rows $k] low high orient free
        lset rows $k [list $low $high $orient [spare_cut $free $x [expr {$x + $width}]]]
    }
    return $rows
}

# intersection of two lists of stretches
proc spare_overlap {first second} {
    set result {}
    foreach a $first {
        foreach b $second {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high > $low} { lappend result [list $low $high] }
        }
    }
    return $result
}

# The free spot for a group of two rows, nearest by Manhattan distance from its centre
# to the point (dbu). Returns {x row_index distance} or {}.
proc spare_spot {rows x y width site} {
    set origin [[[ord::get_db_block] getCoreArea] xMin]
    set best {}
    for {set index 0} {$index < [llength $rows] - 1} {incr index} {
        lassign [lindex $rows $index] low high orient free
        lassign [lindex $rows [expr {$index + 1}]] next_low next_high next_orient next_free
        if {$next_low != $high} continue
        set dy [expr {abs(($low + $next_high) / 2 - $y)}]
        if {[llength $best] && $dy >= [lindex $best 2]} continue
        foreach stretch [spare_overlap $free $next_free] {
            lassign $stretch a b
            # first and last site-aligned positions that fit in the stretch
            set first [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
            set last [expr {$origin + (($b - $width - $origin) / $site) * $site}]
            if {$last < $first} continue
            set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
            set position [expr {min(max($want, $first), $last)}]
            set distance [expr {abs($position + $width / 2 - $x) + $dy}]
            if {![llength $best] || $distance < [lindex $best 2]} { set best [list $position $index $distance] }
        }
    }
    return $best
}

proc spare_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    $iterm connect $net
}

# Creates one group with its lower left corner at x in row index of rows, clocked by
# clock_net, and returns its instances.
proc spare_create_group {name rows x index clock_net scan_enable} {
    global spare_layout
    set block [ord::get_db_block]
    set low_net [odb::dbNet_create $block ${name}_lo]
    set high_net [odb::dbNet_create $block ${name}_hi]
    set insts {}
    foreach layout_row $spare_layout offset {0 1} {
        lassign [lindex $rows [expr {$index + $offset}]] low high orient
        set position $x
        foreach entry $layout_row {
            lassign $entry cell_name cell tie
            set master [spare_master $cell]
            set inst [odb::dbInst_create $block $master ${name}_$cell_name]
            $inst setOrient $orient
            $inst setLocation $position $low
            $inst setPlacementStatus FIRM
            incr position [$master getWidth]
            switch $tie {
                tie {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal]} { $iterm connect [expr {$cell eq "TIELOx1" ? $low_net : $high_net}] }
                    }
                }
                flop {
                    spare_connect $inst CLK $clock_net
                    spare_connect $inst D $low_net
                    spare_connect $inst SE $scan_enable
                    # the scan stitch takes the chain on from the flop's output net
                    spare_connect $inst QN [odb::dbNet_create $block ${name}_${cell_name}_qn]
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect [expr {$tie eq "lo" ? $low_net : $high_net}] }
                    }
                }
            }
            lappend insts $inst
        }
    }
    return $insts
}

# Places every group, clk_core ones on the grid and the two pclk ones beside the APB
# registers. Returns the number of groups.
proc place_spare_groups {} {
    global spare_row_pitch spare_point_pitch spare_merge_distance spare_pclk_points spare_layout
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set width [tcl::mathfunc::max {*}[lmap row $spare_layout {spare_row_width $row $dbu}]]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} { error "no scan_en net" }

    # grid points: rows every spare_row_pitch from half a pitch above the core's south
    # edge, points every spare_point_pitch, alternate rows offset by half a point pitch
    set half [expr {$spare_point_pitch / 2}]
    set points {}
    for {set row 0} {1} {incr row} {
        set y [expr {[microns [$core yMin]] + $spare_row_pitch / 2 + $row * $spare_row_pitch}]
        if {$y > [microns [$core yMax]]} break
        for {set column [expr {$row % 2 ? 0 : 1}]} {1} {incr column 2} {
            set x [expr {[microns [$core xMin]] + $column * $half}]
            if {$x > [microns [$core xMax]]} break
            lappend points [list $column $row [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        }
    }

    # Points whose own spot lies near them go first, then those moved out of blocked
    # areas, which are dropped where they would stand beside a group already placed.
    set rows [spare_free_rows]
    set plans {}
    foreach point $points {
        lassign $point column row x y
        set spot [spare_spot $rows $x $y $width $site]
        if {![llength $spot]} { error "no free spot for spare group $column $row" }
        lappend plans [list {*}$point {*}$spot]
    }
    set plans [lsort -integer -index 6 $plans]
    set placed {}
    set moved 0
    set dropped {}
    set groups 0
    set clock_net [$block findNet clk_core]
    foreach plan $plans {
        lassign $plan column row x y spot_x index distance
        set spot [spare_spot $rows $x $y $width $site]
        lassign $spot spot_x index distance
        set centre_x [expr {$spot_x + $width / 2}]
        set centre_y [lindex [lindex $rows $index] 1]
        set near 0
        foreach other $placed {
            if {abs([lindex $other 0] - $centre_x) + abs([lindex $other 1] - $centre_y) < $spare_merge_distance * $dbu} { set near 1 }
        }
        if {$near} {
            lappend dropped "${column}_$row"
            continue
        }
        if {$distance > $dbu} { incr moved }
        spare_create_group spare_${column}_$row $rows $spot_x $index $clock_net $scan_enable
        set rows [spare_take $rows $index $spot_x $width]
        lappend placed [list $centre_x $centre_y]
        incr groups
        puts [format "spare group %s_%s at %.3f %.3f, %.1f um from its grid point" $column $row \
            [microns $spot_x] [microns [lindex [lindex $rows $index] 0]] [microns $distance]]
    }
    puts "spare groups on the grid: $groups ($moved more than 1 um from their point, [llength $dropped] dropped beside another group: $dropped)"

    set pclk_net [$block findNet pclk]
    foreach point $spare_pclk_points {
        lassign $point column row x y
        set spot [spare_spot $rows [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width $site]
        if {![llength $spot]} { error "no free spot for spare group $column" }
        lassign $spot spot_x index distance
        spare_create_group spare_${column}_$row $rows $spot_x $index $pclk_net $scan_enable
        set rows [spare_take $rows $index $spot_x $width]
        incr groups
        puts [format "spare group %s_%s (pclk) at %.3f %.3f" $column $row [microns $spot_x] [microns [lindex [lindex $rows $index] 0]]]
    }
    global_connect
    return $groups
}

# register-tap leaves of clk_core: nets below a clock_registers_* tap, through buffers,
# that drive registers. Each leaf is listed once for each of its pins (driver and
# register clock pins) with the pin's location, because a flop hung on the leaf is
# wired to its nearest pin.
proc register_tap_leaves {} {
    set block [ord::get_db_block]
    set points {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_registers_\d+$} [$inst getName]]} continue
        set nets [list [[$inst findITerm Y] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            set pins {}
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    lappend pins $load
                } elseif {[is_flop $load]} {
                    if {![is_spare $load]} { lappend pins $load }
                } elseif {[regexp {^BUF} [[$load getMaster] getName]]} {
                    set output [[$load findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend nets $output }
                }
            }
            if {[llength $pins] < 2} continue
            foreach pin_inst $pins { lappend points [list $net {*}[instance_centre $pin_inst]] }
        }
    }
    return $points
}

proc nearest_leaf {points x y} {
    set best {}
    foreach point $points {
        lassign $point net point_x point_y
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} { set best [list $net $distance $point_x $point_y] }
    }
    return $best
}

# After the tree: each clk_core spare flop leaves clk_core for the register-tap leaf
# with the nearest pin. A group whose flops have no leaf pin within spare_leaf_reach
# moves, whole, to the free spot nearest a point 4 um short of that pin, on the way from
# its grid spot; cells that it covers are legalised afterwards. Returns the groups moved.
proc hang_spare_flops {} {
    global spare_leaf_reach spare_layout
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_net [$block findNet clk_core]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set width [tcl::mathfunc::max {*}[lmap row $spare_layout {spare_row_width $row $dbu}]]
    set leaves [register_tap_leaves]
    if {![llength $leaves]} { error "no register-tap leaves" }
    set groups {}
    foreach inst [spare_flops] {
        if {[[$inst findITerm CLK] getNet] ne $clock_net} continue
        dict lappend groups [spare_group $inst] $inst
    }
    set moved {}
    dict for {group flops} $groups {
        lassign [centroid $flops] x y
        lassign [nearest_leaf $leaves $x $y] net distance leaf_x leaf_y
        if {$distance > $spare_leaf_reach} {
            # only fixed cells, blockages and the lane strip stand in the way: the
            # legaliser moves the placed cells that the group covers
            set members {}
            foreach inst [$block getInsts] {
                if {[string match ${group}_* [$inst getName]]} { lappend members $inst }
            }
            foreach inst $members { $inst setPlacementStatus UNPLACED }
            set rows [spare_free_rows 1]
            set scale [expr {$distance > 4 ? ($distance - 4) / $distance : 0}]
            set target_x [expr {round(($x + ($leaf_x - $x) * $scale) * $dbu)}]
            set target_y [expr {round(($y + ($leaf_y - $y) * $scale) * $dbu)}]
            set spot [spare_spot $rows $target_x $target_y $width $site]
            if {![llength $spot]} { error "no free spot for spare group $group" }
            lassign $spot spot_x index
            foreach layout_row $spare_layout offset {0 1} {
                lassign [lindex $rows [expr {$index + $offset}]] low high orient
                set position $spot_x
                foreach entry $layout_row {
                    set inst [$block findInst ${group}_[lindex $entry 0]]
                    $inst setOrient $orient
                    $inst setLocation $position $low
                    incr position [[$inst getMaster] getWidth]
                }
            }
            foreach inst $members { $inst setPlacementStatus FIRM }
            lassign [centroid $flops] new_x new_y
            lassign [nearest_leaf $leaves $new_x $new_y] net distance
            puts [format "spare group %s moved from %.1f %.1f to %.1f %.1f, leaf %.1f um away" $group $x $y $new_x $new_y $distance]
            lappend moved $group
        }
        foreach inst $flops {
            lassign [instance_centre $inst] fx fy
            lassign [nearest_leaf $leaves $fx $fy] net distance
            set iterm [$inst findITerm CLK]
            $iterm disconnect
            $iterm connect $net
            puts [format "spare flop %s on leaf %s, %.1f um" [$inst getName] [$net getName] $distance]
        }
    }
    return $moved
}

proc set_spares_dont_touch {value} {
    foreach inst [spare_instances] { $inst setDoNotTouch $value }
}
