# Traces each tie cell's net through any buffers to its loads, with the span of the
# net and the macro pins it reaches. Reads TIE_DB, writes TIE_REPORT.
foreach name {TIE_DB TIE_REPORT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
if {![file exists $::env(TIE_DB)]} { error "$::env(TIE_DB) does not exist" }

# With TIE_SPEF, the slew at each macro pin is read at SS from the extracted wires.
set timed [info exists ::env(TIE_SPEF)]
if {$timed} {
    source flow/setup.tcl
    read_views slow
}
read_db $::env(TIE_DB)
set block [ord::get_db_block]
set slew_target 290.0
set slews {}
if {$timed} {
    set_cell_rules
    set ::clock_tree_built 1
    read_extracted_constraints func $::env(TIE_SPEF)
}
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(TIE_REPORT) w]

proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

proc walk {net depth} {
    global report timed slews slew_target
    set macro_slews {}
    set indent [string repeat "  " $depth]
    set macros {}
    set buffers {}
    set others 0
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver "[$inst getName] ($master)"
        } elseif {[[$inst getMaster] isBlock]} {
            dict incr macros [$inst getName]
            if {$timed} {
                set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
                dict lappend macro_slews [$inst getName] $slew
            }
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend buffers $inst
        } else {
            incr others
        }
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    puts $report [format "%snet %s from %s: %d loads, x %s to %s um, y %s to %s um" $indent [$net getName] $driver $loads \
        [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]]]
    dict for {macro count} $macros {
        if {$timed} {
            set values [dict get $macro_slews $macro]
            set over [llength [lmap value $values { expr {$value > $slew_target ? $value : [continue]} }]]
            lappend slews {*}$values
            puts $report [format "%s  %d pins of %s, slew at SS %.1f to %.1f ps, %d over %.0f ps" $indent $count $macro \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $over $slew_target]
        } else {
            puts $report "$indent  $count pins of $macro"
        }
    }
    if {$others} { puts $report "$indent  $others pins of standard cells" }
    foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        if {$output ne "NULL"} { walk $output [expr {$depth + 1}] }
    }
}

set ties 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master]} continue
    incr ties
    set box [$inst getBBox]
    puts $report "tie [$inst getName] $master at ([um [$box xMin]], [um [$box yMin]]) um"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { walk [$iterm getNet] 1 }
    }
}
if {!$ties} { error "no tie cell in $::env(TIE_DB)" }
if {$timed} {
    set over [llength [lmap value $slews { expr {$value > $slew_target ? $value : [continue]} }]]
    puts $report [format "macro pins on tie nets: %d, slew at SS up to %.1f ps, %d over %.0f ps" \
        [llength $slews] [tcl::mathfunc::max {*}$slews] $over $slew_target]
}
close $report
