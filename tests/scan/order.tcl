source scripts/own_timing.tcl
set chains_file $::env(SCAN_CHAINS)
if {![file exists $database]} { stop scan "$database does not exist" }
if {![file exists $chains_file]} { stop scan "$chains_file does not exist" }
read_views slow
read_db $database
set block [ord::get_db_block]

# the listed order
set listed {}
set handle [open $chains_file r]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) clock \S+ length (\d+)} $line -> chain length]} {
        dict set listed $chain {}
    } elseif {[regexp {^\s+(\d+) (\S+)$} $line -> position name]} {
        dict lappend listed $chain $name
    } elseif {[string trim $line] ne ""} {
        stop scan "$chains_file: line not understood: $line"
    }
}
close $handle
if {[dict size $listed] != 8} { stop scan "$chains_file lists [dict size $listed] chains, 8 expected" }

# scan inputs and ports reached from a net through buffers and delay cells
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# the netlist's order, walked from each scan input
dict for {chain names} $listed {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach name $names {
        set next [scan_successors $net]
        if {[llength $next] != 1} { stop scan "chain $chain position $position: [llength $next] scan inputs follow, 1 expected" }
        set inst [lindex $next 0]
        if {[string match scan_out* $inst] || [$inst getName] ne $name} {
            stop scan "chain $chain position $position: the netlist has [expr {[string match scan_out* $inst] ? $inst : [$inst getName]}], the list has $name"
        }
        set net [[$inst findITerm QN] getNet]
        incr position
    }
    set next [scan_successors $net]
    if {$next ne [list "scan_out\[$chain\]"]} { stop scan "chain $chain does not end on scan_out\[$chain\] after $position flops" }
}
puts "scan order: the netlist follows $chains_file on all 8 chains"
