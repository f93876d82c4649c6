# names of the synthesised netlist as the database spells them
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# a flop's register, without the cell kind that synthesis appends
proc register_name {name} {
    return [lindex [split $name $] 0]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc write_names {path names} {
    set handle [open $path w]
    foreach name $names { puts $handle $name }
    close $handle
}

proc read_names {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

# scan listing: chain -> header and names in order
proc read_chains {path} {
    set chains {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$} $line -> chain clock length in out]} {
            dict set chains $chain [dict create clock $clock in $in out $out names {}]
        } elseif {[regexp {^\s+(\d+) (\S+)$} $line -> position name]} {
            dict with chains $chain { lappend names $name }
        } elseif {[string trim $line] ne ""} {
            error "$path: line not understood: $line"
        }
    }
    close $handle
    return $chains
}

proc chain_position {chains name} {
    dict for {chain fields} $chains {
        set position [lsearch -exact [dict get $fields names] $name]
        if {$position >= 0} { return [list $chain $position] }
    }
    error "$name is in no scan chain"
}

proc write_chains {chains path} {
    set handle [open $path w]
    dict for {chain fields} $chains {
        set names [dict get $fields names]
        puts $handle "chain $chain clock [dict get $fields clock] length [llength $names] in [dict get $fields in] out [dict get $fields out]"
        set position 0
        foreach name $names {
            puts $handle "  $position $name"
            incr position
        }
    }
    close $handle
}

proc name_set {names} {
    set found {}
    foreach name $names { dict set found $name 1 }
    return $found
}

# Start cells are locked and start nets kept as they are, except the nets that the change
# touched, so that placement and repair work on the new cells and touched nets alone.
proc hold_start_design {} {
    global build_dir
    set block [ord::get_db_block]
    set start [name_set [read_names $build_dir/eco_start_instances.txt]]
    set free [name_set [read_names $build_dir/eco_touched_nets.txt]]
    set locked 0
    foreach inst [$block getInsts] {
        if {![dict exists $start [$inst getName]]} continue
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] ni {FIXED LOCKED COVER}} {
            $inst setPlacementStatus LOCKED
            incr locked
        }
    }
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
        if {[$net getName] in {VDD VSS}} continue
        if {![llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { [$iterm getInst] getName }] {}]]} continue
        set new_pins 0
        foreach iterm [$net getITerms] {
            if {![dict exists $start [[$iterm getInst] getName]]} { set new_pins 1; break }
        }
        if {$new_pins} continue
        $net setDoNotTouch 1
        incr kept
    }
    puts "start design held: $locked cells locked, $kept nets kept"
}

# endpoints of the change: pins of new cells and the inputs on touched nets
proc change_endpoints {} {
    global build_dir
    set block [ord::get_db_block]
    set start [name_set [read_names $build_dir/eco_start_instances.txt]]
    set pins {}
    foreach name [read_names $build_dir/eco_touched_nets.txt] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] in {D SI} && [regexp {^SDFH} [[$inst getMaster] getName]]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![string match output* [[$iterm getInst] getName]] || ![$iterm isInputSignal]} continue
            foreach port [[[[$iterm getInst] findITerm Y] getNet] getBTerms] { lappend pins [$port getName] }
        }
    }
    return [lsort -unique $pins]
}

proc report_change_endpoints {} {
    foreach pin [change_endpoints] {
        set found [get_pins -quiet $pin]
        if {![llength $found]} { set found [get_ports -quiet $pin] }
        if {![llength $found]} continue
        set setup [get_property $found slack_max]
        set hold [get_property $found slack_min]
        puts [format "  %-60s setup %10s hold %10s" $pin $setup $hold]
    }
}

proc check_change_setup {margin} {
    foreach pin [change_endpoints] {
        set found [get_pins -quiet $pin]
        if {![llength $found]} { set found [get_ports -quiet $pin] }
        if {![llength $found]} continue
        set setup [get_property $found slack_max]
        if {$setup ne "" && $setup < $margin} { error "$pin has $setup ps of setup slack, below $margin" }
    }
}
