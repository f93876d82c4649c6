source flow/setup.tcl
source eco/common.tcl
read_views slow
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $build_dir/eco_cones.tcl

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
# Each new flop takes the cell of a neighbour of its own register and clock, and hangs
# on that neighbour's leaf of the clock tree, so that the tree's skew and the scan link
# between them stay as short as the neighbour's own.
set neighbours {
    u_apb_regs.ctrl_q[9] u_apb_regs.ctrl_q[0]
    u_apb_regs.ctrl_send_q[9] u_apb_regs.ctrl_send_q[0]
    u_apb_regs.count_hold_q ctrl_tx_enable
}
set new_flops {}
foreach {name synthesised_master} $eco_new_registers {
    set register [register_name $name]
    if {![dict exists $neighbours $register]} { error "no neighbour named for $register" }
    set neighbour [existing_register [dict get $neighbours $register]]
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

# cone inputs
# Register outputs are taken at the flop. Ports are taken behind their input buffer,
# and apb_pwdata[1], which release 1.1 does not read, gets a buffer like its neighbours.
set nets {}
foreach source $eco_sources {
    lassign $source net kind reference pin
    switch $kind {
        register {
            set inst [existing_register $reference]
            set odb_net [[$inst findITerm $pin] getNet]
            if {$odb_net eq "NULL"} {
                set odb_net [new_net "eco1_[register_name [odb_name $reference]]_$pin"]
                connect $inst $pin $odb_net
            }
        }
        port {
            set bterm [$block findBTerm $reference]
            if {$bterm eq "NULL"} { error "no port $reference" }
            set port_net [$bterm getNet]
            set buffers [lmap iterm [$port_net getITerms] {
                set inst [$iterm getInst]
                expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? $inst : [continue]}
            }]
            if {[llength [$port_net getITerms]] == 0} {
                set buffer [new_instance BUFx2_ASAP7_75t_R "eco1_input_[string map {[ _ ] {}} $reference]"]
                connect $buffer A $port_net
                set odb_net [new_net "eco1_[string map {[ _ ] {}} $reference]"]
                connect $buffer Y $odb_net
            } elseif {[llength $buffers] == 1 && [llength [$port_net getITerms]] == 1} {
                set odb_net [[[lindex $buffers 0] findITerm Y] getNet]
            } else {
                set odb_net $port_net
            }
        }
        default { error "cone input $net is a $kind, which the change does not expect" }
    }
    dict set nets $net $odb_net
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
    global nets
    set net [resolve $net]
    if {![dict exists $nets $net]} { dict set nets $net [new_net "eco1_$net"] }
    return [dict get $nets $net]
}
set copied 0
foreach cell $eco_cells {
    lassign $cell name master pins
    if {[string match BUFx* $master]} continue
    set inst [new_instance $master "eco1_$name"]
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
    if {[[$flop findITerm QN] getNet] eq "NULL"} { connect $flop QN [new_net "eco1_[register_name [$flop getName]]_QN"] }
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
# Each new flop follows its neighbour in the neighbour's chain, so the pclk flops join
# chain 7 and the clk_core flop a clk_core chain. Its scan input takes the neighbour's
# scan link and its output feeds the flop that followed the neighbour.
set chains [read_chains $::env(ECO_START_CHAINS)]
dict for {register pair} $new_flops {
    lassign $pair flop neighbour
    lassign [chain_position $chains [$neighbour getName]] chain position
    set names [dict get $chains $chain names]
    set follower_name [lindex $names [expr {$position + 1}]]
    if {$follower_name eq ""} { error "[$neighbour getName] ends chain $chain" }
    set follower [$block findInst $follower_name]
    set link [disconnect $follower SI]
    connect $flop SI $link
    connect $follower SI [[$flop findITerm QN] getNet]
    dict set chains $chain names [linsert $names [expr {$position + 1}] [$flop getName]]
    puts "chain $chain: [$flop getName] between [$neighbour getName] and $follower_name"
}
write_chains $chains $build_dir/4_scan_chains.txt

# a tie cell for each SRAM
# One tie cell drove all 512 wmask_in pins of the eight SRAMs on one net of 115 um.
# Each SRAM now gets its own, placed by its pins later.
set old_ties {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $macro_master} continue
    set pins [lmap iterm [$macro getITerms] {
        expr {[string match {wmask_in*} [[$iterm getMTerm] getName]] ? $iterm : [continue]}
    }]
    if {[llength $pins] != 64} { error "[$macro getName] has [llength $pins] wmask_in pins" }
    set tie [new_instance TIEHIx1_ASAP7_75t_L "eco1_wmask_tie_[$macro getName]"]
    set net [new_net "eco1_wmask_[$macro getName]"]
    connect $tie H $net
    foreach iterm $pins {
        set old [$iterm getNet]
        set driver [net_driver $old]
        if {$driver eq "" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
            error "[$macro getName]/[[$iterm getMTerm] getName] is not tied high"
        }
        if {$old ni $old_ties} { lappend old_ties $old }
        $iterm disconnect
        $iterm connect $net
    }
}
foreach net $old_ties {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        lappend removed [[$driver getInst] getName]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    } else {
        puts "tie net [$net getName] keeps [expr {[llength [$net getITerms]] - 1}] other pins"
        lappend touched [$net getName]
    }
}

connect_supplies

# touched nets, without the removed ones
set touched [lsort -unique [lmap name $touched { expr {[$block findNet $name] ne "NULL" ? $name : [continue]} }]]
write_names $build_dir/eco_touched_nets.txt $touched
write_names $build_dir/eco_added_instances.txt $added
write_names $build_dir/eco_removed_instances.txt $removed
puts "netlist change: $copied cells copied, [llength $added] instances added in all, [llength $removed] removed, [llength $touched] nets touched"
puts "removed: [join $removed { }]"

save_stage 7_1_netlist.odb
