set scan_chain_count 8
set scan_core_chains 7
set scan_async_ports {core_rst_n presetn}
set synchroniser_first_stage *meta_q*
set scan_gate_group_size 100

# flop swap
# SDFH has only QN, like the DFFHQN that synthesis maps to, so D and QN keep their
# nets and the chains invert from cell to cell. swapMaster refuses the extra pins,
# so each flop is rebuilt under its own name.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
        set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# clock root port of a net, through clock gates, buffers and inverters
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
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

# First stages of synchronisers: the txll_sync wrapper's first register, and any flop
# fed straight from an asynchronous port or from a flop of the other clock. A chain
# never ends on one, because its output would then also reach a port.
proc synchroniser_first_stages {clock_of} {
    global scan_async_ports synchroniser_first_stage
    set stages {}
    foreach inst [scan_flops] {
        if {[string match $synchroniser_first_stage [$inst getName]]} { lappend stages [$inst getName] }
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $scan_async_ports} { lappend stages [$inst getName] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set source [[$driver getInst] getName]
        if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of [$inst getName]]} {
            lappend stages [$inst getName]
        }
    }
    return $stages
}

proc flop_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one group of flops, up its west half and down its east half
proc serpentine {flops} {
    set placed {}
    foreach inst $flops { lappend placed [list $inst {*}[flop_location $inst]] }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    set order {}
    foreach item [concat $west $east] { lappend order [lindex $item 0] }
    return $order
}

proc disconnect_port {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    if {$net eq "NULL"} return
    # drop the tie-off path that drove the port in the RTL
    while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
        if {$net eq "NULL"} break
    }
}

proc stitch_scan_chains {report} {
    global scan_chain_count scan_core_chains scan_gate_group_size
    set block [ord::get_db_block]

    set clock_of {}
    set domains {clk_core {} pclk {}}
    foreach inst [scan_flops] {
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $domains $root]} {
            error "scan flop [$inst getName] is clocked from '$root', not clk_core or pclk"
        }
        dict set clock_of [$inst getName] $root
        dict lappend domains $root $inst
    }
    set first_stages [synchroniser_first_stages $clock_of]

    # chains 0 to 6 split clk_core in clock groups, chain 7 takes pclk
    # Each group is one tap of the clock tree. The groups follow one another from west
    # to east and the lane registers, the earliest sinks, come last, so that a chain
    # crosses from one group to the next only a few times, and into the lanes only from
    # a later group.
    set order {}
    set lanes {}
    dict for {group insts} [clock_groups $scan_gate_group_size] {
        if {[string match lane:* $group]} {
            lappend lanes [list $group $insts]
        } else {
            lappend order [list $group [lindex [centroid $insts] 0] $insts]
        }
    }
    set core {}
    foreach item [lsort -real -index 1 $order] { lappend core {*}[serpentine [lindex $item 2]] }
    foreach item [lsort -index 0 $lanes] { lappend core {*}[serpentine [lindex $item 1]] }
    set core_names [lsort [lmap inst [dict get $domains clk_core] {$inst getName}]]
    if {[lsort [lmap inst $core {$inst getName}]] ne $core_names} {
        error "clock groups hold [llength $core] flops, clk_core clocks [llength $core_names]"
    }
    set count [llength $core]
    set chains {}
    for {set k 0} {$k < $scan_core_chains} {incr k} {
        set first [expr {$k * $count / $scan_core_chains}]
        set last [expr {($k + 1) * $count / $scan_core_chains - 1}]
        lappend chains [list clk_core [lrange $core $first $last]]
    }
    lappend chains [list pclk [serpentine [dict get $domains pclk]]]

    set handle [open $report w]
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        lassign [lindex $chains $k] clock flops
        if {[llength $flops] == 0} { error "scan chain $k on $clock has no flops" }

        # keep a synchroniser's first stage off the chain's end
        set end [expr {[llength $flops] - 1}]
        while {$end > 0 && [[lindex $flops $end] getName] in $first_stages} { incr end -1 }
        if {$end < 0 || [[lindex $flops $end] getName] in $first_stages} { error "scan chain $k ends on a synchroniser" }
        set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

        set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
        foreach inst $flops {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set scan_out [$block findBTerm "scan_out\[$k\]"]
        disconnect_port $scan_out
        $scan_out connect $previous

        puts $handle "chain $k clock $clock length [llength $flops] in scan_in\[$k\] out scan_out\[$k\]"
        set index 0
        foreach inst $flops {
            puts $handle "  $index [$inst getName]"
            incr index
        }
        puts "scan chain $k: $clock, [llength $flops] flops"
    }
    close $handle
}
