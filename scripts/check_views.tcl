source flow/setup.tcl

set handoff_dir $::env(HANDOFF_DIR)
set check_dir $handoff_dir/check
set step $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$build_dir/6_final.spef"}]
set abstract $handoff_dir/$top.lef
set model $handoff_dir/${top}_[string tolower $corner].lib
set reference $check_dir/flat_$corner.tsv
set check "views $corner"
file mkdir $check_dir

# Model and flat timing must agree within this many ps on every compared figure.
set tolerance 2.0

# name, kind, clock
set arcs {
    tl_d2h_req_valid input clk_core
    tl_d2h_req_ready output clk_core
    {rx_txcrd_req[0]} input clk_core
    apb_pwrite input pclk
    apb_pready output pclk
    {lane2_data[77]} lane lck2
    lane3_valid lane lck3
}

set sides {
    tl_* north rx_* north
    lane* east lck* east arb_stall east
    clk_core south core_rst_n south scan_* south pclk south presetn south apb_* south
}

proc stop {message} {
    global check
    puts "FAIL $check: $message"
    exit 1
}

proc ps {value} {
    return [format %.1f $value]
}

# comparison constraints
# Both sides get the clocks, mode and loads of the functional constraints, with the
# compared inputs at a plain input delay of 0, so the same numbers mean the same thing
# in the flat block and around the model.
proc apply_constraints {} {
    global arcs
    create_clock -name clk_core -period 941 [get_ports clk_core]
    foreach lane {0 1 2 3} {
        create_generated_clock -name lck$lane -source [get_ports clk_core] -divide_by 1 -invert [get_ports lck$lane]
    }
    create_clock -name pclk -period 10000 [get_ports pclk]
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 28 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    set_load 4 [all_outputs]
    set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk] 941
    set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core] 941
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
    foreach {name kind clock} $arcs {
        if {$kind eq "input"} { set_input_delay 0 -clock $clock [get_ports $name] }
    }
}

proc port_pin {name} {
    set port [get_ports -quiet $name]
    if {![llength $port]} { stop "port $name does not exist" }
    return [sta::get_port_pin $port]
}

proc property_ps {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        stop "[get_full_name $pin] has no $property (got '$value')"
    }
    return $value
}

# Lane data is measured from the rising edge of its lane clock at the pins, late
# paths, so a lane's figure is the data-to-clock offset that its window is made of.
proc lane_clock_latency {lane} {
    set period [expr {1e12 * [[sta::find_clock clk_core] period]}]
    return [expr {[property_ps [port_pin lck$lane] arrival_max_rise] - $period / 2}]
}

proc lane_offset {name lane} {
    set pin [port_pin $name]
    set arrival [expr {max([property_ps $pin arrival_max_rise], [property_ps $pin arrival_max_fall])}]
    return [expr {$arrival - [lane_clock_latency $lane]}]
}

# setup and hold window of one lane pin against its lane clock, as the lane check has it
proc lane_window {name path_delay} {
    set path [lindex [find_timing_paths -to [get_ports $name] -path_delay $path_delay] 0]
    if {$path eq ""} { return "" }
    return [expr {[$path margin] * 1e12 + [get_property $path slack]}]
}

# {arc figure} value
proc measure {} {
    global arcs
    set figures {}
    foreach {name kind clock} $arcs {
        set pin [port_pin $name]
        switch $kind {
            input {
                dict set figures [list $name setup] [property_ps $pin slack_max]
                dict set figures [list $name hold] [property_ps $pin slack_min]
            }
            output {
                dict set figures [list $name rise] [property_ps $pin arrival_max_rise]
                dict set figures [list $name fall] [property_ps $pin arrival_max_fall]
            }
            lane {
                set lane [string index $clock end]
                dict set figures [list $name offset] [lane_offset $name $lane]
                dict set figures [list $name clock] [lane_clock_latency $lane]
            }
        }
    }
    return $figures
}

proc lane_offsets {} {
    set offsets {}
    for {set lane 0} {$lane < 4} {incr lane} {
        foreach port [get_ports "lane${lane}_data[*] lane${lane}_valid"] {
            set name [get_full_name $port]
            dict set offsets $name [lane_offset $name $lane]
        }
    }
    return $offsets
}

proc lane_windows {} {
    global arcs
    set windows {}
    foreach {name kind clock} $arcs {
        if {$kind ne "lane"} continue
        set_output_delay -clock $clock -max 410 [get_ports $name]
        set_output_delay -clock $clock -min -410 [get_ports $name]
        dict set windows $name [list [lane_window $name max] [lane_window $name min]]
    }
    return $windows
}

# flat reference
# The models carry no on-chip variation (write_timing_model leaves out
# set_timing_derate), so they are compared with the block timed without derates.
# The same figures with the functional derates are kept for the notes.
if {$step eq "flat"} {
    foreach input [list $database $spef] {
        if {![file exists $input]} { stop "$input does not exist" }
    }
    read_views [dict get {SS slow FF fast} $corner]
    read_db $database
    read_spef $spef
    apply_constraints

    set nominal [measure]
    set offsets [lane_offsets]
    set windows [lane_windows]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro_master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro_master]
    set derated [measure]
    set derated_windows [lane_windows]

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $reference w]
    puts $handle "source\t$database\t$spef"
    puts $handle "die\t[expr {[$die dx] / double($dbu)}]\t[expr {[$die dy] / double($dbu)}]"
    puts $handle "core\t[lmap edge {xMin yMin xMax yMax} { expr {([$core $edge] - [$die xMin]) / double($dbu)} }]"
    foreach bterm [$block getBTerms] {
        puts $handle "port\t[$bterm getName]\t[string tolower [$bterm getIoType]]\t[string tolower [$bterm getSigType]]"
    }
    dict for {key value} $nominal {
        puts $handle "figure\t[join $key \t]\t$value\t[dict get $derated $key]"
    }
    dict for {name value} $offsets {
        puts $handle "offset\t$name\t$value"
    }
    dict for {name window} $windows {
        puts $handle "window\t$name\t[join $window \t]\t[join [dict get $derated_windows $name] \t]"
    }
    close $handle
    puts "flat figures of $database at $corner in $reference"
    exit 0
}

# views
foreach input [list $reference $abstract $model] {
    if {![file exists $input]} { stop "$input does not exist" }
}
set ports {}
set figures {}
set offsets {}
set windows {}
set handle [open $reference]
foreach line [split [string trim [read $handle]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        source { set source [lrange $fields 1 end] }
        die { set die_size [lrange $fields 1 end] }
        core { set core_box [lindex $fields 1] }
        port { dict set ports [lindex $fields 1] [lrange $fields 2 3] }
        figure { dict set figures [lrange $fields 1 2] [lrange $fields 3 4] }
        offset { dict set offsets [lindex $fields 1] [lindex $fields 2] }
        window { dict set windows [lindex $fields 1] [lrange $fields 2 5] }
        default { stop "unknown line in $reference: $line" }
    }
}
close $handle
if {![dict size $ports] || ![dict size $figures]} { stop "$reference holds no ports or no figures" }
puts "flat figures from [join $source {, }]"
set failures 0

proc verdict {condition message} {
    global check failures
    set passed [uplevel 1 [list expr $condition]]
    puts "[expr {$passed ? "PASS" : "FAIL"}] $check: $message"
    if {!$passed} { incr failures }
}

proc first {items} {
    if {![llength $items]} { return none }
    if {[llength $items] > 4} { return "[lrange $items 0 3] and [expr {[llength $items] - 4}] more" }
    return $items
}

# abstract
read_lef $tech_lef
read_lef $abstract
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { stop "$abstract has no macro $top" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
verdict {abs($width - [lindex $die_size 0]) < 0.001 && abs($height - [lindex $die_size 1]) < 0.001} \
    "abstract $width x $height um, die [join $die_size { x }] um"

set missing [dict keys $ports]
set extra {}
set wrong_direction {}
set wrong_side {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![dict exists $ports $name]} {
        lappend extra $name
        continue
    }
    set missing [lsearch -all -inline -exact -not $missing $name]
    lassign [dict get $ports $name] direction type
    if {[string tolower [$mterm getIoType]] ne $direction} { lappend wrong_direction $name }
    if {$type in {power ground}} continue
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    set side none
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
            if {[$box yMax] == [$master getHeight]} { set side north
            } elseif {[$box yMin] == 0} { set side south
            } elseif {[$box xMax] == [$master getWidth]} { set side east
            } elseif {[$box xMin] == 0} { set side west }
        }
    }
    if {$side ne $wanted} { lappend wrong_side "$name $side" }
}
verdict {![llength $missing] && ![llength $extra]} \
    "abstract pins against the [dict size $ports] ports of the block: missing [first $missing], extra [first $extra]"
verdict {![llength $wrong_direction]} "abstract pin directions: [first $wrong_direction] differ"
verdict {![llength $wrong_side]} "abstract pins on their edges: [first $wrong_side] elsewhere"

lassign $core_box core_x0 core_y0 core_x1 core_y1
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= $core_x0 * $dbu && [$box yMin] <= $core_y0 * $dbu &&
        [$box xMax] >= $core_x1 * $dbu && [$box yMax] >= $core_y1 * $dbu} {
        lappend covered $layer
    }
}
set open {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $covered} { lappend open $layer }
}
verdict {![llength $open]} "abstract obstructions over the core on M1 to M9: [first $open] open"
set supply_layers {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] { dict set supply_layers [$mterm getName] [[$box getTechLayer] getName] 1 }
    }
}
verdict {[dict exists $supply_layers VDD M9] && [dict exists $supply_layers VSS M9]} \
    "supply pins on M9: [dict keys [dict map {net layers} $supply_layers { dict keys $layers }]]"

# timing model
read_liberty $model
set library ${top}_[string tolower $corner]
if {![llength [get_lib_cells -quiet $library/$top]]} { stop "$model does not define $library/$top" }
set signals [dict filter $ports script {name value} { expr {[lindex $value 1] ni {power ground}} }]
set buses {}
dict for {name value} $signals {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name {}
    }
}

# OpenSTA lists no pg_pin among the lib pins, so the supplies are read from the text.
set handle [open $model]
set supplies {}
foreach {-> name type} [regexp -all -inline {pg_pin\("([^"]+)"\) \{\s*voltage_name : [^;]+;\s*pg_type : primary_(\w+);} [read $handle]] {
    dict set supplies $name $type
}
close $handle
set missing {}
set wrong_direction {}
dict for {name value} $ports {
    lassign $value direction type
    if {$type in {power ground}} {
        if {![dict exists $supplies $name]} {
            lappend missing $name
        } elseif {[dict get $supplies $name] ne $type} {
            lappend wrong_direction "$name [dict get $supplies $name]"
        }
        continue
    }
    set pin [get_lib_pins -quiet $library/$top/$name]
    if {![llength $pin]} {
        lappend missing $name
    } elseif {[get_property $pin direction] ne $direction} {
        lappend wrong_direction "$name [get_property $pin direction]"
    }
}
set extra {}
foreach pin [get_lib_pins $library/$top/*] {
    set name [get_property $pin name]
    if {![dict exists $ports $name] && ![dict exists $buses $name]} { lappend extra $name }
}
verdict {![llength $missing] && ![llength $extra]} \
    "$library pins against the [dict size $ports] ports of the block: missing [first $missing], extra [first $extra]"
verdict {![llength $wrong_direction]} "$library pin directions: [first $wrong_direction] differ"

# the model in a top of its own
set wrapper $check_dir/${top}_top_$corner.v
set handle [open $wrapper w]
puts $handle "module ${top}_top ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
    set name [expr {[llength $bits] ? "$base\[0\]" : $base}]
    set direction [lindex [dict get $signals $name] 0]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $handle "  $direction $range$base;"
}
puts $handle "  $top u_block ([join [lmap base [dict keys $buses] { string cat ".$base" "($base)" }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ${top}_top
apply_constraints

proc compare {label flat model} {
    global tolerance
    verdict {abs($model - $flat) <= $tolerance} \
        "$label: model [ps $model], flat [ps $flat] ps ($tolerance apart at most)"
}

set measured [measure]
set names [dict create setup "setup slack" hold "hold slack" rise "clock to output, rise" \
    fall "clock to output, fall" offset "late data after the lane clock" clock "lane clock after the clk_core fall"]
dict for {key pair} $figures {
    lassign $key name figure
    lassign $pair flat derated
    set value [dict get $measured $key]
    compare "$name [dict get $names $figure]" $flat $value
    puts [format "note %s: %s %s %.1f ps in the model, %.1f ps flat with derates" $check $name $figure $value $derated]
}

set worst ""
set count 0
dict for {name flat} $offsets {
    incr count
    set difference [expr {abs([lane_offset $name [string index [regsub {_.*} $name ""] end]] - $flat)}]
    if {$worst eq "" || $difference > [lindex $worst 0]} { set worst [list $difference $name] }
}
verdict {$count == 532 && [lindex $worst 0] <= $tolerance} \
    "$count lane pins against their lane clocks: worst difference [ps [lindex $worst 0]] ps at [lindex $worst 1] ($tolerance at most, 532 pins)"

set model_windows [lane_windows]
set untimed {}
foreach {name kind clock} $arcs {
    if {$kind ne "lane"} continue
    set path [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0]
    if {$path eq "" || [get_property [get_property $path endpoint_clock] name] ne $clock} {
        lappend untimed $name
    }
}
verdict {![llength $untimed]} "lane pins timed against their own lane clock in the model: [expr {[llength $untimed] ? "not $untimed" : "yes"}]"
dict for {name window} $model_windows {
    lassign [dict get $windows $name] flat_setup flat_hold derated_setup derated_hold
    lassign $window setup hold
    puts [format "note %s: %s window setup %.1f and hold %.1f ps in the model, %.1f and %.1f flat, %.1f and %.1f flat with derates" \
        $check $name $setup $hold $flat_setup $flat_hold $derated_setup $derated_hold]
}

puts "views $corner: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures > 0}]
