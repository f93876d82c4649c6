set top yamuna_txll
set build_dir $::env(BUILD_DIR)
set threads $::env(THREADS)

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $build_dir/lib
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
set site asap7sc7p5t

# libraries by corner and flavour
# LVT comes first everywhere, so flops, ties, taps and clock buffers are LVT. Synthesis
# maps to LVT and SLVT. RVT enters only after the clock tree, for hold delay cells and
# for cells with setup slack to spare.
set vt_flavours {LVT SLVT}
set view_flavours {LVT SLVT RVT}

proc liberty_files {corner {flavours {}}} {
    global lib_dir vt_flavours
    if {$flavours eq ""} { set flavours $vt_flavours }
    set files {}
    foreach vt $flavours {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
        }
    }
    return $files
}

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin. The xp and x1p sizes are barred by the platform to ease
# routing, and scan flops and clock gates enter only by script or from the RTL. RVT
# cells enter only where a step frees them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL* DLL* *_ASAP7_75t_R}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# openroad session: views, corners and parasitics
proc read_views {{corners slow}} {
    global tech_lef cell_lefs macro_lef macro_lib threads view_corners view_flavours
    set view_corners $corners
    set_thread_count $threads
    suppress_message STA 1212
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $macro_lef
    set kit_corner {slow SS fast FF}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [liberty_files [dict get $kit_corner $corner] $view_flavours] { read_liberty -corner $corner $lib }
            read_liberty -corner $corner $macro_lib
        }
    } else {
        foreach lib [liberty_files [dict get $kit_corner $corners] $view_flavours] { read_liberty $lib }
        read_liberty $macro_lib
    }
}

proc set_cell_rules {} {
    global dont_use_cells
    set_dont_use [get_lib_cells $dont_use_cells]
}

proc set_parasitics_model {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# constraints
# Every query in an SDC must match something, so a renamed port or register stops the
# run instead of leaving a path untimed.
#
# A port budget names the register nearest the mean clock arrival, and is timed from
# that register's late arrival for an input's setup and its early one for hold. Sign-off
# times one corner a session, so at each corner the register is the one nearest that
# corner's mean. With both corners loaded the constraints pick one register for both: in
# signoff-7 its late arrival at the slow corner was 4.95 ps before that of sign-off's
# register, and the repair read the input tl_data_line[438] at +8.6 ps for sign-off's
# +3.8. So in a session with several corners, each budget with a reference register is
# moved by the difference between each corner's own register and the chosen one, by the
# largest difference where it tightens the check and the smallest where it relaxes it.
# The hand-off constraints are written as the specification states them (per_corner 0).
proc read_constraints {mode {per_corner 1}} {
    global view_corners
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [format {
            set found [::unchecked_%1$s {*}$args]
            if {![llength $found]} { error "%1$s $args matches nothing" }
            return $found
        } $query]
    }
    set shifted [expr {$per_corner && [llength $view_corners] > 1}]
    if {$shifted} {
        set ::budget_offsets {}
        foreach command {set_input_delay set_output_delay} {
            rename ::$command ::unshifted_$command
            proc ::$command {args} [format {budget_at_each_corner %1$s $args} $command]
        }
    }
    set failed [catch {read_sdc [file normalize constraints/$mode.sdc]} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$shifted} {
        foreach command {set_input_delay set_output_delay} {
            rename ::$command {}
            rename ::unshifted_$command ::$command
        }
    }
    if {$failed} { error "constraints/$mode.sdc: $message" }
}

# {late early} of a register's clock pin at each loaded corner, in seconds, for the
# rising edge of the clock at its source
proc reference_arrivals {clock pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach {side name} {max late min early} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key edge_clock corner edge
            if {$edge_clock eq $clock && $edge eq "rise"} { dict set found $corner $name $time }
        }
    }
    return $found
}

# {late early}: each a pair {smallest largest}, in ps, over the loaded corners, of the
# clock arrival at the register that one corner alone would choose less that at the named
# reference register
proc reference_offsets {clock reference} {
    global view_corners
    set key "$clock $reference"
    if {[dict exists $::budget_offsets $key]} { return [dict get $::budget_offsets $key] }
    lassign [::clock_arrival::measure $clock] name pins means
    set chosen ""
    set nearest {}
    dict for {pin corners} $pins {
        if {[sta::get_full_name $pin] eq $reference} { set chosen $pin }
        dict for {corner time} $corners {
            set off [expr {abs($time - [dict get $means $corner])}]
            if {![dict exists $nearest $corner] || $off < [lindex [dict get $nearest $corner] 0]} {
                dict set nearest $corner [list $off $pin]
            }
        }
    }
    if {$chosen eq ""} { error "budget reference $reference is no register of $clock" }
    set at_reference [reference_arrivals $clock $chosen]
    set offsets {late {} early {}}
    foreach corner $view_corners {
        if {![dict exists $nearest $corner] || ![dict exists $at_reference $corner late]
                || ![dict exists $at_reference $corner early]} {
            error "budget reference $reference of $clock: no arrival at corner $corner"
        }
        set at_own [reference_arrivals $clock [lindex [dict get $nearest $corner] 1]]
        foreach side {late early} {
            dict lappend offsets $side [sta::time_sta_ui \
                [expr {[dict get $at_own $corner $side] - [dict get $at_reference $corner $side]}]]
        }
    }
    set range [dict map {side values} $offsets {
        list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }]
    dict set ::budget_offsets $key $range
    puts [format "port budgets of %s at %s: late %.2f to %.2f ps, early %.2f to %.2f ps" \
        $clock $reference {*}[dict get $range late] {*}[dict get $range early]]
    return $range
}

# set_input_delay or set_output_delay of the form
# '-clock C -reference_pin P -max|-min DELAY PORTS', moved as read_constraints says
proc budget_at_each_corner {command words} {
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { return [::unshifted_$command {*}$words] }
    set reference [sta::get_full_name [lindex $words [expr {$at + 1}]]]
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    # the words that are neither a flag nor a flag's value: the delay, then the ports
    set positions {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {-clock -reference_pin}} { incr i; continue }
        if {[string match -* $word] && ![string is double -strict $word]} continue
        lappend positions $i
    }
    set at_delay [lindex $positions 0]
    set delay [lindex $words $at_delay]
    set sides [lmap side {-max -min} { expr {$side in $words ? $side : [continue]} }]
    if {[llength $sides] != 1 || [llength $positions] != 2 || ![string is double -strict $delay] || $clock eq ""} {
        error "$command $words: a budget with a reference register needs -clock, one of -max and -min, a delay and its ports"
    }
    set offsets [reference_offsets $clock $reference]
    lassign [dict get $offsets late] late_low late_high
    lassign [dict get $offsets early] early_low early_high
    # An input launches from the late arrival for setup and the early one for hold, and
    # arrives later by the offset. An output is required earlier by it; its side of the
    # reference is taken as the worse of both.
    set offset [dict get [dict create \
        set_input_delay-max $late_high set_input_delay-min $early_low \
        set_output_delay-max [expr {-min($late_low, $early_low)}] \
        set_output_delay-min [expr {-max($late_high, $early_high)}]] $command$sides]
    return [::unshifted_$command {*}[lreplace $words $at_delay $at_delay [expr {$delay + $offset}]]]
}

# extracted parasitics and constraints
# The parasitics are read before the constraints and again after them, as sign-off does.
# The constraints take each port budget's reference register from the clock arrivals,
# and without parasitics they chose one that put hold on the rx_ inputs 4.3 ps off at FF.
proc read_parasitics {spef} {
    global view_corners
    if {[llength $view_corners] > 1} {
        foreach corner $view_corners { read_spef -corner $corner $spef }
    } else {
        read_spef $spef
    }
}

proc read_extracted_constraints {mode spef} {
    read_parasitics $spef
    read_constraints $mode
    read_parasitics $spef
}

# slack one corner at a time
# With both corners in one session the timer gives each lane clock the source latency of
# the fast corner at the slow one too, which put lane1_data[73] at -106.9 ps for +6.5 ps.
# The ECO stage, which repairs with both corners loaded, keeps the lane pins out of that
# timing, and every slack figure that is compared with sign-off comes from a session of
# each corner alone.
proc report_corner_timing {db spef corner} {
    read_views $corner
    read_db $db
    set_cell_rules
    set ::clock_tree_built 1
    read_extracted_constraints func $spef
    puts "timing at $corner alone"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay min -group_path_count 1 -format end
    report_checks -path_delay [dict get {slow max fast min} $corner] -fields {slew cap fanout} -digits 1
}

proc time_each_corner {db spef} {
    global threads
    foreach corner {slow fast} {
        puts [exec openroad -no_init -no_splash -threads $threads -exit /dev/stdin \
            << "source flow/setup.tcl\nreport_corner_timing $db $spef $corner" 2>@1]
    }
}

# The lane clock ports are the sources of their generated clocks, which check_setup
# lists as unconstrained outputs. Every other finding fails the stage.
proc check_constraints {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    sta::with_output_to_variable findings { check_setup -verbose }
    set open {}
    foreach line [split $findings "\n"] {
        set item [string trim $line]
        if {$item eq "" || [string match Warning:* $item] || $item in $clock_ports} continue
        lappend open $item
    }
    if {[llength $open]} {
        puts $findings
        error "check_setup is not clean: [llength $open] items"
    }
}

# global_connect skips instances marked do not touch (ODB-0383), which are the clock
# trunk and taps, the lane paths and the delay cells, so their marks are lifted
# while it runs.
proc connect_supplies {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }
    global_connect
    foreach inst $held { $inst setDoNotTouch 1 }
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are unconnected" }
    foreach net {VDD VSS} { check_power_grid -net $net }
}

proc check_macros {} {
    global macro_master
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set site_width [[lindex [$block getRows] 0] getSpacing]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} { error "macro $name is not fixed" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        if {([$box xMin] - [$core xMin]) % $site_width} {
            error "macro $name is off the site grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != 16} { error "expected 8 $macro_master macros" }
}

# planned lane clock offset
# With ideal clocks each lane clock pin would switch with its lane registers. The tree
# puts it about 140 ps later (lane NOR2, port buffer and the delay cell that centres
# the pin window), so stages before the tree time the lanes against that plan. The
# constraints read after the tree carry no such figure.
proc plan_lane_clocks {} {
    set_clock_latency -source 140 [get_clocks {lck0 lck1 lck2 lck3}]
}

# Once the tree is built, the constraints choose each port budget's reference register
# from the clock arrivals, which need the wires. Read without parasitics, they named a
# register whose late arrival at FF on signoff-7's clock stage database was 10.4 ps
# before that of the register nearest the mean, and whose early arrival was 5.6 ps
# before: the inputs then read 10 ps looser for setup and 5.6 ps tighter for hold than
# sign-off reads them. The budgets can be read only once in a session, so a stage that
# times on global routes reads them after routing (constraints 0 here).
proc load_stage {db {mode func} {constraints 1}} {
    global build_dir
    read_db $build_dir/$db
    set_cell_rules
    set_parasitics_model
    if {$constraints} {
        if {[info exists ::clock_tree_built] && $::clock_tree_built} { estimate_parasitics -placement }
        read_constraints $mode
    }
}

# After the tree, on placement estimates: clock nets run on M5 and above, so they are
# estimated with M5's figures (the platform's 51 ohm/um is for thin layers), and the
# constraints are read once the estimate is in.
proc read_constraints_on_placement {mode} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    read_constraints $mode
    estimate_parasitics -placement
}

# On global routes: the constraints are read once the routes are estimated.
proc read_constraints_on_global_routes {mode} {
    estimate_parasitics -global_routing
    read_constraints $mode
    estimate_parasitics -global_routing
}

proc save_stage {db} {
    global build_dir
    write_db $build_dir/$db
}
