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
                # the register that ends a chain drives its scan_out port
                set loads {}
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    if {[dict exists $port_path [[$load getInst] getName]]} continue
                    lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                }
                foreach bterm [$net getBTerms] {
                    lappend loads [sta::get_port_pin [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]]
                }
                if {[llength $loads] == 0} continue
                lassign [instance_centre $inst] x y
                insert_buffer -buffer_cell $cell -load_pins $loads \
                    -location [list $x $y] -buffer_name lane_scan_split_$count -net_name lane_scan_split_net_$count
                incr count
            }
        }
    }
    set inserted 0
    foreach inst [[design_block] getInsts] {
        if {[string match lane_scan_split_* [$inst getName]]} { incr inserted }
    }
    if {$inserted != $count} { error "lane scan neighbours: $inserted delay cells for $count loads" }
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
    }
    return $net
}

proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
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

# ungated register regions
# A grid over the registers' extent, five columns by two rows, so that no region is
# much wider than 45 um and a two-level tree spans it.
proc register_regions {insts {columns 5} {rows 2}} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [instance_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set width [expr {([tcl::mathfunc::max {*}$xs] - $x_low) / $columns + 1e-3}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - $y_low) / $rows + 1e-3}]
    set cells {}
    foreach inst $insts x $xs y $ys {
        set cell [expr {int(($x - $x_low) / $width) * $rows + int(($y - $y_low) / $height)}]
        dict lappend cells $cell $inst
    }
    # a cell of fewer than 60 registers joins the nearest larger one
    set centres {}
    dict for {cell members} $cells { dict set centres $cell [centroid $members] }
    foreach cell [dict keys $cells] {
        set members [dict get $cells $cell]
        if {[llength $members] >= 60} continue
        lassign [dict get $centres $cell] x y
        set nearest ""
        set best 1e9
        dict for {other other_members} $cells {
            if {$other == $cell || [llength $other_members] < 60} continue
            lassign [dict get $centres $other] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best} { set nearest $other; set best $distance }
        }
        if {$nearest eq ""} continue
        dict lappend cells $nearest {*}$members
        dict unset cells $cell
    }
    set regions {}
    foreach cell [lsort -integer [dict keys $cells]] { lappend regions [dict get $cells $cell] }
    return $regions
}

# large clock gates
# A gate with hundreds of registers needs a tree of three or four levels below it, which
# puts its registers 60 ps or more after those of a register tap. Each such gate is
# copied, with the same enable and test enable, so that every copy drives at most
# piece registers in one column of its own, at their centroid.
proc split_clock_gates {minimum_sinks piece} {
    set block [design_block]
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[instance_centre [$iterm getInst]]] }
        }
        if {[llength $sinks] < $minimum_sinks} continue
        set count [expr {int(ceil(double([llength $sinks]) / $piece))}]
        set sinks [lsort -real -index 1 $sinks]
        for {set part 0} {$part < $count} {incr part} {
            set pins [lmap item [lrange $sinks [expr {$part * [llength $sinks] / $count}] [expr {($part + 1) * [llength $sinks] / $count - 1}]] {lindex $item 0}]
            lassign [centroid [lmap iterm $pins {$iterm getInst}]] x y
            if {$part == 0} {
                set gate $inst
            } else {
                set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$part"]
                foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
                set net [odb::dbNet_create $block "[$gated getName]_copy$part"]
                [$gate findITerm GCLK] connect $net
                move_pins $pins $net
                incr copies
            }
            $gate setLocation {*}[snap_location $x $y]
            $gate setPlacementStatus PLACED
        }
        puts [format "clock gate %s: %d registers in %d copies" [$inst getName] [llength $sinks] $count]
    }
    return $copies
}

# clock group of each clk_core flop before the tree: its lane, its clock gate group or
# its register region
proc clock_groups {minimum_sinks} {
    set block [design_block]
    set groups {}
    set ungated {}
    set spares {}
    foreach iterm [[$block findNet clk_core] getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set group [clock_gate_group $inst $minimum_sinks]
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isInputSignal] && [is_flop [$load getInst]]} { dict lappend groups gate:$group [$load getInst] }
            }
        } elseif {[regexp {^u_lane(\d)\.} [$inst getName] -> lane]} {
            if {[is_flop $inst]} { dict lappend groups lane:$lane $inst }
        } elseif {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        } elseif {[is_flop $inst]} {
            lappend ungated $inst
        }
    }
    # Spare flops stay out of the regions, which the clock stage builds its taps from,
    # and join the chains of the region nearest them.
    set index 0
    set centres {}
    foreach region [register_regions $ungated] {
        dict set groups region:$index $region
        lappend centres [list region:$index {*}[centroid $region]]
        incr index
    }
    foreach inst $spares {
        lassign [instance_centre $inst] x y
        set nearest ""
        set best 1e9
        foreach centre $centres {
            lassign $centre group centre_x centre_y
            set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
            if {$distance < $best} { set nearest $group; set best $distance }
        }
        dict lappend groups $nearest $inst
    }
    return $groups
}

proc spoke_angle_order {spokes root_x root_y a b} {
    lassign [lindex [dict get $spokes $a] 1] ax ay
    lassign [lindex [dict get $spokes $b] 1] bx by
    set angle_a [expr {atan2($ay - $root_y, $ax - $root_x)}]
    set angle_b [expr {atan2($by - $root_y, $bx - $root_x)}]
    return [expr {$angle_a < $angle_b ? -1 : ($angle_a > $angle_b ? 1 : 0)}]
}

# Buffers every spacing um or less on the straight line towards a point, none at the
# point itself, which takes the tap. Returns the last buffer's output net.
proc spoke_buffers {prefix master input_net from to spacing} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {int(ceil($length / $spacing)) - 1}]
    set net $input_net
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$from_x + ($to_x - $from_x) * $step / ($count + 1)}]
        set y [expr {$from_y + ($to_y - $from_y) * $step / ($count + 1)}]
        set net [create_clock_buffer ${prefix}_$step $master $net $x $y]
    }
    return $net
}

proc build_clock_trunk {trunk_buffer feed_buffer tap_buffer sram_buffer spacing spoke_spacing minimum_sinks} {
    set block [design_block]
    set clock_net [$block findNet clk_core]

    # sinks of clk_core by kind
    set lane_pins {{} {} {} {}}
    set gate_pins {}
    set register_insts {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict lappend gate_pins [clock_gate_group $inst $minimum_sinks] $iterm
        } elseif {[regexp {^u_lane(\d)\.} $name -> lane]} {
            lset lane_pins $lane [concat [lindex $lane_pins $lane] [list $iterm]]
        } elseif {[string match spare_* $name]} {
            # spare flops stay on clk_core until the tree is built (hang_spare_flops)
            continue
        } elseif {[is_flop $inst]} {
            lappend register_insts $inst
        } else {
            error "unexpected clk_core sink $name/[[$iterm getMTerm] getName]"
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
    puts [format "clock root %.1f %.1f, east end %.1f %.1f" $root_x $root_y $east_x $east_y]

    # root, east trunk and lane taps
    # Each lane has four taps, for four bands of its registers from south to north, with
    # no tree below them, which keeps the clock slew at the registers under 60 ps. The
    # lane NOR2 joins the band nearest to it. All four hang on one feed buffer.
    # The east trunk has a root buffer of its own, so the spokes' load does not slow the
    # lanes.
    set root_net [create_clock_buffer clock_root $trunk_buffer $clock_net $root_x $root_y]
    set east_root_net [create_clock_buffer clock_root_east $trunk_buffer $clock_net [expr {$root_x + 1.5}] $root_y]
    set east_net [clock_trunk clock_east $trunk_buffer $east_root_net [list $root_x $root_y] [list $east_x $east_y] $spacing]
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

    # spokes
    # Each ungated register region, each clock gate group and each SRAM pair has a tap at
    # its centroid, reached by a spoke of its own: buffers every spoke_spacing um from a
    # hub beside the root, each driving only the next. A hub drives at most six spokes.
    # An SRAM pair's tap drives its four clock pins, about 100 fF, directly.
    set spokes {}
    set index 0
    foreach insts [register_regions $register_insts] {
        set pins [lmap inst $insts {$inst findITerm CLK}]
        dict set spokes clock_registers_$index [list $pins [centroid $insts]]
        incr index
    }
    set index 0
    dict for {group pins} $gate_pins {
        set insts [lmap iterm $pins {$iterm getInst}]
        dict set spokes clock_gates_$index [list $pins [centroid $insts]]
        puts [format "clock_gates_%d for %s, %d clock gates at %.1f %.1f" $index $group [llength $pins] {*}[centroid $insts]]
        incr index
    }
    set index 0
    foreach {left right} [lsort -command {apply {{a b} {expr {[lindex [instance_centre $a] 0] < [lindex [instance_centre $b] 0] ? -1 : 1}}}} [sram_macros]] {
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
        dict set spokes clock_sram_$index [list $pins [list $x $y]]
        incr index
    }
    # The six spokes with the longest way to their registers start at the root itself, a
    # stage ahead of the rest. A group of small clock gates counts 60 um more than its
    # distance and a single gate 30 um more, for the tree to the gates and the gate.
    set by_distance {}
    dict for {name spoke} $spokes {
        lassign $spoke pins point
        lassign $point x y
        set extra 0
        if {[string match clock_gates_* $name]} { set extra [expr {[llength $pins] > 1 ? 60 : 30}] }
        lappend by_distance [list $name [expr {abs($x - $root_x) + abs($y - $root_y) + $extra}]]
    }
    set far_names [lmap item [lrange [lsort -real -decreasing -index 1 $by_distance] 0 5] {lindex $item 0}]
    foreach name $far_names {
        lassign [dict get $spokes $name] pins point
        set end_net [spoke_buffers ${name}_spoke $trunk_buffer $root_net [list $root_x $root_y] $point $spoke_spacing]
        set master [expr {[string match clock_sram_* $name] ? $sram_buffer : $tap_buffer}]
        set tap_net [create_clock_buffer $name $master $end_net {*}$point]
        move_pins $pins $tap_net
        lappend taps $name
        puts [format "%s: %d sinks at %.1f %.1f on the root" $name [llength $pins] {*}$point]
        dict unset spokes $name
    }
    set names [lsort -command [list spoke_angle_order $spokes $root_x $root_y] [dict keys $spokes]]
    set hub_count [expr {int(ceil([llength $names] / 6.0))}]
    for {set hub 0} {$hub < $hub_count} {incr hub} {
        set hub_net [create_clock_buffer clock_hub_$hub $trunk_buffer $root_net [expr {$root_x + 2 + 2 * $hub}] [expr {$root_y + 2}]]
        foreach name [lrange $names [expr {$hub * [llength $names] / $hub_count}] [expr {($hub + 1) * [llength $names] / $hub_count - 1}]] {
            lassign [dict get $spokes $name] pins point
            set end_net [spoke_buffers ${name}_spoke $trunk_buffer $hub_net [list $root_x $root_y] $point $spoke_spacing]
            set master [expr {[string match clock_sram_* $name] ? $sram_buffer : $tap_buffer}]
            set tap_net [create_clock_buffer $name $master $end_net {*}$point]
            move_pins $pins $tap_net
            lappend taps $name
            puts [format "%s: %d sinks at %.1f %.1f on hub %d" $name [llength $pins] {*}$point $hub]
        }
    }

    set trunk_nets {}
    foreach net [$block getNets] {
        if {[regexp {^clock_(root|root_east|east_\d+|hub_\d+|\w+_spoke_\d+)_net$} [$net getName]]} { lappend trunk_nets $net }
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


# registers below a tap, through buffers and clock gates, the SRAM taps aside
proc tap_registers {tap} {
    return [registers_below $tap Y clock_sram_*]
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

# The candidate that brings each delay's mean nearest its target, tried in all its
# stages or in the last alone.
proc best_delay_cells {plans candidates groups corner stages} {
    if {![llength $plans]} { return {} }
    set errors {}
    foreach candidate $candidates {
        foreach plan $plans {
            set buffers [lindex $plan 3]
            if {$stages eq "last"} { set buffers [lrange $buffers end end] }
            foreach buffer $buffers { replace_cell $buffer $candidate }
        }
        estimate_parasitics -placement
        foreach plan $plans {
            lassign $plan label tap_names target
            set pins {}
            foreach tap $tap_names { lappend pins {*}[lindex [dict get $groups $tap] 0] }
            dict set errors $label $candidate [expr {abs([lindex [arrival_statistics $pins $corner] 1] - $target)}]
        }
    }
    set best {}
    dict for {label by_candidate} $errors {
        dict set best $label [lindex [lsort -real -stride 2 -index 1 $by_candidate] 0]
    }
    return $best
}

# tap balance
# Candidates are inserted first and tried afterwards, because the estimator loses track
# of a buffer inserted after a resize. Parasitics are estimated again after each resize,
# or the new cell's output net keeps the old load and reads 25 ps early.
proc balance_clock_taps {taps corner candidates lane_candidates feed_cells} {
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

    # The lane registers are held at about 216 ps. The lane clock pins lie about 103 ps
    # later and their late arrival is 7.7% over the nominal, so later lane registers push
    # the pins past 350 ps late. The smallest delay stage adds 15 ps, so the lanes are
    # tuned by the size and flavour of their feed buffers instead. Sign-off lists the lane
    # registers as clocked apart from the mean for pin timing.
    set lane_target 216.0
    set lane_feeds {}
    for {set lane 0} {$lane < 4} {incr lane} {
        set feed clock_lane_feed_$lane
        set lane_pins [concat {*}[lmap tap [lsearch -all -inline $taps clock_lane_${lane}_*] {tap_registers $tap}]]
        set lane_mean [lindex [arrival_statistics $lane_pins $corner] 1]
        set offset [expr {$lane_mean - [clock_arrival $feed/Y clk_core $corner]}]
        dict set groups $feed [list [list $feed/Y] [list $lane_mean $lane_mean $lane_mean]]
        lappend lane_feeds [list $feed [list $feed] [expr {$lane_target - $offset}] {}]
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

    # Every delay takes each candidate at once, since the taps lie on separate spokes,
    # and each then keeps the candidate that brought it nearest its target. A delay of
    # several stages then tries each candidate in its last stage alone, since whole
    # stages of one cell overshot by up to 12 ps.
    dict for {label best} [best_delay_cells $inserted $candidates $groups $corner all] {
        foreach buffer [lindex [lsearch -exact -inline -index 0 $inserted $label] 3] { replace_cell $buffer $best }
    }
    set tails {}
    foreach plan $inserted {
        if {[llength [lindex $plan 3]] > 1} { lappend tails $plan }
    }
    dict for {label best} [best_delay_cells $tails $candidates $groups $corner last] {
        replace_cell [lindex [lsearch -exact -inline -index 0 $inserted $label] 3 end] $best
    }
    foreach plan $inserted {
        foreach buffer [lindex $plan 3] { [$block findInst $buffer] setDoNotTouch 1 }
    }
    foreach plan $lane_feeds { [$block findInst [lindex $plan 0]] setDoNotTouch 0 }
    set feed_plans [lmap plan $lane_feeds {lreplace $plan 3 3 [list [lindex $plan 0]]}]
    dict for {label best} [best_delay_cells $feed_plans $feed_cells $groups $corner all] {
        replace_cell $label $best
        [$block findInst $label] setDoNotTouch 1
    }
    estimate_parasitics -placement
    foreach plan $inserted {
        lassign $plan label tap_names target buffers
        set pins {}
        foreach tap $tap_names { lappend pins {*}[lindex [dict get $groups $tap] 0] }
        set mean [lindex [arrival_statistics $pins $corner] 1]
        set cells [lmap buffer $buffers {[[$block findInst $buffer] getMaster] getName}]
        puts [format "delay %-16s %-44s mean %6.1f ps (target %6.1f)" $label $cells $mean $target]
    }
    centre_lane_windows_tune $corner $lane_candidates
    estimate_parasitics -placement
}

# clock balance on extracted wires
# The clock stage balances the taps on placement parasitics. On the extracted wires of
# signoff-2 the gated branches with the deepest trees came late (the request queue's
# gates up to 297.0 ps at SS, the other taps 279.1 at most) and the lane registers early
# (204.8 ps, against their target of 216), so the skew read 92.2 ps for 66.4 at the
# balance. The ECO stage therefore sizes the latest clock gates, and the lanes' feed
# buffers, on the routed block's extracted parasitics. A change of size or flavour
# keeps the cell's pins, so the extracted wires stand while the candidates are tried;
# the parasitics are not estimated again here.

# feed buffers that the lanes may take, fastest first
set lane_feed_cells {BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# clock gates that the ECO stage may take for a late gate, smallest change first
set clock_gate_cells {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}

# After a cell change the resizer estimates the changed nets from the placement, even
# where the session's parasitics come from global routes, which put the lane registers
# 9 ps earlier than their routes give. Steps that try cells on global routes estimate
# the routes' parasitics again before they measure.
proc refresh_parasitics {} {
    if {[info exists ::parasitics_source] && $::parasitics_source eq "global_routing"} {
        estimate_parasitics -global_routing
    }
}

# A trunk or tap buffer is held against repair, so the hold is lifted for the change.
proc swap_cell {name master} {
    set inst [[design_block] findInst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $name $master
    $inst setDoNotTouch $held
}

# registers below an instance's output, through buffers and clock gates, except below
# the instances whose names match skip
proc registers_below {inst_name output {skip ""}} {
    set block [design_block]
    set pins {}
    set nets [list [[[$block findInst $inst_name] findITerm $output] getNet]]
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
            if {$skip ne "" && [string match $skip [$inst getName]]} continue
            foreach next [$inst getITerms] {
                if {[$next isOutputSignal] && [$next getNet] ne "NULL"} { lappend nets [$next getNet] }
            }
        }
    }
    return $pins
}

# the latest pins of a set, each with its arrival
proc latest_pins {pins corner count} {
    set rows [lmap pin $pins {list $pin [clock_arrival $pin clk_core $corner]}]
    return [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$count - 1}]]
}

# the same cell in another flavour: the kit's flavours share one footprint and pin
# layout, so a routed block takes the change without new wires
proc flavour_twin {master flavour} {
    return [regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$flavour"]
}

# Clock gates whose latest register arrives after the limit take the first candidate, in
# the order given, that brings it to the limit or below, or else the one that brings it
# earliest. All late gates try each candidate at once, since a gate's own size moves its
# registers far more than its neighbours' do. A gate's ten latest registers stand for it.
# With the candidates "flavour", each late gate tries its own SLVT twin alone.
proc trim_late_clock_gates {corner limit candidates} {
    set block [design_block]
    set late {}
    set all 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr all
        set name [$inst getName]
        set pins [registers_below $name GCLK]
        if {![llength $pins]} continue
        set latest [latest_pins $pins $corner 10]
        if {[lindex $latest 0 1] <= $limit} continue
        dict set late $name [list [lmap row $latest {lindex $row 0}] [[$inst getMaster] getName] [lindex $latest 0 1]]
    }
    puts [format "clock gates %d, %d with registers after %.1f ps at %s" $all [dict size $late] $limit $corner]
    if {![dict size $late]} { return }
    set results {}
    set options {}
    dict for {name entry} $late {
        set original [lindex $entry 1]
        dict set options $name [expr {$candidates eq "flavour" ? [list $original [flavour_twin $original SL]] : $candidates}]
    }
    set rounds [tcl::mathfunc::max {*}[lmap {name list} $options {llength $list}]]
    for {set round 0} {$round < $rounds} {incr round} {
        set tried {}
        dict for {name list} $options {
            if {$round < [llength $list]} { swap_cell $name [lindex $list $round]; lappend tried $name }
        }
        refresh_parasitics
        foreach name $tried {
            set latest [tcl::mathfunc::max {*}[lmap pin [lindex [dict get $late $name] 0] {clock_arrival $pin clk_core $corner}]]
            dict lappend results $name [lindex [dict get $options $name] $round] $latest
        }
    }
    dict for {name entry} $late {
        lassign $entry pins original before
        set by_candidate [dict get $results $name]
        set choice ""
        foreach {candidate latest} $by_candidate {
            if {$latest <= $limit} { set choice $candidate; break }
        }
        if {$choice eq ""} { set choice [lindex [lsort -real -stride 2 -index 1 $by_candidate] 0] }
        dict set late $name [list $pins $original $before $choice]
    }
    dict for {name entry} $late { swap_cell $name [lindex $entry 3] }
    refresh_parasitics
    dict for {name entry} $late {
        lassign $entry pins original before choice
        set after [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin clk_core $corner}]]
        puts [format "clock gate %-44s %-22s %6.1f ps -> %-22s %6.1f ps" $name $original $before $choice $after]
    }
}

# Each lane's feed buffer takes the candidate that brings the mean of its registers
# nearest the target.
proc tune_lane_feeds {corner target candidates} {
    set block [design_block]
    set lanes {}
    for {set lane 0} {$lane < 4} {incr lane} {
        set feed clock_lane_feed_$lane
        set sample [sample_pins [registers_below $feed Y] 16]
        set before [lindex [arrival_statistics $sample $corner] 1]
        dict set lanes $feed [list $sample [[[$block findInst $feed] getMaster] getName] $before]
    }
    set errors {}
    foreach candidate $candidates {
        dict for {feed entry} $lanes { swap_cell $feed $candidate }
        refresh_parasitics
        dict for {feed entry} $lanes {
            set mean [lindex [arrival_statistics [lindex $entry 0] $corner] 1]
            dict lappend errors $feed $candidate [expr {abs($mean - $target)}]
        }
    }
    dict for {feed entry} $lanes {
        lassign $entry sample original before
        swap_cell $feed [lindex [lsort -real -stride 2 -index 1 [dict get $errors $feed]] 0]
    }
    refresh_parasitics
    dict for {feed entry} $lanes {
        lassign $entry sample original before
        set choice [[[$block findInst $feed] getMaster] getName]
        set after [lindex [arrival_statistics $sample $corner] 1]
        puts [format "lane feed %-18s %-22s mean %6.1f ps -> %-22s %6.1f ps (target %.1f)" $feed $original $before $choice $after $target]
    }
}

# Each lane tap takes the flavour, SLVT, LVT or RVT, that brings the mean of its registers
# nearest the target.
proc tune_lane_taps_flavour {corner target} {
    set block [design_block]
    foreach inst [$block getInsts] {
        set tap [$inst getName]
        if {![regexp {^clock_lane_\d+_\d+$} $tap]} continue
        set sample [sample_pins [registers_below $tap Y] 8]
        set original [[$inst getMaster] getName]
        set before [lindex [arrival_statistics $sample $corner] 1]
        set errors {}
        foreach flavour {SL L R} {
            set candidate [flavour_twin $original $flavour]
            swap_cell $tap $candidate
            dict set errors $candidate [expr {abs([lindex [arrival_statistics $sample $corner] 1] - $target)}]
        }
        set choice [lindex [lsort -real -stride 2 -index 1 $errors] 0]
        swap_cell $tap $choice
        set after [lindex [arrival_statistics $sample $corner] 1]
        puts [format "lane tap %-16s %-22s mean %6.1f ps -> %-22s %6.1f ps (target %.1f)" $tap $original $before $choice $after $target]
    }
}

# Spare flops are held, but their scan input and scan enable are chain and tree links
# like any other, and a delay cell in front of them is connected to the held pin, which
# the resizer refuses (RSZ-3009). Hold repair lifts the mark on the spare flops alone,
# since it only inserts cells. Returns the flops whose mark was lifted.
proc free_spare_flops {} {
    set freed {}
    foreach inst [[design_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [is_flop $inst] && [$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend freed $inst
        }
    }
    return $freed
}

# Hold repair after the tree, then legalisation and estimated wires again. The clock
# stage calls it in the functional mode (flow/cts_repair.tcl) and again in scan shift
# (flow/shift_hold.tcl).
# The platform bars the HB delay cells with the other xp sizes. Hold repair may use
# them in every flavour, because one HB4xp67 RVT (41 ps at FF) does the work of two
# or three smaller delay cells.
proc repair_hold_with_delay_cells {margin} {
    unset_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]
    set spare_flops [free_spare_flops]
    repair_timing -hold -hold_margin $margin
    foreach inst $spare_flops { $inst setDoNotTouch 1 }
    set_dont_use [get_lib_cells {*/HB?xp67_ASAP7_75t_*}]
    detailed_placement
    check_placement -verbose
    connect_supplies
    estimate_parasitics -placement
}
