# wires of a change in metal alone, moved between a database and a routing session

# The rectangles that patch a wire for minimum area are not among its path shapes, and
# the wire decoder cannot hand them to Tcl, so they are read from a DEF of the same
# database: net -> {layer x y left bottom right top} in the order of the wire.
proc read_patches {path} {
    set patches {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "NETS *" $line]} break
    }
    while {[gets $handle line] >= 0} {
        if {$line eq "END NETS"} break
        if {[regexp {^    - (\S+)} $line -> name]} continue
        if {[string first RECT $line] < 0} continue
        if {![regexp {(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+)? \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
                $line -> layer x y left bottom right top]} {
            error "patch not understood in $path: $line"
        }
        dict lappend patches $name [list $layer $x $y $left $bottom $right $top]
    }
    close $handle
    return $patches
}

# Held nets become special nets with their shapes as special wires, which the router
# keeps as they are.
proc hold_net {net patches} {
    $net setSpecial
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set swire [odb::dbSWire_create $net ROUTED]
    set rule [$net getNonDefaultRule]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
                continue
            }
            set layer [$shape getTechLayer]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            odb::dbSBox_create $swire $layer {*}$box NONE
            if {$rule ne "NULL"} { keep_rule_spacing $rule $layer $box }
        }
    }
    set tech [ord::get_db_tech]
    foreach patch $patches {
        lassign $patch layer x y left bottom right top
        odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $left}] [expr {$y + $bottom}] \
            [expr {$x + $right}] [expr {$y + $top}] NONE
    }
    odb::dbWire_destroy $wire
}

# A special wire keeps only its layer's spacing, so the wider spacing of a trunk's rule
# is kept by an obstruction around each of its segments.
proc keep_rule_spacing {rule layer box} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} return
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra <= 0} return
    lassign $box left bottom right top
    odb::dbObstruction_create [ord::get_db_block] $layer [expr {$left - $extra}] [expr {$bottom - $extra}] \
        [expr {$right + $extra}] [expr {$top + $extra}]
}

proc find_via {block via} {
    set name [$via getName]
    set found [[[$block getDataBase] getTech] findVia $name]
    if {$found ne "NULL"} { return $found }
    set found [$block findVia $name]
    if {$found ne "NULL"} { return $found }
    set found [odb::dbVia_create $block $name]
    set tech [[$block getDataBase] getTech]
    foreach box [$via getBoxes] {
        odb::dbBox_create $found [$tech findLayer [[$box getTechLayer] getName]] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $found
}

# A wire of another database, written again onto a net of this one opcode by opcode.
# Layers, vias, rules and pins are found by name.
proc copy_wire {source net patches} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set decoder [odb::dbWireDecoder]
    $decoder begin $source
    set junctions {}
    set patch 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION {
                set layer [$tech findLayer [[$decoder getLayer] getName]]
                set start [expr {$opcode == $::odb::dbWireDecoder_PATH ? $layer : [dict get $junctions [$decoder getJunctionValue]]}]
                set arguments [list $start [$decoder getWireType]]
                if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [$decoder getRule]
                    set rule_name [[$rule getNonDefaultRule] getName]
                    lappend arguments [[$tech findNonDefaultRule $rule_name] getLayerRule $layer]
                }
                $encoder newPath {*}$arguments
            } \
            $::odb::dbWireDecoder_POINT {
                lassign [$decoder getPoint] x y
                dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint_ext] x y extension
                dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
            } \
            $::odb::dbWireDecoder_VIA {
                dict set junctions [$decoder getJunctionId] [$encoder addVia [find_via $block [$decoder getVia]]]
            } \
            $::odb::dbWireDecoder_RECT {
                lassign [lindex $patches $patch] layer patch_x patch_y left bottom right top
                if {$layer ne [[$decoder getLayer] getName] || $patch_x != $x || $patch_y != $y} {
                    error "patch $patch of [$net getName] is not where its DEF puts it"
                }
                $encoder addRect $left $bottom $right $top
                incr patch
            } \
            $::odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
            } \
            $::odb::dbWireDecoder_BTERM {
                $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
            } \
            default {
                error "wire of [$net getName]: opcode $opcode is not copied"
            }
    }
    $encoder end
    if {$patch != [llength $patches]} { error "[$net getName] has [llength $patches] patches in its DEF and $patch in its wire" }
}

# DEF of a database in parts: the text outside the via and net sections, and the entries
# of vias, nets and special nets by name
proc def_parts {path} {
    set other ""
    set entries {VIAS {} NETS {} SPECIALNETS {}}
    set handle [open $path]
    set section ""
    while {[gets $handle line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^(NETS|VIAS|SPECIALNETS) } $line -> section]} { set part {} }
            # new vias of the router change the count alone
            append other [regsub {^VIAS \d+} $line VIAS] \n
            continue
        }
        if {$line eq "END $section"} {
            dict set entries $section $part
            set section ""
            append other $line \n
            continue
        }
        if {[regexp {^    - (\S+)} $line -> name]} { dict set part $name "" }
        dict append part $name $line \n
    }
    close $handle
    return [list $other {*}[dict values $entries]]
}

proc def_routing {entry} {
    set start [string first "+ ROUTED" $entry]
    if {$start < 0} { return "" }
    return [string range $entry $start end]
}

# box of a net's wires in a DEF entry, in database units
proc def_box {entry} {
    set xs {}
    set ys {}
    foreach {_ x y} [regexp -all -inline {\( (\d+) (\d+)} $entry] {
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { return {} }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The router does not check a corner of a special wire against a new wire, so the routed
# nets are checked again here with every net regular, around each listed net's wires.
# Returns {layer left bottom right top type sources} of each violation that a listed net
# takes part in.
proc listed_violations {boxes listed path} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set margin $units
    set found {}
    dict for {name box} $boxes {
        lassign $box left bottom right top
        drt::check_drc -box [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
            [expr {$right + $margin}] [expr {$top + $margin}]] -output_file $path
        set handle [open $path]
        set report [read $handle]
        close $handle
        foreach {_ type sources x1 y1 x2 y2 layer} [regexp -all -inline \
                {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report] {
            set touched 0
            foreach source [split [string trim $sources]] {
                if {[regexp {^net:(.+)$} $source -> net_name] && [dict exists $listed $net_name]} { set touched 1 }
            }
            if {!$touched} continue
            set violation [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }] $type $sources]
            if {$violation ni $found} { lappend found $violation }
        }
    }
    return $found
}
