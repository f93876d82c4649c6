source flow/setup.tcl
source eco/common.tcl
source eco/metal_wires.tcl
read_views slow
read_db $build_dir/7_1_metal.odb
set_cell_rules
set block [ord::get_db_block]
set instances [llength [$block getInsts]]

# nets to route
set rerouted [read_names $build_dir/eco_rerouted_nets.txt]
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "listed net $name is not in the design" }
    if {[$net isSpecial]} { error "listed net $name is a supply net" }
}
puts "nets to route: [llength $rerouted]"
write_def $build_dir/7_1_metal.def

# route with every other net held
# The router runs in a session of its own on a DEF of this database, in which every
# other net is a special net. Only the listed nets' wires come back into this database,
# so no other wire is written again. Where the router's checker then finds a listed
# net too close to a held wire, the spot is kept out of the next round.
set listed [name_set $rerouted]
set keepouts {}
set round 0
while 1 {
    incr round
    write_names $build_dir/metal_keepouts.txt $keepouts
    set started [clock seconds]
    set log $build_dir/logs/metal_route_held_$round.log
    if {[catch {exec openroad -no_init -no_splash -threads $threads -exit eco/metal_route_held.tcl >& $log}]} {
        set handle [open $log]
        set findings [regexp -all -inline -line {^(?:held net |Error).*$} [read $handle]]
        close $handle
        puts [join $findings \n]
        error "routing of the listed nets stopped, see $log"
    }
    puts "round $round: listed nets routed in [expr {[clock seconds] - $started}] s"

    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $build_dir/7_6_metal_droute.odb
    set routed_block [[$routed_db getChip] getBlock]
    set patches [read_patches $build_dir/7_6_metal_droute.def]
    lassign [def_parts $build_dir/7_6_metal_droute.def] - - routed_nets -
    set routed 0
    set unrouted {}
    set boxes {}
    foreach name $rerouted {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set wire [[$routed_block findNet $name] getWire]
        if {$wire eq "NULL"} {
            lappend unrouted $name
            continue
        }
        copy_wire $wire $net [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
        dict set boxes $name [def_box [dict get $routed_nets $name]]
        incr routed
    }
    odb::dbDatabase_destroy $routed_db
    puts "routed nets: $routed of [llength $rerouted] listed, without wire: [llength $unrouted] $unrouted"
    foreach name $unrouted {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "$name has pins to join and no wire" }
    }

    # The router's checker keeps the first design that it reads in a session, so each
    # round is checked in a session of its own.
    save_stage 7_6_route.odb
    set check "source eco/metal_wires.tcl
        read_db [list $build_dir/7_6_route.odb]
        set_thread_count $threads
        [list set boxes $boxes]
        [list set listed $listed]
        foreach violation \[listed_violations \$boxes \$listed [list $build_dir/metal_check_$round.rpt]\] {
            puts \"violation: \$violation\"
        }"
    set output [exec openroad -no_init -no_splash -threads $threads -exit /dev/stdin << $check 2>@1]
    set violations [lmap {_ violation} [regexp -all -inline -line {^violation: (.*)$} $output] { set violation }]
    if {![llength $violations]} break
    foreach violation $violations { puts "round $round: [lrange $violation 5 end] on [lrange $violation 0 4]" }
    if {$round == 3} { error "[llength $violations] violations at the listed nets after $round rounds" }
    foreach violation $violations { lappend keepouts [lrange $violation 0 4] }
    set keepouts [lsort -unique $keepouts]
}
puts "routed nets: $routed in $round rounds"
if {[llength [$block getInsts]] != $instances} { error "the cells changed" }
if {[check_antennas -report_file $build_dir/metal_antennas.rpt]} { error "antenna violations, see $build_dir/metal_antennas.rpt" }
save_stage 7_6_route.odb

# final database
# The fill of the start database stays, so the routed database is the final one.
save_stage 6_final.odb
write_def $build_dir/6_final.def

# held wires
# Outside the listed nets, the final DEF must hold the start DEF's text: every net and
# special net entry, every via, and all else but the count of vias. A listed net must
# hold the wires that the router made.
lassign [def_parts $build_dir/7_1_metal.def] start_other start_vias start_nets start_special
lassign [def_parts $build_dir/6_final.def] final_other final_vias final_nets final_special
set changed {}
if {$start_other ne $final_other} { lappend changed "design outside the nets" }
if {$start_special ne $final_special} { lappend changed "special nets" }
dict for {name text} $start_vias {
    if {![dict exists $final_vias $name] || [dict get $final_vias $name] ne $text} { lappend changed "via $name" }
}
if {[lsort [dict keys $start_nets]] ne [lsort [dict keys $final_nets]]} { lappend changed "net names" }
set kept 0
dict for {name text} $start_nets {
    if {[dict exists $listed $name]} {
        if {[def_routing [dict get $final_nets $name]] ne [def_routing [dict get $routed_nets $name]]} {
            lappend changed "$name is not as routed"
        }
        continue
    }
    if {![dict exists $final_nets $name] || [dict get $final_nets $name] ne $text} {
        lappend changed "net $name"
        continue
    }
    incr kept
}
if {[llength $changed]} {
    puts "changed outside the listed nets: [lrange $changed 0 19]"
    error "[llength $changed] differences between 7_1_metal.def and 6_final.def outside the listed nets"
}
puts "held wires kept: $kept nets and [dict size $start_special] special nets as in 7_1_metal.odb"
