# input buffers as delay cells
# An input port's hold budget is 0 ps from the mean clock arrival, so most data inputs
# need 30 to 60 ps more than their buffer gives at FF, which hold repair would add as one
# or two delay cells a bit. The port's own buffer instead takes the slowest candidate
# that keeps its setup slack above the margin, which removes a cell a bit.
proc slow_input_buffers {candidates setup_margin} {
    set block [ord::get_db_block]
    set changed {}
    set tried 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![string match input* $name] || [$inst isDoNotTouch]} continue
            set output [get_pins $name/Y]
            set hold [get_property $output slack_min]
            if {$hold eq "" || $hold >= 0 || $hold > 1e6} continue
            incr tried
            set original [[$inst getMaster] getName]
            set best $original
            foreach candidate $candidates {
                replace_cell $name $candidate
                set setup [get_property $output slack_max]
                if {$setup ne "" && $setup >= $setup_margin} { set best $candidate }
            }
            replace_cell $name $best
            if {$best ne $original} { dict set changed $name $original }
        }
    }

    # a delay cell that drives its load too slowly goes back
    sta::with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
    set back 0
    foreach line [split $report "\n"] {
        if {![regexp {^(input\d+)/Y\s} $line -> name] || ![dict exists $changed $name]} continue
        replace_cell $name [dict get $changed $name]
        dict unset changed $name
        incr back
    }
    puts "input buffers: $tried with hold below 0 ps, [dict size $changed] now delay cells, $back kept for slew"
    return [dict size $changed]
}
