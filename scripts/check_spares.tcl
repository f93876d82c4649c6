source scripts/own_timing.tcl
set check "spares $corner"
set chains_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$build_dir/4_scan_chains.txt"}]
if {![file exists $chains_file]} { stop $check "$chains_file does not exist" }
load_routed $check
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flow hangs each spare flop within 10 um of a leaf pin, and legalisation after
# that moves the leaf's registers by a micron or two.
set leaf_reach 12.0
set insertion_limit 350
set skew_limit 80
set lane_strip 8.0

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc is_register {inst} {
    return [regexp {DF[FH]} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# spares
set groups {}
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[^_]+_\d+)_([a-z0-9]+)$} [$inst getName] -> group cell]} continue
    dict lappend groups $group $inst
    if {[string match dff* $cell]} {
        dict set flops [$inst getName] [expr {[string match spare_pclk* $group] ? "pclk" : "clk_core"}]
    }
}
if {![dict size $groups]} { stop $check "no spare_* instances in $database" }
if {![dict size $flops]} { stop $check "no spare flops in $database" }

# clock leaves
# Each clk_core spare flop must hang on a leaf of a register tap: its clock net is
# reached from a clock_registers_<n> tap through buffers and drives registers of the
# design. Lane taps feed early sinks and clock gates feed gated ones, so neither counts.
set leaf_faults {}
set reach_faults {}
set leaf_rows {}
set farthest {0.0 ""}
set farthest_register {0.0 ""}
set pclk_farthest {0.0 ""}
dict for {name clock} $flops {
    set inst [$block findInst $name]
    set location [centre $inst]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        lappend leaf_faults "$name unclocked"
        continue
    }
    set driver [driver_of $net]
    set bterms [$net getBTerms]
    if {$driver ne ""} {
        set distance [manhattan $location [centre [$driver getInst]]]
        set driver_name [[$driver getInst] getName]
    } elseif {[llength $bterms]} {
        set distance [manhattan $location [pin_centre [lindex $bterms 0]]]
        set driver_name [[lindex $bterms 0] getName]
    } else {
        lappend leaf_faults "$name on undriven [$net getName]"
        continue
    }
    set registers 0
    set pin_distance $distance
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [is_register $load] && ![string match spare_* [$load getName]]} {
            incr registers
            set pin_distance [expr {min($pin_distance, [manhattan $location [centre $load]])}]
        }
    }
    dict set leaf_rows $name [list [$net getName] $driver_name $distance $pin_distance]

    # the flop is wired to the leaf's nearest pin, driver or register clock pin
    if {$clock eq "pclk"} {
        if {$pin_distance > [lindex $pclk_farthest 0]} { set pclk_farthest [list $pin_distance $name] }
        if {$pin_distance > $leaf_reach} { lappend reach_faults [format "%s %.1f um from [$net getName]" $name $pin_distance] }
        continue
    }
    if {$distance > [lindex $farthest 0]} { set farthest [list $distance $name] }
    if {$pin_distance > [lindex $farthest_register 0]} { set farthest_register [list $pin_distance $name] }
    if {$pin_distance > $leaf_reach} { lappend reach_faults [format "%s %.1f um from [$net getName]" $name $pin_distance] }

    if {!$registers} { lappend leaf_faults "$name on [$net getName], which clocks no register" }

    set tap ""
    set above $net
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $above]
        if {$driver eq ""} break
        set source [$driver getInst]
        if {[regexp {^clock_(registers_\d+|lane_\d+_\d+)$} [$source getName]]} {
            set tap [$source getName]
            break
        }
        if {![is_buffer $source]} {
            set tap "[$source getName] ([[$source getMaster] getName])"
            break
        }
        set above [[$source findITerm A] getNet]
    }
    if {![string match clock_registers_* $tap]} {
        lappend leaf_faults "$name below [expr {$tap eq "" ? "no tap" : $tap}]"
    }
}
set clock_count [llength [lsearch -all [dict values $flops] clk_core]]
set pclk_count [llength [lsearch -all [dict values $flops] pclk]]
set leaves_passed [expr {[llength $leaf_faults] == 0 && $clock_count > 0 && $pclk_count > 0}]
set leaves_line "[expr {$leaves_passed ? "PASS" : "FAIL"}] $check: clock leaves of $clock_count clk_core spare flops below register taps, each clocking registers [join [lrange $leaf_faults 0 2] ", "]"
set reach_passed [expr {[llength $reach_faults] == 0 && [dict size $leaf_rows] == [dict size $flops]}]
set reach_line [format "%s %s: nearest leaf pin %.1f um from the clk_core spare flops at most (%s) and %.1f um from the pclk ones (%s), %.0f at most, leaf drivers %.1f um at most (%s) %s" \
    [expr {$reach_passed ? "PASS" : "FAIL"}] $check {*}$farthest_register {*}$pclk_farthest $leaf_reach {*}$farthest \
    [join [lrange $reach_faults 0 2] ", "]]

# chains
# The listing is the order that the shift simulation drives, so each spare flop must
# stand in it exactly once, in a chain of its own clock, between the neighbours that
# its scan input and output reach through buffers and delay cells.
set listed {}
set clocks {}
set handle [open $chains_file r]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length \d+} $line -> chain chain_clock]} {
        dict set listed $chain {}
        dict set clocks $chain $chain_clock
    } elseif {[regexp {^\s+(\d+) (\S+)$} $line -> position name] && [info exists chain]} {
        dict lappend listed $chain $name
    } elseif {[string trim $line] ne ""} {
        stop $check "$chains_file: line not understood: $line"
    }
}
close $handle
if {[dict size $listed] != 8} { stop $check "$chains_file lists [dict size $listed] chains, 8 expected" }

proc scan_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc scan_targets {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

set places {}
dict for {chain names} $listed {
    set position 0
    foreach name $names {
        if {[dict exists $flops $name]} { dict lappend places $name [list $chain $position] }
        incr position
    }
}
set chain_faults {}
set chain_rows {}
dict for {name clock} $flops {
    if {![dict exists $places $name]} {
        lappend chain_faults "$name unlisted"
        continue
    }
    set found [dict get $places $name]
    if {[llength $found] != 1} {
        lappend chain_faults "$name listed [llength $found] times"
        continue
    }
    lassign [lindex $found 0] chain position
    dict set chain_rows $name [list $chain $position]
    set names [dict get $listed $chain]
    if {[dict get $clocks $chain] ne $clock} { lappend chain_faults "$name ($clock) in chain $chain ([dict get $clocks $chain])" }
    if {$clock eq "pclk" && $chain != 7} { lappend chain_faults "$name in chain $chain, not 7" }

    set before [expr {$position == 0 ? "scan_in\[$chain\]" : [lindex $names [expr {$position - 1}]]}]
    set after [expr {$position == [llength $names] - 1 ? "scan_out\[$chain\]" : [lindex $names [expr {$position + 1}]]}]
    set inst [$block findInst $name]
    set source [scan_source [[$inst findITerm SI] getNet]]
    set targets [scan_targets [[$inst findITerm QN] getNet]]
    if {$source ne $before} { lappend chain_faults "$name takes its scan input from '$source', the listing has $before" }
    if {$targets ne [list $after]} { lappend chain_faults "$name feeds '[join $targets]', the listing has $after" }
}
set chains_passed [expr {[llength $chain_faults] == 0}]
set chains_line "[expr {$chains_passed ? "PASS" : "FAIL"}] $check: chains of [dict size $flops] spare flops agree with $chains_file, each once, on its own clock, pclk in chain 7 [join [lrange $chain_faults 0 2] ", "]"

# clock arrivals
# Arrivals are the nominal ones of the clock report, the mean of the early and late
# arrival. Each spare is held within the skew limit of the earliest and the latest sink
# of its clock, flops and SRAM clock pins, spares aside.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach pin {rclk wclk} { lappend sram_pins [get_full_name [get_pins [$inst getName]/$pin]] }
}
if {[llength $sram_pins] != 16} { stop $check "[llength $sram_pins] SRAM clock pins, 16 expected" }

proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {abs($late) > 1e6 || abs($early) > 1e6} { return {} }
    return [list [expr {($late + $early) / 2}] $late $early]
}

set sinks {clk_core {} pclk {}}
set sink_pins [all_registers -edge_triggered -clock_pins]
set sink_names [lmap pin $sink_pins { get_full_name $pin }]
foreach name $sram_pins {
    if {$name ni $sink_names} { lappend sink_pins [get_pins $name] }
}
foreach pin $sink_pins {
    set name [get_full_name $pin]
    if {[string match spare_* $name]} continue
    set pin_clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
    foreach clock {clk_core pclk} {
        if {$clock ni $pin_clocks} continue
        set times [arrival $pin]
        if {![llength $times]} { stop $check "$clock does not reach $name" }
        dict lappend sinks $clock [lindex $times 0]
    }
}
foreach clock {clk_core pclk} {
    if {![llength [dict get $sinks $clock]]} { stop $check "no $clock sinks besides the spares" }
}
set bounds {}
foreach clock {clk_core pclk} {
    set times [dict get $sinks $clock]
    dict set bounds $clock [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set arrival_faults {}
set arrival_rows {}
set latest_spare {0.0 ""}
set skew_worst {-1e9 ""}
dict for {name clock} $flops {
    set pin [get_pins $name/CLK]
    set pin_clocks [lmap pin_clock [get_property $pin clocks] { get_property $pin_clock name }]
    if {$pin_clocks ne [list $clock]} {
        lappend arrival_faults "$name clocked by '[join $pin_clocks]', not $clock"
        continue
    }
    set times [arrival $pin]
    if {![llength $times]} {
        lappend arrival_faults "$name not reached by $clock"
        continue
    }
    lassign $times nominal late early
    lassign [dict get $bounds $clock] earliest latest
    set skew [expr {max($nominal - $earliest, $latest - $nominal)}]
    dict set arrival_rows $name [list $nominal $late $early $skew]
    if {$late > [lindex $latest_spare 0]} { set latest_spare [list $late $name] }
    if {$skew > [lindex $skew_worst 0]} { set skew_worst [list $skew $name] }
    if {$nominal > $insertion_limit || $late > $insertion_limit} {
        lappend arrival_faults [format "%s at %.1f ps late" $name $late]
    }
    if {$skew > $skew_limit} {
        lappend arrival_faults [format "%s at %.1f ps against %s sinks from %.1f to %.1f" $name $nominal $clock $earliest $latest]
    }
}
set arrivals_passed [expr {[llength $arrival_faults] == 0}]
set arrivals_line [format "%s %s: clock arrivals of %d spare flops, latest %.1f ps late at %s (%d at most), largest skew to a sink of the own clock %.1f ps at %s (%d at most) %s" \
    [expr {$arrivals_passed ? "PASS" : "FAIL"}] $check [dict size $flops] {*}$latest_spare $insertion_limit {*}$skew_worst $skew_limit [join [lrange $arrival_faults 0 2] ", "]]

# reach
# Distances run from each standard cell's centre to the centre of the nearest group.
# Taps, fill and the spares themselves are left out, and the second figure also leaves
# out the SRAM pin channels (the placement blockages) and the lane strip.
set core [$block getCoreArea]
set lane_edge [expr {[microns [$core xMax]] - $lane_strip}]
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set group_centres {}
set cell_count 0
set area 0.0
dict for {group insts} $groups {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [microns [$box xMin]])}]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cell_count
    }
    lappend group_centres [list $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set reach_all {-1.0 "" ""}
set reach_open {-1.0 "" ""}
set measured 0
# cells outside the channels and the lane strip by distance to their nearest group, in
# bands of 5 um; the last band holds every larger distance
set reach_bands {15 20 25}
set band_counts [lrepeat [expr {[llength $reach_bands] + 1}] 0]
set open_measured 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match spare_* [$inst getName]]} continue
    lassign [centre $inst] x y
    set nearest {1e9 ""}
    foreach group $group_centres {
        set distance [expr {abs($x - [lindex $group 1]) + abs($y - [lindex $group 2])}]
        if {$distance < [lindex $nearest 0]} { set nearest [list $distance [lindex $group 0]] }
    }
    incr measured
    if {[lindex $nearest 0] > [lindex $reach_all 0]} { set reach_all [list {*}$nearest [$inst getName] $x $y] }
    if {$x > $lane_edge} continue
    set in_channel 0
    foreach box $channels {
        lassign $box a0 b0 a1 b1
        if {$x >= $a0 && $x <= $a1 && $y >= $b0 && $y <= $b1} { set in_channel 1 }
    }
    if {$in_channel} continue
    if {[lindex $nearest 0] > [lindex $reach_open 0]} { set reach_open [list {*}$nearest [$inst getName] $x $y] }
    incr open_measured
    set band 0
    while {$band < [llength $reach_bands] && [lindex $nearest 0] > [lindex $reach_bands $band]} { incr band }
    lset band_counts $band [expr {[lindex $band_counts $band] + 1}]
}
if {!$measured || [lindex $reach_open 2] eq ""} { stop $check "no standard cells to measure the reach from" }

# report
set report [open $own_dir/spares_$corner.txt w]
puts $report "spare cells at $corner"
puts $report "database $database"
puts $report "parasitics $spef"
puts $report "scan chains $chains_file"
puts $report ""
puts $report [format "%d groups (%d clk_core, %d pclk), %d cells, %.2f um2" [dict size $groups] \
    [llength [lsearch -all -inline -regexp [dict keys $groups] {^spare_\d+_}]] \
    [llength [lsearch -all -inline -glob [dict keys $groups] spare_pclk*]] $cell_count $area]
lassign $reach_all distance group cell x y
puts $report [format "largest distance from a standard cell to its nearest group %.1f um, %s at %.1f %.1f to %s" \
    $distance $cell $x $y $group]
lassign $reach_open distance group cell x y
puts $report [format "the same outside the SRAM pin channels and the %.0f um lane strip %.1f um, %s at %.1f %.1f to %s" \
    $lane_strip $distance $cell $x $y $group]
set low 0
set band_text {}
foreach high [list {*}$reach_bands {}] count $band_counts {
    set range [expr {$high eq "" ? "over $low um" : "$low to $high um"}]
    lappend band_text [format "%s %d (%.1f%%)" $range $count [expr {100.0 * $count / $open_measured}]]
    set low $high
}
puts $report "those $open_measured cells by distance to their nearest group: [join $band_text ", "]"
puts $report ""
puts $report "arrivals in ps of the rising edge at CLK: nominal, late and early"
foreach clock {clk_core pclk} {
    puts $report [format "%s sinks besides the spares from %.1f to %.1f" $clock {*}[dict get $bounds $clock]]
}
puts $report ""
puts $report "distances in um from the flop to the driver of its clock net and to the nearest register on it"
puts $report [format "%-20s %-8s %5s %8s  %-40s %6s %8s %8s %8s %8s" flop clock chain position "clock net" driver register nominal late early]
dict for {name clock} $flops {
    set chain_text [expr {[dict exists $chain_rows $name] ? [dict get $chain_rows $name] : {- -}}]
    set leaf_text [expr {[dict exists $leaf_rows $name] ? [dict get $leaf_rows $name] : {- - 0 0}}]
    set time_text [expr {[dict exists $arrival_rows $name] ? [dict get $arrival_rows $name] : {0 0 0 0}}]
    puts $report [format "%-20s %-8s %5s %8s  %-40s %6.1f %8.1f %8.1f %8.1f %8.1f" $name $clock {*}$chain_text \
        [lindex $leaf_text 0] {*}[lrange $leaf_text 2 3] {*}[lrange $time_text 0 2]]
}
puts $report ""
foreach line [list $leaves_line $reach_line $chains_line $arrivals_line] { puts $report $line }
close $report

puts [format "spares: %d groups, %d cells, %.2f um2, reach %.1f um (%.1f outside the channels and the lane strip)" \
    [dict size $groups] $cell_count $area [lindex $reach_all 0] [lindex $reach_open 0]]
foreach line [list $leaves_line $reach_line $chains_line $arrivals_line] { puts $line }
exit [expr {!($leaves_passed && $reach_passed && $chains_passed && $arrivals_passed)}]
