source flow/setup.tcl
source eco/common.tcl
read_views slow
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $build_dir/eco_cones.tcl
source $::env(ECO_CHANGE)

# start state
# Instances and nets of the start database are listed, so that later stages can tell
# new objects from old ones and free only what the change touches.
write_names $build_dir/eco_start_instances.txt [lmap inst [$block getInsts] { $inst getName }]
set held_instances [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]} }]
set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? [$net getName] : [continue]} }]
write_names $build_dir/eco_held_instances.txt $held_instances
write_names $build_dir/eco_held_nets.txt $held_nets
set handle [open $build_dir/eco_start_status.txt w]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} { puts $handle "[$inst getName] [$inst getPlacementStatus]" }
}
close $handle

set touched {}
set added {}
set removed {}

# flops of the start netlist by register name
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set registers [register_name [$inst getName]] $inst
    }
}

proc existing_register {name} {
    global registers
    set register [register_name [odb_name $name]]
    if {![dict exists $registers $register]} { error "register $register is not in the start database" }
    return [dict get $registers $register]
}

proc new_net {name} {
    global block touched
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "net $name exists already" }
    lappend touched $name
    return $net
}

proc new_instance {master name} {
    global block db added
    set found [$db findMaster $master]
    if {$found eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create $block $found $name]
    if {$inst eq "NULL"} { error "instance $name exists already" }
    lappend added $name
    return $inst
}

proc connect {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    $iterm connect $net
    lappend touched [$net getName]
}

proc disconnect {inst pin} {
    global touched
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} { lappend touched [$net getName] }
    return $net
}

# new flops
# Each new flop takes the cell and the clock leaf of the flop that the change names for
# it (leaf), so that the tree's skew stays as it was.
set new_flops {}
foreach {name synthesised_master} $eco_new_registers {
    set register [register_name $name]
    if {![dict exists $change_new_flops $register leaf]} { error "the change names no leaf for $register" }
    set neighbour [existing_register [dict get $change_new_flops $register leaf]]
    set clock_net [[$neighbour findITerm CLK] getNet]
    set leaf [net_driver $clock_net]
    if {$leaf eq "" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        error "the clock leaf of [$neighbour getName] is not driven by a buffer"
    }
    set flop [new_instance [[$neighbour getMaster] getName] [odb_name $name]]
    connect $flop CLK $clock_net
    connect $flop SE [[$neighbour findITerm SE] getNet]
    dict set registers [register_name [odb_name $name]] $flop
    dict set new_flops $register [list $flop $neighbour]
    puts "new flop [$flop getName] ([[$flop getMaster] getName]) beside [$neighbour getName] on [$clock_net getName]"
}
foreach register [dict keys $change_new_flops] {
    if {![dict exists $new_flops $register]} { error "new flop $register is not in eco_cones.tcl" }
}

# cone inputs
# Register outputs are taken at the flop. Ports are taken behind their input buffer,
# and a port that the start design does not read gets a copy of the buffer of the port
# that the change names for it.
proc port_buffer {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} { return "" }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "" }
    return $inst
}

set nets {}
foreach source $eco_sources {
    lassign $source net kind reference pin
    switch $kind {
        register {
            set inst [existing_register $reference]
            set odb_net [[$inst findITerm $pin] getNet]
            if {$odb_net eq "NULL"} {
                set odb_net [new_net "${change_prefix}_[register_name [odb_name $reference]]_$pin"]
                connect $inst $pin $odb_net
            }
        }
        port {
            set bterm [$block findBTerm $reference]
            if {$bterm eq "NULL"} { error "no port $reference" }
            set port_net [$bterm getNet]
            set read [llength [$port_net getITerms]]
            if {[dict exists $change_new_inputs $reference]} {
                if {$read} { error "$reference is read in the start design already" }
                set model_port [dict get $change_new_inputs $reference buffer]
                set model [port_buffer $model_port]
                if {$model eq ""} { error "$model_port has no input buffer of its own" }
                set port_name [string map {[ _ ] {}} $reference]
                set buffer [new_instance [[$model getMaster] getName] "${change_prefix}_input_$port_name"]
                connect $buffer A $port_net
                set odb_net [new_net "${change_prefix}_$port_name"]
                connect $buffer Y $odb_net
            } elseif {!$read} {
                error "$reference is not read in the start design and is not among the change's new inputs"
            } else {
                set odb_net $port_net
                set buffer [port_buffer $reference]
                if {$buffer ne ""} { set odb_net [[$buffer findITerm Y] getNet] }
            }
        }
        default { error "cone input $net is a $kind, which the change does not expect" }
    }
    dict set nets $net $odb_net
}
foreach port [dict keys $change_new_inputs] {
    if {![dict exists $nets $port]} { error "new input $port is in no cone" }
}

# copied cells
# Buffers of the synthesised netlist are left out: their output is the same net as
# their input, and the flow's repair sizes the new nets.
set aliases {}
foreach cell $eco_cells {
    lassign $cell name master pins
    if {[string match BUFx* $master]} { dict set aliases [dict get $pins Y] [dict get $pins A] }
}
proc resolve {net} {
    global aliases
    while {[dict exists $aliases $net]} { set net [dict get $aliases $net] }
    return $net
}
proc cone_net {net} {
    global nets change_prefix
    set net [resolve $net]
    if {![dict exists $nets $net]} { dict set nets $net [new_net "${change_prefix}_$net"] }
    return [dict get $nets $net]
}
set copied 0
foreach cell $eco_cells {
    lassign $cell name master pins
    if {[string match BUFx* $master]} continue
    set inst [new_instance $master "${change_prefix}_$name"]
    dict for {pin net} $pins { connect $inst $pin [cone_net $net] }
    incr copied
}

# cone outputs
set old_nets {}
foreach target $eco_targets {
    lassign $target kind reference pin net
    if {$kind eq "register"} {
        set inst [existing_register $reference]
        set old [disconnect $inst $pin]
        connect $inst $pin [cone_net $net]
    } else {
        # an output is driven through its port buffer
        set port_net [[$block findBTerm $reference] getNet]
        set buffer [[net_driver $port_net] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} { error "$reference has no port buffer" }
        set old [disconnect $buffer A]
        connect $buffer A [cone_net $net]
    }
    if {$old ne "NULL"} { lappend old_nets $old }
}

# new flop outputs that no cone reads still drive the scan chain
dict for {register pair} $new_flops {
    set flop [lindex $pair 0]
    if {[[$flop findITerm QN] getNet] eq "NULL"} { connect $flop QN [new_net "${change_prefix}_[register_name [$flop getName]]_QN"] }
}

# dead gates
# A gate of the old cones whose outputs drive nothing is removed, and its inputs are
# looked at in turn. Flops, macros, tie cells and port buffers stay.
set pending $old_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    set driver [net_driver $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF|TIE|fakeregfile)} [[$inst getMaster] getName]]} continue
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set live 1 }
    }
    if {$live} continue
    set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs { if {$input ni $pending} { lappend pending $input } }
}

# scan chains
# Each new flop follows the flop that the change names in its chain (after). Its scan
# input takes that flop's scan link and its output feeds the flop that followed. The
# chain must be of the new flop's clock, which is that of its leaf neighbour's chain.
set chains [read_chains $::env(ECO_START_CHAINS)]
dict for {register pair} $new_flops {
    lassign $pair flop neighbour
    set chain [dict get $change_new_flops $register chain]
    if {![dict exists $chains $chain]} { error "$register: no chain $chain" }
    set clock [dict get $chains [lindex [chain_position $chains [$neighbour getName]] 0] clock]
    if {[dict get $chains $chain clock] ne $clock} {
        error "$register: chain $chain is not of clock $clock, which [$neighbour getName] is on"
    }
    set previous [[existing_register [dict get $change_new_flops $register after]] getName]
    set names [dict get $chains $chain names]
    set position [lsearch -exact $names $previous]
    if {$position < 0} { error "$register: $previous is not in chain $chain" }
    set follower_name [lindex $names [expr {$position + 1}]]
    if {$follower_name eq ""} { error "$previous ends chain $chain" }
    set follower [$block findInst $follower_name]
    set link [disconnect $follower SI]
    connect $flop SI $link
    connect $follower SI [[$flop findITerm QN] getNet]
    dict set chains $chain names [linsert $names [expr {$position + 1}] [$flop getName]]
    puts "chain $chain: [$flop getName] between $previous and $follower_name"
}
write_chains $chains $build_dir/4_scan_chains.txt

connect_supplies

# touched nets, without the removed ones
set touched [lsort -unique [lmap name $touched { expr {[$block findNet $name] ne "NULL" ? $name : [continue]} }]]
write_names $build_dir/eco_touched_nets.txt $touched
write_names $build_dir/eco_added_instances.txt $added
write_names $build_dir/eco_removed_instances.txt $removed
puts "netlist change: $copied cells copied, [llength $added] instances added in all, [llength $removed] removed, [llength $touched] nets touched"
puts "removed: [join $removed { }]"

save_stage 7_1_netlist.odb
