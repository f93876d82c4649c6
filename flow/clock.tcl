proc design_block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / [[design_block] getDbUnitsPerMicron]}]
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [instance_centre $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# insert_buffer appends a number to the name that it is given
proc named_instance {prefix} {
    set found {}
    foreach inst [[design_block] getInsts] {
        if {[string match $prefix* [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] instances named $prefix" }
    return [lindex $found 0]
}

# sink groups
proc is_flop {inst} {
    return [string match {*DF[FH]*} [[$inst getMaster] getName]]
}

proc lane_registers {lane} {
    set found {}
    foreach inst [[design_block] getInsts] {
        if {[string match "u_lane$lane.*" [$inst getName]] && [is_flop $inst]} { lappend found $inst }
    }
    if {[llength $found] != 133} { error "lane $lane has [llength $found] registers, not 133" }
    return $found
}

proc lane_clock_gate {lane} {
    set inst [[design_block] findInst "u_lane$lane.u_lane_clock.u_nor"]
    if {$inst eq "NULL"} { error "no lane clock NOR2 in lane $lane" }
    return $inst
}

proc sram_macros {} {
    global macro_master
    set found {}
    foreach inst [[design_block] getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master} { lappend found $inst }
    }
    return $found
}

# sram clock pins
proc disconnect_sram_clocks {} {
    set pins {}
    foreach inst [sram_macros] {
        foreach name {rclk wclk} {
            set iterm [$inst findITerm $name]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne "clk_core"} { error "[$inst getName]/$name is not on clk_core" }
            $iterm disconnect
            lappend pins [list [$inst getName] $name]
        }
    }
    return $pins
}

proc clock_root_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set next "NULL"
        foreach name {A CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL"} { set next [$iterm getNet]; break }
        }
        set net $next
    }
    return ""
}

# clock arrivals
proc pin_vertex {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { set pin [sta::get_port_pin [get_ports $pin_name]] }
    return [lindex [$pin vertices] 0]
}

# The arrival of a clock's edge at a pin in ps from that edge at its source, midway
# between the early and the late path, so the figure is free of the OCV derates.
# The lane clock pins are read at their port buffers' outputs, because the generated
# clocks start at the ports and the core clock's paths end there.
proc clock_arrival {pin_name clock corner {transition rise}} {
    sta::worst_slack_cmd max
    set vertex [pin_vertex $pin_name]
    set clock_object [sta::find_clock $clock]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock mark]} continue
            if {$path_corner ne $corner || $path_clock ne $clock} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            dict lappend times $side [expr {[$path arrival] - [$clock_object time $edge]}]
        }
        $paths finish
    }
    if {![dict exists $times min] || ![dict exists $times max]} { error "no $clock arrival at $pin_name at $corner" }
    set early [tcl::mathfunc::min {*}[dict get $times min]]
    set late [tcl::mathfunc::max {*}[dict get $times max]]
    return [expr {1e12 * ($early + $late) / 2}]
}

# Data arrival at a pin for each edge, midway between early and late, earliest and
# latest over both edges.
proc data_arrival_range {pin_name clock corner} {
    sta::worst_slack_cmd max
    set vertex [pin_vertex $pin_name]
    set clock_object [sta::find_clock $clock]
    set nominal {}
    foreach transition {rise fall} {
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) } [$path tag] -> path_corner path_clock mark]} continue
                if {$path_corner ne $corner || $path_clock ne $clock} continue
                dict lappend times $side [expr {1e12 * ([$path arrival] - [$clock_object time [expr {$mark eq "^" ? "rise" : "fall"}]])}]
            }
            $paths finish
        }
        if {[dict exists $times min] && [dict exists $times max]} {
            lappend nominal [expr {([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2}]
        }
    }
    if {![llength $nominal]} { error "no $clock data arrival at $pin_name at $corner" }
    return [list [tcl::mathfunc::min {*}$nominal] [tcl::mathfunc::max {*}$nominal]]
}

proc clock_pins {insts name} {
    set pins {}
    foreach inst $insts { lappend pins "[$inst getName]/$name" }
    return $pins
}

proc corner_names {} {
    set names {}
    foreach scene [sta::scenes] { lappend names $scene }
    return $names
}

# insertion and skew per sink group
proc report_clock_sinks {} {
    set lane_insts {}
    for {set lane 0} {$lane < 4} {incr lane} { lappend lane_insts {*}[lane_registers $lane] }
    set other_insts {}
    foreach inst [[design_block] getInsts] {
        if {![is_flop $inst] || [string match u_lane* [$inst getName]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL" || [clock_root_port $clock_net] ne "clk_core"} continue
        lappend other_insts $inst
    }
    set sram_pins {}
    foreach inst [sram_macros] { lappend sram_pins "[$inst getName]/rclk" "[$inst getName]/wclk" }
    set groups [list \
        "lane registers" [clock_pins $lane_insts CLK] rise \
        "other flops" [clock_pins $other_insts CLK] rise \
        "sram clock pins" $sram_pins rise \
        "lane clock pins" [list [lane_clock_driver 0] [lane_clock_driver 1] [lane_clock_driver 2] [lane_clock_driver 3]] rise]
    foreach corner [corner_names] {
        set all_flops {}
        foreach {group pins transition} $groups {
            set times {}
            foreach pin $pins { lappend times [clock_arrival $pin clk_core $corner $transition] }
            set earliest [tcl::mathfunc::min {*}$times]
            set latest [tcl::mathfunc::max {*}$times]
            if {$group ne "lane clock pins"} { lappend all_flops $earliest $latest }
            puts [format "clock %-5s %-16s %5d pins  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
                $corner $group [llength $pins] $earliest $latest [expr {$latest - $earliest}]]
        }
        puts [format "clock %-5s flops and sram pins skew %5.1f ps" $corner \
            [expr {[tcl::mathfunc::max {*}$all_flops] - [tcl::mathfunc::min {*}$all_flops]}]]
    }
}

# lane clock windows
# D is the lane clock's arrival at its pin less the data's arrival at the lane pins, both
# from the same rising edge of clk_core. The lane clock's rising edge is clk_core's
# falling edge, so its pin arrival is taken on the falling clock and carries the half
# period, which is removed here.
proc lane_clock_driver {lane} {
    set driver [[[[design_block] findBTerm lck$lane] getNet] getFirstOutput]
    return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Every eighth data pin and the valid pin stand for the lane, because reading all 133
# takes most of a minute per lane and corner. The lane table reads every pin.
proc lane_port_sample {lane} {
    set ports [get_ports "lane${lane}_valid"]
    for {set bit 0} {$bit < 132} {incr bit 8} { lappend ports [get_ports "lane${lane}_data\[$bit\]"] }
    lappend ports [get_ports "lane${lane}_data\[131\]"]
    return $ports
}

proc lane_window {lane corner} {
    set clock_pin [clock_arrival [lane_clock_driver $lane] clk_core $corner rise]
    set earliest 1e9
    set latest -1e9
    foreach port [lane_port_sample $lane] {
        lassign [data_arrival_range [get_full_name $port] clk_core $corner] early late
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
    }
    return [list [expr {$clock_pin - $latest}] [expr {$clock_pin - $earliest}] $clock_pin]
}

proc report_lane_windows {} {
    foreach corner [corner_names] {
        set pins {}
        for {set lane 0} {$lane < 4} {incr lane} {
            lassign [lane_window $lane $corner] low high clock_pin
            lappend pins $clock_pin
            set inside [expr {$low >= -32.5 && $high <= 52.5 ? "inside" : "OUTSIDE"}]
            puts [format "lane %d %-5s D %6.1f to %6.1f ps (window -32.5 to 52.5, centre 10)  %s" $lane $corner $low $high $inside]
        }
        puts [format "lane clocks %-5s lane to lane skew %5.1f ps" $corner \
            [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
    }
}

# Two delay cells sit between the lane NOR2 and the port buffer, a little inside the
# lane clock pin. The four lanes are alike, so each candidate pair is tried on lane 0
# and the pair that brings D nearest its centre at the given corner goes to all lanes.
proc centre_lane_windows_insert {pair} {
    set block [design_block]
    for {set lane 0} {$lane < 4} {incr lane} {
        set gate [lane_clock_gate $lane]
        set pin_box [[lindex [[$block findBTerm lck$lane] getBPins] 0] getBBox]
        lassign [instance_centre $gate] gate_x gate_y
        set x [expr {($gate_x + [microns [$pin_box xMin]]) / 2}]
        set y [expr {($gate_y + [microns [$pin_box yMin]]) / 2}]
        foreach stage {0 1} cell $pair {
            set net [[[lane_delay_driver $lane $stage] findITerm Y] getNet]
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
                -location [list $x $y] -buffer_name lane${lane}_clock_delay_$stage
        }
    }
}

proc lane_delay_driver {lane stage} {
    if {$stage == 0} { return [lane_clock_gate $lane] }
    return [named_instance lane${lane}_clock_delay_[expr {$stage - 1}]]
}

proc centre_lane_windows_tune {corner pairs} {
    set centre 10.0
    set best ""
    set best_error 1e9
    foreach pair $pairs {
        for {set lane 0} {$lane < 4} {incr lane} {
            foreach stage {0 1} cell $pair { replace_cell [[named_instance lane${lane}_clock_delay_$stage] getName] $cell }
        }
        estimate_parasitics -placement
        lassign [lane_window 0 $corner] low high
        set error [expr {abs(($low + $high) / 2 - $centre)}]
        puts [format "lane delay %-40s D %6.1f to %6.1f ps on lane 0" $pair $low $high]
        if {$error < $best_error} { set best $pair; set best_error $error }
    }
    for {set lane 0} {$lane < 4} {incr lane} {
        foreach stage {0 1} cell $best {
            set cell_inst [named_instance lane${lane}_clock_delay_$stage]
            replace_cell [$cell_inst getName] $cell
            $cell_inst setDoNotTouch 1
        }
    }
    puts "lane delay cells $best"
}

# lane output cells
# The lane registers, their output inverters and port buffers move to SLVT. The faster
# data branch needs less delay in the lane clock branch to centre the window, which
# keeps the lane clock pins inside the insertion limit.
proc speed_up_lane_outputs {} {
    set count 0
    foreach link [lane_output_chain] {
        set inst [lindex $link 0]
        if {[regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster]} {
            replace_cell [$inst getName] $faster
            incr count
        }
    }
    puts "lane outputs: $count cells moved to SLVT"
}

# cells from each lane pin back to its register, each with the net that it drives
proc lane_output_chain {} {
    set chain {}
    foreach bterm [[design_block] getBTerms] {
        if {![regexp {^lane\d_(data|valid)} [$bterm getName]]} continue
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            lappend chain [list $inst $net]
            if {[is_flop $inst]} break
            set input [$inst findITerm A]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
    }
    return $chain
}

# lane scan neighbours
# A lane register's output drives the protected path to its port and the next scan
# input. Hold repair buffers at the driver, which it cannot do on a net with a protected
# load (RSZ-3009), so every load off the port path moves behind a delay cell of its own.
# The cell's output net is then free for hold repair.
proc split_lane_scan_loads {cell} {
    set port_path {}
    foreach link [lane_output_chain] {
        set inst [lindex $link 0]
        if {![is_flop $inst]} { dict set port_path [$inst getName] 1 }
    }
    set count 0
    for {set lane 0} {$lane < 4} {incr lane} {
        foreach inst [lane_registers $lane] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set loads {}
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    if {[dict exists $port_path [[$load getInst] getName]]} continue
                    lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
                if {[llength $loads] == 0} continue
                lassign [instance_centre $inst] x y
                insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
                    -location [list $x $y] -buffer_name lane_scan_split_$count -net_name lane_scan_split_net_$count
                incr count
            }
        }
    }
    puts "lane scan neighbours: $count loads moved behind $cell"
}

# lane output paths
# With both corners loaded, the lane clocks' generated latency mixes the corners, so the
# timer reports lane windows that are not there (slow data against a fast lane clock).
# Repair would spend itself on them, so the lane ports are taken out of this session's
# analysis, and the lane output inverters and buffers and the nets from them to the pins
# are kept as they are. The windows are measured by lane_window instead. The register
# and its own output net stay free, because that net also feeds the next scan input,
# which may need a hold buffer, and the resizer cannot buffer the net of a held driver.
proc protect_lane_paths {} {
    set_false_path -to [get_ports {lane*_data[*] lane*_valid}]
    set count 0
    foreach link [lane_output_chain] {
        lassign $link inst net
        set held [expr {![is_flop $inst]}]
        $inst setDoNotTouch $held
        $net setDoNotTouch $held
        incr count $held
    }
    puts "lane paths: $count cells kept as they are"
}

# clock trunk
proc snap_location {x y} {
    set block [design_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set column [expr {round(($x * $dbu - [$core xMin]) / $site_width)}]
    set row [expr {round(($y * $dbu - [$core yMin]) / $row_height)}]
    return [list [expr {[$core xMin] + $column * $site_width}] [expr {[$core yMin] + $row * $row_height}]]
}

proc create_clock_buffer {name master input_net x y} {
    set block [design_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[snap_location $x $y]
    $inst setPlacementStatus PLACED
    set held [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    [$inst findITerm A] connect $input_net
    $input_net setDoNotTouch $held
    # the net is named apart from its driver, because a SPEF reader takes a node
    # name:index of a net that shares an instance's name for a pin of that instance
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    $inst setDoNotTouch 1
    return $output_net
}

# Buffers every spacing um or less on the straight line from one point to another, the
# last one at the far point. Returns the last buffer's output net.
proc clock_trunk {prefix master input_net from to spacing} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {max(1, int(ceil($length / $spacing)))}]
    set net $input_net
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$from_x + ($to_x - $from_x) * $step / $count}]
        set y [expr {$from_y + ($to_y - $from_y) * $step / $count}]
        set net [create_clock_buffer ${prefix}_$step $master $net $x $y]
        lappend ::clock_trunk_points [list $net $x $y $step]
    }
    return $net
}

# The trunk buffer that reaches a point earliest, at about 35 ps a stage and 0.5 ps/um
# of loaded wire to the point. The root is left to the two trunks.
proc earliest_trunk_net {x y} {
    set best ""
    set best_score 1e9
    foreach point $::clock_trunk_points {
        lassign $point net trunk_x trunk_y depth
        if {$depth == 0} continue
        set score [expr {35 * $depth + 0.5 * (abs($trunk_x - $x) + abs($trunk_y - $y))}]
        if {$score < $best_score} { set best $net; set best_score $score }
    }
    return $best
}

proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Large clock gates are placed at their registers' centroid, so their own trees start
# among their loads rather than beside the enable logic.
proc move_clock_gates {minimum_sinks} {
    foreach inst [[design_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set sinks {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks [$iterm getInst] }
        }
        if {[llength $sinks] < $minimum_sinks} continue
        lassign [centroid $sinks] x y
        $inst setLocation {*}[snap_location $x $y]
        puts [format "clock gate %s with %d registers moved to %.1f %.1f" [$inst getName] [llength $sinks] $x $y]
    }
}

# clock gate groups: a large gate alone, small ones by the module that holds them
proc clock_gate_group {inst minimum_sinks} {
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    if {$sinks >= $minimum_sinks} { return [$inst getName] }
    return [lindex [split [$inst getName] .] 0]
}

proc build_clock_trunk {trunk_buffer feed_buffer tap_buffer spacing minimum_sinks} {
    set block [design_block]
    set clock_net [$block findNet clk_core]

    # sinks of clk_core by kind
    set lane_pins {{} {} {} {}}
    set gate_pins {}
    set register_pins {}
    set centre_insts {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict lappend gate_pins [clock_gate_group $inst $minimum_sinks] $iterm
        } elseif {[regexp {^u_lane(\d)\.} $name -> lane]} {
            lset lane_pins $lane [concat [lindex $lane_pins $lane] [list $iterm]]
        } elseif {[is_flop $inst]} {
            lappend register_pins $iterm
            lappend centre_insts $inst
        } else {
            error "unexpected clk_core sink $name/[[$iterm getMTerm] getName]"
        }
    }
    dict for {group pins} $gate_pins {
        foreach iterm $pins {
            foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
                if {[$load isInputSignal]} { lappend centre_insts [$load getInst] }
            }
        }
    }

    # points
    set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
    set root_x [expr {[microns [$port_box xMax]] + 1.5}]
    set root_y [expr {[microns [$port_box yMax]] + 1.5}]
    set lane_points {}
    set east_x 1e9
    set east_y 0.0
    for {set lane 0} {$lane < 4} {incr lane} {
        lassign [centroid [lane_registers $lane]] x y
        lappend lane_points [list [expr {$x - 2}] $y]
        set east_x [expr {min($east_x, $x - 12)}]
        set east_y [expr {$east_y + $y / 4}]
    }
    set centre [centroid $centre_insts]
    puts [format "clock root %.1f %.1f, east end %.1f %.1f, centre %.1f %.1f" $root_x $root_y $east_x $east_y {*}$centre]

    # root, east trunk and lane taps
    # Each lane has four taps, for four bands of its registers from south to north, with
    # no tree below them, which keeps the clock slew at the registers under 60 ps. The
    # lane NOR2 joins the band nearest to it. All four hang on one feed buffer.
    set root_net [create_clock_buffer clock_root $trunk_buffer $clock_net $root_x $root_y]
    set ::clock_trunk_points [list [list $root_net $root_x $root_y 0]]
    set east_net [clock_trunk clock_east $trunk_buffer $root_net [list $root_x $root_y] [list $east_x $east_y] $spacing]
    set taps {}
    set parts 4
    for {set lane 0} {$lane < 4} {incr lane} {
        lassign [lindex $lane_points $lane] x y
        set feed [create_clock_buffer clock_lane_feed_$lane $feed_buffer $east_net [expr {$x - 4}] $y]
        set registers {}
        set gate_pin ""
        foreach iterm [lindex $lane_pins $lane] {
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                lappend registers [list $iterm [lindex [instance_centre $inst] 1]]
            } else {
                set gate_pin $iterm
            }
        }
        set registers [lsort -real -index 1 $registers]
        set gate_y [lindex [instance_centre [$gate_pin getInst]] 1]
        set gate_part 0
        set best_distance 1e9
        for {set part 0} {$part < $parts} {incr part} {
            set first [expr {$part * [llength $registers] / $parts}]
            set last [expr {($part + 1) * [llength $registers] / $parts - 1}]
            set pins {}
            set insts {}
            foreach item [lrange $registers $first $last] {
                lappend pins [lindex $item 0]
                lappend insts [[lindex $item 0] getInst]
            }
            lassign [centroid $insts] part_x part_y
            if {abs($part_y - $gate_y) < $best_distance} { set gate_part $part; set best_distance [expr {abs($part_y - $gate_y)}] }
            set net [create_clock_buffer clock_lane_${lane}_$part $tap_buffer $feed [expr {$part_x - 2}] $part_y]
            move_pins $pins $net
            lappend taps clock_lane_${lane}_$part
        }
        move_pins [list $gate_pin] [[[$block findInst clock_lane_${lane}_$gate_part] findITerm Y] getNet]
    }

    # centre trunk, then a tap for the other registers and one for each clock gate group
    # centre trunk, then a tap for the other registers and one for each clock gate group
    set centre_net [clock_trunk clock_centre $trunk_buffer $root_net [list $root_x $root_y] $centre $spacing]
    set register_net [create_clock_buffer clock_registers $tap_buffer $centre_net {*}$centre]
    move_pins $register_pins $register_net
    lappend taps clock_registers
    set index 0
    dict for {group pins} $gate_pins {
        set insts {}
        foreach iterm $pins { lappend insts [$iterm getInst] }
        set name clock_gates_$index
        set source [earliest_trunk_net {*}[centroid $insts]]
        set net [create_clock_buffer $name $tap_buffer $source {*}[centroid $insts]]
        move_pins $pins $net
        lappend taps $name
        puts [format "%s for %s, %d clock gates at %.1f %.1f, fed from %s" $name $group [llength $pins] {*}[centroid $insts] [$source getName]]
        incr index
    }

    set trunk_nets {}
    foreach net [$block getNets] {
        if {[regexp {^clock_(root|east_\d+|centre_\d+)_net$} [$net getName]]} { lappend trunk_nets $net }
    }
    return [list $trunk_nets $taps]
}

proc gated_clock_nets {} {
    set nets {}
    foreach inst [[design_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm GCLK] getNet] }
    }
    return $nets
}


# registers below a tap, through buffers and clock gates
proc tap_registers {tap} {
    set block [design_block]
    set pins {}
    set nets [list [[[$block findInst $tap] findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            if {[string match clock_sram_* [$inst getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $pins
}

# A delay in front of a tap shifts all its registers alike, so a sample of them is
# enough while delays are tried.
proc sample_pins {pins count} {
    set step [expr {max(1, [llength $pins] / $count)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} { lappend sample [lindex $pins $index] }
    return $sample
}

proc arrival_statistics {pins corner} {
    set times {}
    foreach pin $pins { lappend times [clock_arrival $pin clk_core $corner] }
    set total 0.0
    foreach time $times { set total [expr {$total + $time}] }
    return [list [tcl::mathfunc::min {*}$times] [expr {$total / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# tap balance
# Candidates are inserted first and tried afterwards, because the estimator loses track
# of a buffer inserted after a resize. Parasitics are estimated again after each resize,
# or the new cell's output net keeps the old load and reads 25 ps early.
proc balance_clock_taps {taps corner candidates lane_candidates} {
    set block [design_block]
    set groups {}
    # The SRAM clock pins keep their first arrival while delays are tried in front of
    # their taps, so those groups are followed at the tap output with a fixed offset.
    set offsets {}
    foreach tap $taps {
        set pins [tap_registers $tap]
        set statistics [arrival_statistics $pins $corner]
        set sample [sample_pins $pins 12]
        if {[string match clock_sram_* $tap]} {
            set sample [list $tap/Y]
            dict set offsets $tap [expr {[lindex $statistics 1] - [clock_arrival $tap/Y clk_core $corner]}]
        }
        dict set groups $tap [list $sample $statistics]
        lassign $statistics earliest mean last
        puts [format "tap %-16s %5d registers  %6.1f %6.1f %6.1f ps" $tap [llength $pins] $earliest $mean $last]
    }

    # delays to insert: {label taps target stages}
    set plans {}

    # The lane registers are held at about 222 ps. Later ones push the lane clock pins past
    # 350 ps, and earlier ones stretch the skew over the flops past 80 ps. Sign-off lists
    # them as registers clocked apart from the mean for pin timing.
    set lane_target 222.0
    for {set lane 0} {$lane < 4} {incr lane} {
        set feed clock_lane_feed_$lane
        set lane_pins [concat {*}[lmap tap [lsearch -all -inline $taps clock_lane_${lane}_*] {tap_registers $tap}]]
        set lane_mean [lindex [arrival_statistics $lane_pins $corner] 1]
        set offset [expr {$lane_mean - [clock_arrival $feed/Y clk_core $corner]}]
        dict set groups $feed [list [list $feed/Y] [list $lane_mean $lane_mean $lane_mean]]
        if {$lane_mean < $lane_target - 5} {
            lappend plans [list $feed [list $feed] [expr {$lane_target - $offset}] [expr {int(ceil(($lane_target - $lane_mean) / 55.0))}]]
        }
    }
    puts [format "lane target %.1f ps" $lane_target]

    # Every other tap is brought within 15 ps of the latest tap's mean. The spread
    # between taps would otherwise come back as hold buffers on the short paths
    # between the groups, several thousand of them.
    set latest_mean 0.0
    foreach tap $taps {
        if {[string match clock_lane_* $tap]} continue
        set latest_mean [expr {max($latest_mean, [lindex [dict get $groups $tap] 1 1])}]
    }
    foreach tap $taps {
        if {[string match clock_lane_* $tap]} continue
        lassign [lindex [dict get $groups $tap] 1] earliest mean last
        if {$mean >= $latest_mean - 15} continue
        set target [expr {$latest_mean - 5}]
        set stages [expr {int(ceil(($target - $mean) / 55.0))}]
        if {[string match clock_sram_* $tap]} { set target [expr {$target - [dict get $offsets $tap]}] }
        lappend plans [list $tap [list $tap] $target $stages]
    }
    puts [format "latest tap mean %.1f ps" $latest_mean]

    set inserted {}
    foreach plan $plans {
        lassign $plan label tap_names target stages
        set head [$block findInst [lindex $tap_names 0]]
        set location [instance_centre $head]
        set loads {}
        foreach tap $tap_names { lappend loads $tap/A }
        set buffers {}
        for {set stage 0} {$stage < $stages} {incr stage} {
            # the trunk's nets and taps are held while the tree is built and repaired
            set source [[$head findITerm A] getNet]
            set held [$source isDoNotTouch]
            $source setDoNotTouch 0
            foreach pin $loads { [$block findInst [file dirname $pin]] setDoNotTouch 0 }
            set name clock_delay_${label}_$stage
            insert_buffer -buffer_cell [lindex $candidates 0] -load_pins [get_pins $loads] \
                -location $location -buffer_name $name
            $source setDoNotTouch $held
            foreach tap $tap_names { [$block findInst $tap] setDoNotTouch 1 }
            set head [named_instance $name]
            lappend buffers [$head getName]
            set loads [list [$head getName]/A]
        }
        lappend inserted [list $label $tap_names $target $buffers]
    }

    centre_lane_windows_insert [lindex $lane_candidates 0]
    estimate_parasitics -placement

    foreach plan $inserted {
        lassign $plan label tap_names target buffers
        set pins {}
        foreach tap $tap_names { lappend pins {*}[lindex [dict get $groups $tap] 0] }
        set best ""
        set best_error 1e9
        foreach candidate $candidates {
            foreach buffer $buffers { replace_cell $buffer $candidate }
            estimate_parasitics -placement
            lassign [arrival_statistics $pins $corner] earliest mean last
            set error [expr {abs($mean - $target)}]
            if {$error < $best_error} { set best $candidate; set best_error $error }
        }
        foreach buffer $buffers {
            replace_cell $buffer $best
            [$block findInst $buffer] setDoNotTouch 1
        }
        estimate_parasitics -placement
        lassign [arrival_statistics $pins $corner] earliest mean last
        puts [format "delay %-16s %d x %-20s mean %6.1f ps (target %6.1f)" $label [llength $buffers] $best $mean $target]
    }
    centre_lane_windows_tune $corner $lane_candidates
    estimate_parasitics -placement
}

# sram clock taps
# One buffer for each pair of SRAMs stands in the channel between their pin edges and
# drives the four clock pins, 100 fF in all. It is fed from the root of the ungated
# register tree, which keeps the trunk's own loads unchanged, and is balanced like the
# other taps.
proc build_sram_clock_taps {master} {
    set macros [lsort -command {apply {{a b} {expr {[lindex [instance_centre $a] 0] < [lindex [instance_centre $b] 0] ? -1 : 1}}}} [sram_macros]]
    set taps {}
    foreach {left right} $macros {
        set pins {}
        foreach inst [list $left $right] {
            foreach name {rclk wclk} {
                set iterm [$inst findITerm $name]
                if {[$iterm getNet] ne "NULL"} { error "[$inst getName]/$name is still connected" }
                lappend pins $iterm
            }
        }
        set x 0.0
        set y 0.0
        foreach iterm $pins {
            set box [$iterm getBBox]
            set x [expr {$x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]] / 4}]
            set y [expr {$y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]] / 4}]
        }
        set name clock_sram_[llength $taps]
        set source [[[[design_block] findInst clock_registers] findITerm Y] getNet]
        set output [create_clock_buffer $name $master $source $x $y]
        foreach iterm $pins { $iterm connect $output }
        lappend taps $name
        puts [format "%s at %.1f %.1f, fed from %s" $name $x $y [$source getName]]
    }
    return $taps
}
