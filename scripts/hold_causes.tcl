source flow/setup.tcl
source flow/clock.tcl
read_views slow
read_db [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$build_dir/4_cts.odb"}]
set block [ord::get_db_block]

# tap of a register, up its clock net
proc register_tap {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { return none }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return port }
        set cell [$driver getInst]
        set name [$cell getName]
        if {[regexp {^clock_lane_} $name]} { return lane }
        if {[regexp {^(clock_(registers|gates|sram)_\d+)} $name -> tap]} { return $tap }
        if {$name eq "clock_root" || [string match clock_hub* $name]} { return $name }
        set next "NULL"
        foreach pin {A CLK} {
            set input [$cell findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet]; break }
        }
        set net $next
    }
    return deep
}

proc is_hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

# the pins that a chain of hold buffers serves
proc chain_loads {inst} {
    set loads {}
    set pending [list $inst]
    while {[llength $pending]} {
        set cell [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                if {[is_hold_buffer [$load getInst]]} {
                    lappend pending [$load getInst]
                } else {
                    lappend loads $load
                }
            }
        }
    }
    return $loads
}

# the cell that drives a chain of hold buffers, or port
proc chain_driver {inst} {
    set cell $inst
    for {set depth 0} {$depth < 50} {incr depth} {
        set input [$cell findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} { return port }
        set cell [$driver getInst]
        if {![is_hold_buffer $cell]} { return $cell }
    }
    return ""
}

# each buffer counts under the first pin that its chain serves
set counts {}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr total
    set load [lindex [chain_loads $inst] 0]
    if {$load eq ""} {
        dict incr counts "no load"
        continue
    }
    set load_inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
        set kind "scan input"
    } elseif {[is_flop $load_inst]} {
        set kind "flop [[$load getMTerm] getName]"
    } elseif {[[$load_inst getMaster] isBlock]} {
        set kind "SRAM input"
    } else {
        set kind "logic input"
    }
    set driver [chain_driver $inst]
    if {$driver eq "port"} {
        dict incr counts "$kind from a port"
    } elseif {$driver eq ""} {
        dict incr counts "$kind, driver not found"
    } elseif {[is_flop $driver]} {
        set launch [register_tap $driver]
        set capture [register_tap $load_inst]
        set relation [expr {$launch eq $capture ? "same tap" : "other tap"}]
        if {$launch eq "lane" || $capture eq "lane"} { append relation ", lane" }
        dict incr counts "$kind, driven by a flop, $relation"
    } else {
        dict incr counts "$kind, driven by logic"
    }
}
set lines [list "hold buffers $total in [file tail [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "4_cts.odb"}]], by the first pin that each chain serves"]
foreach cause [lsort [dict keys $counts]] {
    lappend lines [format "%6d  %s" [dict get $counts $cause] $cause]
}
puts [join $lines "\n"]
if {[info exists ::env(HOLD_REPORT)]} {
    set handle [open $::env(HOLD_REPORT) w]
    puts $handle [join $lines "\n"]
    close $handle
}
