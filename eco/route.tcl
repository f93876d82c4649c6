source flow/setup.tcl
source flow/clock.tcl
source eco/common.tcl
read_views {slow fast}
set ::clock_tree_built 1
load_stage 7_4_hold.odb func 0
source flow/parasitics.tcl
set block [ord::get_db_block]

# start design released
# Start cells get their own placement status back, and only the cells and nets that
# the flow kept as they are stay so. Removed cells are skipped.
set handle [open $build_dir/eco_start_status.txt]
while {[gets $handle line] >= 0} {
    lassign $line name status
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
close $handle
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach name [read_names $build_dir/eco_held_instances.txt] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
foreach name [read_names $build_dir/eco_held_nets.txt] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
}

# wires of the changed nets
# A net keeps its wires unless one of its pins changed: a pin on a new cell, or a net
# that the change connected or disconnected.
set start [name_set [read_names $build_dir/eco_start_instances.txt]]
set changed [name_set [read_names $build_dir/eco_touched_nets.txt]]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        if {![dict exists $start [[$iterm getInst] getName]]} { dict set changed [$net getName] 1; break }
    }
}
set destroyed 0
set rerouted {}
dict for {name _} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
write_names $build_dir/eco_rerouted_nets.txt [lsort $rerouted]
puts "nets to route: [llength $rerouted], wires destroyed on $destroyed"

# global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $build_dir/route_congestion.rpt
if {[check_antennas]} { repair_antennas -iterations 3 }
save_stage 7_5_groute.odb

# detailed route
# On a routed database the router can stop with DRT-1231, a pin without an access
# point, on a net that the change did not touch. The wires of each such net are
# destroyed as well and the router runs again, in a session of its own each time, so
# that a stopped run leaves this session's database as it was.
set rounds 0
while 1 {
    incr rounds
    set log $build_dir/logs/detailed_route_$rounds.log
    set status [catch {exec openroad -no_init -no_splash -threads $threads -exit eco/detailed_route.tcl >& $log} message]
    if {!$status} break
    set handle [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {![llength $pins] || $rounds == 4} { error "detailed routing stopped, see $log: $message" }
    foreach {_ pin} $pins {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted [$net getName]
        puts "round $rounds: $pin has no access point, wires of [$net getName] destroyed"
    }
    write_names $build_dir/eco_rerouted_nets.txt [lsort -unique $rerouted]
    save_stage 7_5_groute.odb
}
puts "detailed routing done in $rounds rounds"
