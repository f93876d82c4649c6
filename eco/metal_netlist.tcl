# netlist of a change in metal
# Wires the spares that the change description names onto the start database: each
# listed pin leaves its tie net for the net given, outputs join new nets, and the moved
# pins of existing cells go to new nets. No instance is created, destroyed or moved.
source flow/setup.tcl
source eco/common.tcl

source $::env(ECO_CHANGE)
read_views slow
read_db $::env(ECO_START)
set block [ord::get_db_block]

set changed [dict create]
proc mark {net} {
    global changed
    dict set changed [$net getName] 1
}

proc find_or_create_net {name} {
    global block
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {![string match "${::change_prefix}_*" $name]} { error "net $name does not exist and has no prefix $::change_prefix" }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

# spares and their tie nets are dont_touch, and stay so once wired
proc connect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    mark $net
}

# spares
set used {}
foreach {name pins} $change_spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no spare $name" }
    if {![string match spare_* $name]} { error "$name is not a spare" }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
        error "spare $name is [$inst getPlacementStatus], not fixed"
    }
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$name has no pin $pin" }
        connect $iterm [find_or_create_net $net_name]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [dict exists $pins [[$iterm getMTerm] getName]] == 0} {
            error "input [[$iterm getMTerm] getName] of $name is left on its tie net"
        }
    }
    lappend used $name
}

# moved pins of existing cells
foreach {pin net_name} $change_moves {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} { error "pin $pin not understood" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "$inst_name has no pin $pin_name" }
    connect $iterm [find_or_create_net $net_name]
}

# every net must have one driver and a load
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    if {$drivers != 1} { error "net $name has $drivers drivers" }
    if {$loads == 0} { error "net $name has no load" }
}

# spares used and left, by group
set handle [open $build_dir/metal_spares.txt w]
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[^_]+_[^_]+)_([a-z0-9]+)$} [$inst getName] -> group cell]} continue
    set key [expr {[$inst getName] in $used ? "used" : "left"}]
    dict lappend groups $group "$key $cell"
}
foreach group [lsort [dict keys $groups]] {
    set taken [lmap entry [dict get $groups $group] { if {[lindex $entry 0] eq "used"} { lindex $entry 1 } else continue }]
    if {![llength $taken]} continue
    set left [lmap entry [dict get $groups $group] { if {[lindex $entry 0] eq "left"} { lindex $entry 1 } else continue }]
    puts $handle "$group used [lsort $taken] left [lsort $left]"
}
puts $handle "groups untouched [expr {[dict size $groups] - [llength [lsort -unique [lmap name $used { regsub {_[a-z0-9]+$} $name {} }]]]}] of [dict size $groups]"
close $handle
puts [exec cat $build_dir/metal_spares.txt]

write_names $build_dir/eco_rerouted_nets.txt [lsort [dict keys $changed]]
puts "nets made or reconnected: [dict size $changed]"
save_stage 7_1_metal.odb
