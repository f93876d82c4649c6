source flow/setup.tcl
source eco/common.tcl
source eco/metal_wires.tcl
set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $build_dir/7_1_metal.def
set block [ord::get_db_block]
set instances [llength [$block getInsts]]

# held nets
# Every net that is not routed again becomes a special net in this session, because the
# detailed router moves the regular wires of neighbours and clock trunks even when they
# are FIXED or dont_touch. The session is read from DEF, since the router crashed on a
# database converted so from an .odb, and only the wires of the listed nets leave it.
set patches [read_patches $build_dir/7_1_metal.def]
set rerouted [name_set [read_names $build_dir/eco_rerouted_nets.txt]]
dict for {name _} $rerouted {
    if {[$block findNet $name] eq "NULL"} { error "listed net $name is not in the design" }
}
dict for {name _} $patches {
    if {[$block findNet $name] eq "NULL"} { error "net $name of the DEF is not in the design" }
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $rerouted $name]} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        continue
    }
    hold_net $net [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
    incr held
}
puts "held nets: $held, nets to route: [dict size $rerouted]"

# spots where an earlier round came too close to a held wire
set keepouts [read_names $build_dir/metal_keepouts.txt]
foreach keepout $keepouts {
    lassign $keepout layer left bottom right top
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {$left - 1}] [expr {$bottom - 1}] [expr {$right + 1}] [expr {$top + 1}]
}
puts "spots kept out: [llength $keepouts]"

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $build_dir/metal_congestion.rpt

# Diodes would be new cells, so antennas are repaired by layer jumpers alone.
if {[check_antennas]} { repair_antennas -jumper_only -iterations 3 }
if {[llength [$block getInsts]] != $instances} { error "antenna repair added cells" }
save_stage 7_5_metal_groute.odb

# detailed route
detailed_route -output_drc $build_dir/metal_route_drc.rpt -output_maze $build_dir/metal_route_maze.log \
    -drc_report_iter_step 5 -verbose 1
if {[check_antennas -report_file $build_dir/metal_route_antennas.rpt]} { error "antenna violations after detailed routing" }

# A violation against a held net is one that the router could not clear, most often a
# spare pin under the wires of its neighbours. The change must then use another pin or
# list that net.
set handle [open $build_dir/metal_route_drc.rpt]
set report [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type:} $report]
if {$violations} {
    foreach {_ sources box} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = ([^\n]*)} $report] {
        set held_sources {}
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.+)$} $source -> name] && ![dict exists $rerouted $name]} { lappend held_sources $name }
        }
        if {[llength $held_sources]} { puts "held net [join $held_sources {, }] in a violation at $box" }
    }
    error "$violations routing violations, see $build_dir/metal_route_drc.rpt"
}
save_stage 7_6_metal_droute.odb
write_def $build_dir/7_6_metal_droute.def
