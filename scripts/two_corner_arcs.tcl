# FF delays of the RVT cells whose FF Liberty arcs the SS tables lack (STA-1111), for
# each instance, input, output and pair of edges: the smallest and largest delay over
# the arcs that the session keeps. ARC_CORNERS is "slow fast" or "fast"; the final
# database and its parasitics are read as the flow's sessions read them.
source flow/setup.tcl
foreach name {ARC_CORNERS ARC_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_views $::env(ARC_CORNERS)
set ::clock_tree_built 1
read_db $build_dir/6_final.odb
read_parasitics $build_dir/6_final.spef
read_constraints func
set block [ord::get_db_block]
set pattern {^(XOR2x1|XOR2x2|XOR2xp5|XNOR2x1|XNOR2x2|XNOR2xp5|HAxp5)_ASAP7_75t_R$}
set out [open $::env(ARC_OUT) w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $pattern $master]} continue
    set name [$inst getName]
    set outputs [expr {[string match HA* $master] ? {CON SN} : {Y}}]
    foreach to $outputs {
        foreach from {A B} {
            sta::redirect_string_begin
            report_edges -from [get_pins $name/$from] -to [get_pins $name/$to]
            set text [sta::redirect_string_end]
            set delays {}
            foreach line [split $text \n] {
                if {![regexp {^\s+([v^]) -> ([v^]) (\S+)$} $line -> a b figures]} continue
                # the last two figures are FF's smallest and largest delay
                lassign [lrange [split $figures :] end-1 end] low high
                set key "$a$b"
                if {[dict exists $delays $key]} {
                    lassign [dict get $delays $key] old_low old_high
                    set low [expr {min($low, $old_low)}]
                    set high [expr {max($high, $old_high)}]
                }
                dict set delays $key [list $low $high]
            }
            if {![dict size $delays]} { error "no arc from $name/$from to $name/$to" }
            dict for {key range} $delays { puts $out "$name $master $from$to $key [join $range { }]" }
        }
    }
}
close $out
