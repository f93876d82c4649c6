# Traces each tie cell's net through any buffers to its loads, with the span of the
# net and the macro pins it reaches. Reads TIE_DB, writes TIE_REPORT.
foreach name {TIE_DB TIE_REPORT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
if {![file exists $::env(TIE_DB)]} { error "$::env(TIE_DB) does not exist" }
read_db $::env(TIE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(TIE_REPORT) w]

proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

proc walk {net depth} {
    global report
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
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend buffers $inst
        } else {
            incr others
        }
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    puts $report [format "%snet %s from %s: %d loads, x %s to %s um, y %s to %s um" $indent [$net getName] $driver $loads \
        [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]]]
    dict for {macro count} $macros { puts $report "$indent  $count pins of $macro" }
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
close $report
