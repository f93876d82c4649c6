# candidate taps of a change in metal
# Reads each candidate net of the change description in the start release's extracted
# timing at SS: its worst setup slack, the nearest spare group and the pin of the net nearest
# to it, and the slack left once the tap's load is added. The load is the spare's input
# pin and a wire from the tap point to the group, routed 20% longer than the Manhattan
# distance, and a reroute of the whole net is taken as a quarter more of its own wire.
source flow/setup.tcl
source eco/common.tcl

set database $::env(ECO_START)
set spef [file rootname $database].spef
set output $build_dir/metal_candidates.txt
source $::env(ECO_CHANGE)

foreach input [list $database $spef] {
    if {![file exists $input]} { error "$input does not exist" }
}
read_views slow
read_db $database
set_cell_rules
set ::clock_tree_built 1
read_extracted_constraints func $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wire_cap_per_um 0.19
set detour 1.2
set reroute_share 0.25
set pin_cap 0.6

# pin places of a net, its cells' centres
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# spare group centres, core groups only
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_([0-9]+)_([0-9]+))_[a-z0-9]+$} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centres [dict create]
dict for {group coordinates} $groups {
    set x 0; set y 0; set count 0
    foreach {cx cy} $coordinates { incr x $cx; incr y $cy; incr count }
    dict set centres $group [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc worst_slack {net} {
    set driver [net_driver $net]
    if {$driver eq ""} { error "[$net getName] has no driver" }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    return [get_property $pin slack_max]
}

proc wire_cap {name} {
    sta::redirect_string_begin
    report_net -digits 4 $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.e+]+)} $text -> cap]} { error "no wire capacitance for $name" }
    return $cap
}

set handle [open $output w]
puts $handle [format "%-10s %-28s %8s %-22s %5s %-18s %6s %7s %7s %8s" \
    net carries slack driver fanout group distance tap_ps route_ps left]
foreach {name carries} $change_candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in $database" }
    set slack [worst_slack $net]
    set driver [net_driver $net]

    set best ""
    dict for {group centre} $centres {
        lassign $centre gx gy
        foreach point [net_points $net] {
            lassign $point px py
            set distance [expr {abs($px - $gx) + abs($py - $gy)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $group $distance $px $py] }
        }
    }
    lassign $best group distance tap_x tap_y
    set distance_um [expr {double($distance) / $dbu}]

    # set_load stands in for the net's extracted wires, so each figure is taken against
    # the net's own wire load given the same way
    set own_wire [wire_cap $name]
    set tap_load [expr {$pin_cap + $wire_cap_per_um * $detour * $distance_um}]
    set_load $own_wire [get_nets $name]
    set lumped_slack [worst_slack $net]
    set_load [expr {$own_wire + $tap_load}] [get_nets $name]
    set tap_slack [worst_slack $net]
    set_load [expr {(1 + $reroute_share) * $own_wire + $tap_load}] [get_nets $name]
    set route_slack [worst_slack $net]
    set_load $own_wire [get_nets $name]
    set left [expr {$slack - ($lumped_slack - $route_slack)}]

    puts $handle [format "%-10s %-28s %8.1f %-22s %5d %-18s %6.1f %7.1f %7.1f %8.1f" \
        $name $carries $slack [[[$driver getInst] getMaster] getName] [expr {[llength [$net getITerms]] - 1}] \
        "$group ([format %.1f [expr {double($tap_x) / $dbu}]],[format %.1f [expr {double($tap_y) / $dbu}]])" \
        $distance_um [expr {$lumped_slack - $tap_slack}] [expr {$tap_slack - $route_slack}] $left]
}
close $handle
puts [exec cat $output]
