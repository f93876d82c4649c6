# flavour changes on the routed block
# LVT, SLVT and RVT twins share one footprint and pin layout, so these changes need no
# new wire. The clock network, the lane registers and their paths to the pins, the lane
# clock branches, the scan enable trees and every instance held against repair are left
# alone, since the functional session here does not time the lane pins.

proc flavour_of {master} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { return "" }
    return $flavour
}

# cells from each lane clock pin back to its lane tap (port buffer, centring cells, the
# lane NOR2 and its enable's last gates), which the lane windows hang on
proc lane_clock_branch {} {
    set cells {}
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {![regexp {^lck\d$} [$bterm getName]]} continue
        set nets [list [list [$bterm getNet] 0]]
        while {[llength $nets]} {
            lassign [lindex $nets 0] net depth
            set nets [lrange $nets 1 end]
            if {$net eq "NULL" || $depth > 6} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[string match clock_lane_* [$inst getName]] || [is_flop $inst]} continue
            dict set cells [$inst getName] 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend nets [list [$iterm getNet] [expr {$depth + 1}]] }
            }
        }
    }
    if {![dict size $cells]} { error "no lane clock branch found from the lck ports" }
    return $cells
}

# drivers of the scan enable trees, whose slew the functional constraints do not judge
proc scan_enable_drivers {} {
    set cells {}
    foreach net [scan_enable_tree_nets] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { dict set cells [[$driver getInst] getName] 1 }
    }
    return $cells
}

proc flavour_free {inst} {
    global kept_cells
    if {![info exists kept_cells]} {
        set kept_cells [dict merge [lane_clock_branch] [scan_enable_drivers]]
        foreach link [lane_output_chain] { dict set kept_cells [[lindex $link 0] getName] 1 }
    }
    if {[$inst isDoNotTouch]} { return 0 }
    set name [$inst getName]
    if {[dict exists $kept_cells $name]} { return 0 }
    set master [[$inst getMaster] getName]
    if {[flavour_of $master] eq ""} { return 0 }
    if {[regexp {^(TAPCELL|FILLER|ICG|TIE)} $master]} { return 0 }
    if {[regexp {^(clock_|clkbuf_|clkload|scan_split_)} $name]} { return 0 }
    return 1
}

# worst setup and hold slack over an instance's signal pins
proc instance_slacks {name} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin is_register_clock]} continue
        set max [get_property $pin slack_max]
        set min [get_property $pin slack_min]
        if {$max ne "" && $max < $setup} { set setup $max }
        if {$min ne "" && $min < $hold} { set hold $min }
    }
    return [list $setup $hold]
}

proc endpoint_slack {endpoint check} {
    set property [dict get {hold slack_min setup slack_max} $check]
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} { set pin [get_ports $endpoint] }
    return [get_property $pin $property]
}

proc set_flavour {name flavour} {
    set inst [[ord::get_db_block] findInst $name]
    replace_cell $name [flavour_twin [[$inst getMaster] getName] $flavour]
}

# The timer's names carry no escapes, while the database's do, and get_pins and
# get_cells read a name as a pattern, so every name kept here is the database's.
proc pin_pattern {pin} {
    if {[get_property $pin is_port]} { return [string map {[ \\[ ] \\]} [get_full_name $pin]] }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return "[$inst getName]/[get_property $pin lib_pin_name]"
}

# instances on the data side of a path end, the endpoint's own register aside
proc path_instances {path_end} {
    set names {}
    set endpoint [get_property $path_end endpoint]
    set end_inst [expr {[get_property $endpoint is_port] ? "" : [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getName]}]
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        if {$name eq $end_inst || $name in $names} continue
        lappend names $name
    }
    return $names
}

# Path ends below a slack, the lane outputs aside, each as its endpoint and the instances
# on its data side. The path ends are read out at once, because they do not survive a
# change to the design. With both corners in one session the lane clocks take the fast
# corner's source latency at the slow one too, so the lanes are judged one corner at a
# time, by their own steps.
proc core_path_ends {delay slack count} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $slack -group_path_count $count -endpoint_path_count 1] {
        set endpoint [get_property $path_end endpoint]
        if {[get_property $endpoint is_port] && [string match lane* [get_full_name $endpoint]]} continue
        lappend found [list [pin_pattern $endpoint] [path_instances $path_end]]
    }
    return $found
}

# Each path end below the target takes slower (hold) or faster (setup) twins along its
# path, one instance at a time from the endpoint back, while the other check stays at
# its margin. Returns the endpoints that stay below the target.
proc repair_by_flavour {check target other_margin} {
    set block [ord::get_db_block]
    set steps [dict get {hold {SL L L R} setup {R L L SL}} $check]
    set delay [dict get {hold min setup max} $check]
    set path_ends [core_path_ends $delay $target 2000]
    set changed 0
    set open {}
    foreach path_end $path_ends {
        lassign $path_end endpoint names
        set slack [endpoint_slack $endpoint $check]
        foreach name [lreverse $names] {
            if {$slack >= $target} break
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![flavour_free $inst]} continue
            set flavour [flavour_of [[$inst getMaster] getName]]
            if {![dict exists $steps $flavour]} continue
            set_flavour $name [dict get $steps $flavour]
            lassign [instance_slacks $name] setup hold
            set other [expr {$check eq "hold" ? $setup : $hold}]
            set after [endpoint_slack $endpoint $check]
            if {$other < $other_margin || $after <= $slack} {
                set_flavour $name $flavour
                continue
            }
            set slack $after
            incr changed
        }
        if {$slack < $target} { lappend open [format "%s %.1f" $endpoint $slack] }
    }
    puts [format "%s by flavour: %d path ends below %.1f ps, %d instances changed, %d ends left" \
        $check [llength $path_ends] $target $changed [llength $open]]
    foreach line $open { puts "  left $line" }
    return $open
}

# Logic with setup slack to spare takes the next slower flavour (SLVT to LVT, LVT to
# RVT), for leakage and internal power. Every path that then falls below the margin
# takes its instances back, until none does.
proc recover_power_by_flavour {spare margin} {
    set block [ord::get_db_block]
    set kept {}
    foreach inst [$block getInsts] {
        if {![flavour_free $inst]} continue
        set flavour [flavour_of [[$inst getMaster] getName]]
        if {$flavour ni {SL L}} continue
        set name [$inst getName]
        lassign [instance_slacks $name] setup hold
        if {$setup >= $spare && $setup < 1e6} { dict set kept $name $flavour }
    }
    puts "lane paths and clock branches, scan enable drivers: [dict size $::kept_cells] cells kept as they are"
    dict for {name flavour} $kept { set_flavour $name [dict get {SL L L R} $flavour] }
    puts [format "power by flavour: %d instances with %.0f ps of setup slack take a slower twin" [dict size $kept] $spare]
    for {set round 0} {$round < 20} {incr round} {
        set path_ends [core_path_ends max $margin 5000]
        if {![llength $path_ends]} break
        set back 0
        foreach path_end $path_ends {
            foreach name [lindex $path_end 1] {
                if {[dict exists $kept $name]} {
                    set_flavour $name [dict get $kept $name]
                    dict unset kept $name
                    incr back
                }
            }
        }
        puts [format "  round %d: %d path ends below %.1f ps, %d instances back" $round [llength $path_ends] $margin $back]
        if {!$back} break
    }

    # slew on the slower drivers and the larger loads
    for {set round 0} {$round < 5} {incr round} {
        sta::with_output_to_variable report { report_check_types -max_slew -violators }
        set back 0
        foreach line [split $report "\n"] {
            if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
            if {$net eq ""} continue
            foreach pin [get_pins -quiet -of_objects $net] {
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $kept $name]} {
                    set_flavour $name [dict get $kept $name]
                    dict unset kept $name
                    incr back
                }
            }
        }
        puts [format "  slew round %d: %d instances back" $round $back]
        if {!$back} break
    }
    set counts {}
    dict for {name flavour} $kept { dict incr counts $flavour }
    puts "power by flavour: [dict size $kept] instances keep the slower twin (from: $counts)"
    return [dict size $kept]
}

# Each lane feed takes the flavour, SLVT, LVT or RVT, that brings the mean of its lane's
# registers nearest the target. The route stage sizes the feeds on global routes, and a
# lane tap's own twin moves its registers by about 4 ps only.
proc tune_lane_feeds_flavour {corner target} {
    set block [design_block]
    for {set lane 0} {$lane < 4} {incr lane} {
        set feed clock_lane_feed_$lane
        set sample [sample_pins [registers_below $feed Y] 16]
        set original [[[$block findInst $feed] getMaster] getName]
        set before [lindex [arrival_statistics $sample $corner] 1]
        set errors {}
        foreach flavour {SL L R} {
            set candidate [flavour_twin $original $flavour]
            swap_cell $feed $candidate
            dict set errors $candidate [expr {abs([lindex [arrival_statistics $sample $corner] 1] - $target)}]
        }
        set choice [lindex [lsort -real -stride 2 -index 1 $errors] 0]
        swap_cell $feed $choice
        set after [lindex [arrival_statistics $sample $corner] 1]
        puts [format "lane feed %-18s %-22s mean %6.1f ps -> %-22s %6.1f ps (target %.1f)" $feed $original $before $choice $after $target]
    }
}

# The driver of every pin whose slew is over the limit takes its next faster twin
# (RVT to LVT, LVT to SLVT), round after round, while hold stays at its margin.
proc repair_slew_by_flavour {hold_margin} {
    set block [ord::get_db_block]
    set changed 0
    for {set round 0} {$round < 5} {incr round} {
        sta::with_output_to_variable report { report_check_types -max_slew -violators }
        set drivers {}
        foreach line [split $report "\n"] {
            if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
            }
        }
        set moved 0
        foreach name [dict keys $drivers] {
            set inst [$block findInst $name]
            if {![flavour_free $inst]} continue
            set flavour [flavour_of [[$inst getMaster] getName]]
            if {![dict exists {R L L SL} $flavour]} continue
            set_flavour $name [dict get {R L L SL} $flavour]
            if {[lindex [instance_slacks $name] 1] < $hold_margin} {
                set_flavour $name $flavour
                continue
            }
            incr moved
        }
        puts [format "slew by flavour, round %d: %d drivers over the limit, %d faster" $round [dict size $drivers] $moved]
        incr changed $moved
        if {!$moved} break
    }
    return $changed
}
