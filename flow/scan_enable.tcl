# scan enable fanout
# repair_design builds the scan enable trees for slew on estimated wires, and leaves
# nets of 55 to 90 SE pins on one BUFx24. Routed, such a net is a long chain of short
# segments and vias, and in signoff-3 the pins at its far end read 200 to 330 ps of slew
# at FF (26 pins over the 320 ps limit, on two nets of 86 loads), where the SE pin has
# 1.20 fF against 0.97 at SS. Each net of the trees from scan_en and scan_mode with more
# loads than the limit is split into groups of neighbouring loads, each behind a buffer
# of its own at the group's centre. The trees are held constant in functional mode; in
# shift mode scan_en is timed from its port with 70% of the 10 ns shift period, which
# one more buffer stage barely touches.
proc scan_enable_tree_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set todo {}
    foreach port {scan_en scan_mode} { lappend todo [$block findNet $port] }
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
            }
        }
    }
    return $nets
}

# loads split into k groups by halving along the wider side
proc split_loads {loads k} {
    if {$k <= 1} { return [list $loads] }
    set xs {}; set ys {}
    foreach load $loads { lappend xs [lindex $load 1]; lappend ys [lindex $load 2] }
    set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set k1 [expr {($k + 1) / 2}]
    set n1 [expr {int(round(double([llength $loads]) * $k1 / $k))}]
    return [concat [split_loads [lrange $loads 0 [expr {$n1 - 1}]] $k1] \
        [split_loads [lrange $loads $n1 end] [expr {$k - $k1}]]]
}

proc split_scan_enable_nets {limit buffer_cell} {
    set added 0
    foreach net [scan_enable_tree_nets] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
            lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
        }
        set count [llength $loads]
        if {$count <= $limit} continue
        set groups [split_loads $loads [expr {($count + $limit - 1) / $limit}]]
        set net_name [$net getName]
        foreach group $groups {
            set sx 0; set sy 0; set pins {}
            foreach load $group {
                lappend pins [get_pins [lindex $load 0]]
                set sx [expr {$sx + [lindex $load 1]}]
                set sy [expr {$sy + [lindex $load 2]}]
            }
            set n [llength $group]
            set micron [[ord::get_db_block] getDbUnitsPerMicron]
            set location [list [expr {$sx / $n / double($micron)}] [expr {$sy / $n / double($micron)}]]
            insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $pins \
                -location $location -buffer_name scan_split_$added -net_name scan_split_net_$added
            incr added
        }
    }
    return $added
}
