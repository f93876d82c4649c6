# scan chain order along the clock tree
# The chains are stitched by location before the tree exists, so neighbours on a chain
# often hang on different clock gates, and the on-chip variation on the unshared part of
# their clock paths costs each such link a hold buffer or two. Once the tree is built,
# each chain keeps its flops and its ends but is ordered by a walk of the tree, so that
# consecutive flops share as much clock path as the tree allows. Sibling branches and
# the sinks of one net are taken nearest first, to keep the links short.

proc clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set path [linsert $path 0 [$cell getName]]
        set next "NULL"
        foreach pin {A CLK} {
            set input [$cell findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet]; break }
        }
        set net $next
    }
    return $path
}

proc nearest_first {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order $item
        set x [lindex $item 1]
        set y [lindex $item 2]
    }
    return $order
}

# items are {inst x y path}; returns the ordered items and the last location
proc tree_walk {items depth x y} {
    set sinks {}
    set branches {}
    foreach item $items {
        set path [lindex $item 3]
        if {[llength $path] <= $depth} {
            lappend sinks $item
        } else {
            dict lappend branches [lindex $path $depth] $item
        }
    }
    set order [nearest_first $sinks $x $y]
    if {[llength $order]} { lassign [lrange [lindex $order end] 1 2] x y }
    set groups {}
    dict for {name members} $branches {
        set sx 0
        set sy 0
        foreach item $members {
            set sx [expr {$sx + [lindex $item 1]}]
            set sy [expr {$sy + [lindex $item 2]}]
        }
        set n [llength $members]
        lappend groups [list $members [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    while {[llength $groups]} {
        set group [lindex [nearest_first $groups $x $y] 0]
        set groups [lsearch -all -inline -not -exact $groups $group]
        lassign [tree_walk [lindex $group 0] [expr {$depth + 1}] $x $y] part x y
        lappend order {*}$part
    }
    return [list $order $x $y]
}

# A lane register's scan load sits behind a delay cell of its own (split_lane_scan_loads),
# so the chain continues from that cell's output.
proc scan_output_net {inst} {
    set net [[$inst findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match lane_scan_split_* [[$iterm getInst] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} { return [$output getNet] }
        }
    }
    return $net
}

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

# repeaters left without a load once the scan inputs behind them have moved
proc remove_unloaded_repeaters {cells} {
    set removed 0
    foreach inst $cells {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output eq "" || $output eq "NULL"} continue
        if {[llength [$output getBTerms]]} continue
        set loaded 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { set loaded 1 }
        }
        if {$loaded} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    return $removed
}

proc read_scan_chains {report} {
    set chains {}
    set handle [open $report r]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> index clock length]} {
            dict set chains $index [dict create clock $clock length $length flops {}]
        } elseif {[regexp {^\s+\d+ (\S+)$} $line -> name]} {
            dict with chains $index { lappend flops $name }
        }
    }
    close $handle
    return $chains
}

proc order_scan_chains_by_tree {report output} {
    set block [ord::get_db_block]
    set chains [read_scan_chains $report]
    set clock_of {}
    foreach inst [scan_flops] {
        dict set clock_of [$inst getName] [clock_root [[$inst findITerm CLK] getNet]]
    }
    set first_stages [synchroniser_first_stages $clock_of]
    set handle [open $output.new w]
    set moved 0
    set repeaters {}
    dict for {index chain} $chains {
        set names [dict get $chain flops]
        if {[llength $names] != [dict get $chain length]} { error "scan chain $index: [llength $names] flops listed, length [dict get $chain length]" }
        set insts [lmap name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "scan chain $index: no flop $name" }
            set inst
        }]

        # chain ends: the scan input's net and the pin that leads to the scan output
        set first [lindex $insts 0]
        set last [lindex $insts end]
        set input_net [[$first findITerm SI] getNet]
        set last_net [scan_output_net $last]
        set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        # A repeater on that path can also drive functional loads, so the pin that moves is
        # the one nearest the flop whose buffer drives the scan path alone.
        set output_pin ""
        set shared [expr {[net_loads $port_net] > 1}]
        set net $port_net
        for {set depth 0} {$depth < 20} {incr depth} {
            if {$net eq $last_net} break
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL"} break
            if {!$shared} { set output_pin $input }
            set net [$input getNet]
            if {[net_loads $net] > 1} { set shared 1 }
        }
        if {$net ne $last_net} { error "scan chain $index: scan_out\[$index\] does not lead back to [$last getName]" }

        # walk of the tree from the chain's scan input
        set items {}
        foreach inst $insts {
            lassign [flop_location $inst] x y
            lappend items [list $inst $x $y [clock_path $inst]]
        }
        lassign [flop_location $first] x y
        set order [lmap item [lindex [tree_walk $items 0 $x $y] 0] {lindex $item 0}]
        if {[llength $order] != [llength $insts]} { error "scan chain $index: the walk lost flops" }

        # the chain never ends on a synchroniser's first stage
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [[lindex $order $end] getName] in $first_stages} { incr end -1 }
        if {[[lindex $order $end] getName] in $first_stages} { error "scan chain $index ends on a synchroniser" }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

        # restitch
        set previous $input_net
        foreach inst $order {
            set si [$inst findITerm SI]
            set driver [[$si getNet] getFirstOutput]
            if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] &&
                ![string match lane_scan_split_* [[$driver getInst] getName]] && [$si getNet] ne $input_net} {
                lappend repeaters [$driver getInst]
            }
            $si disconnect
            $si connect $previous
            set previous [scan_output_net $inst]
        }
        if {$output_pin eq ""} {
            set bterm [$block findBTerm "scan_out\[$index\]"]
            $bterm disconnect
            $bterm connect $previous
        } else {
            $output_pin disconnect
            $output_pin connect $previous
        }
        set position 0
        foreach a $insts b $order {
            if {$a ne $b} { incr moved }
        }
        puts $handle "chain $index clock [dict get $chain clock] length [llength $order] in scan_in\[$index\] out scan_out\[$index\]"
        foreach inst $order {
            puts $handle "  $position [$inst getName]"
            incr position
        }
    }
    close $handle
    file rename -force $output.new $output
    puts "scan repeaters left without a load and removed: [remove_unloaded_repeaters [lsort -unique $repeaters]]"
    return $moved
}
