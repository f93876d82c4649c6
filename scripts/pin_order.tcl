source flow/setup.tcl

set database [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$build_dir/6_final.odb"}]
set output_dir [expr {[info exists ::env(INTEGRATION_DIR)] ? $::env(INTEGRATION_DIR) : "build/integration"}]
set output $output_dir/pin_order.rst

proc stop {message} {
    puts "FAIL pin order: $message"
    exit 1
}

if {![file exists $database]} { stop "$database does not exist" }
file mkdir $output_dir
file delete $output
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# east-edge pins
# A pin belongs to the edge nearest its centre, so a pin set back from the boundary
# is still listed, with its distance from the edge.
set east {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[llength $boxes] != 1} { stop "port $name has [llength $boxes] pin shapes, 1 expected" }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list \
        east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}] \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}]]
    if {[lindex [lsort -real -stride 2 -index 1 $distances] 0] ne "east"} continue
    dict set east $name [list \
        [expr {$y - [$die yMin]}] \
        [[$box getTechLayer] getName] \
        [expr {[$die xMax] - [$box xMax]}] \
        [expr {[$box yMax] - [$box yMin]}] \
        [expr {[$box xMax] - [$box xMin]}]]
}

# groups
set lanes {0 1 2 3}
set groups {}
foreach lane $lanes { dict set groups $lane {} }
dict set groups other {}
dict for {name pin} $east {
    if {[regexp {^lane(\d+)_} $name -> lane] || [regexp {^lck(\d+)$} $name -> lane]} {
        if {$lane ni $lanes} { stop "$name belongs to no lane" }
        dict lappend groups $lane $name
    } else {
        dict lappend groups other $name
    }
}
foreach lane $lanes {
    set expected [list lck$lane lane${lane}_valid]
    for {set bit 0} {$bit < 132} {incr bit} { lappend expected "lane${lane}_data\[$bit\]" }
    foreach name $expected {
        if {$name ni [dict get $groups $lane]} { stop "$name is not on the east edge" }
    }
    if {[llength [dict get $groups $lane]] != [llength $expected]} {
        stop "lane $lane has [llength [dict get $groups $lane]] pins on the east edge, [llength $expected] expected"
    }
}
if {"arb_stall" ni [dict get $groups other]} { stop "arb_stall is not on the east edge" }

proc by_height {names} {
    global east
    return [lsort -real -index 1 [lmap name $names { list $name [lindex [dict get $east $name] 0] }]]
}

# The x offset and the depth get a column only where they differ between pins.
set offsets [lsort -unique -integer [lmap pin [dict values $east] { lindex $pin 2 }]]
set depths [lsort -unique -integer [lmap pin [dict values $east] { lindex $pin 4 }]]
set header {Pin Layer "y (um)"}
if {[llength $offsets] > 1} { lappend header "x (um)" }
lappend header "Width (um)"
if {[llength $depths] > 1} { lappend header "Depth (um)" }

proc pin_table {handle caption names} {
    global east header offsets depths
    puts $handle ".. csv-table:: $caption"
    puts $handle "   :header: [join [lmap cell $header { format {"%s"} $cell }] {, }]"
    puts $handle ""
    foreach item [by_height $names] {
        lassign [dict get $east [lindex $item 0]] y layer x width depth
        set cells [list "``[lindex $item 0]``" $layer [um $y]]
        if {[llength $offsets] > 1} { lappend cells [um $x] }
        lappend cells [um $width]
        if {[llength $depths] > 1} { lappend cells [um $depth] }
        puts $handle "   [join $cells {, }]"
    }
    puts $handle ""
}

# lane bands
set bands {}
foreach lane $lanes {
    set items [by_height [dict get $groups $lane]]
    set pitches {}
    for {set index 1} {$index < [llength $items]} {incr index} {
        lappend pitches [um [expr {[lindex $items $index 1] - [lindex $items [expr {$index - 1}] 1]}]]
    }
    set pitches [lsort -unique -real $pitches]
    set pitch [expr {[llength $pitches] == 1 ? $pitches : "[lindex $pitches 0] to [lindex $pitches end]"}]
    lappend bands [list [lindex $items 0 1] [lindex $items end 1] $lane $pitch]
}

# Bands that overlap would interleave two lanes' pins, which the ARB/MUX side cannot
# route as separate buses.
set bands [lsort -real -index 0 $bands]
for {set index 1} {$index < [llength $bands]} {incr index} {
    set below [lindex $bands [expr {$index - 1}]]
    set above [lindex $bands $index]
    if {[lindex $above 0] <= [lindex $below 1]} {
        stop "the bands of lanes [lindex $below 2] and [lindex $above 2] overlap"
    }
}

# rst
set handle [open $output w]
set die_size "[um [expr {[$die xMax] - [$die xMin]}]] x [um [expr {[$die yMax] - [$die yMin]}]] um"
puts $handle "The die is $die_size and its east edge carries [dict size $east] pins."
puts $handle "Each y is the centre of a pin above the die's south-east corner, and the"
puts $handle "width is measured along the edge."
if {[llength $offsets] == 1} {
    puts -nonewline $handle "Every pin touches the east edge"
} else {
    puts -nonewline $handle "A pin whose x is not 0 stands back that far from the east edge"
}
if {[llength $depths] == 1} {
    puts $handle " and runs [um [lindex $depths 0]] um into the die."
} else {
    puts $handle ", and the depth is how far it runs into the die."
}
puts $handle ""

puts $handle ".. list-table:: Lane bands, south to north"
puts $handle "   :header-rows: 1"
puts $handle ""
puts $handle "   * - Lane"
foreach cell {"Lowest pin y (um)" "Highest pin y (um)" "Lane clock y (um)" "Valid y (um)" "Pitch (um)"} {
    puts $handle "     - $cell"
}
foreach band $bands {
    lassign $band low high lane pitch
    puts $handle "   * - $lane"
    foreach cell [list [um $low] [um $high] [um [lindex [dict get $east lck$lane] 0]] [um [lindex [dict get $east lane${lane}_valid] 0]] $pitch] {
        puts $handle "     - $cell"
    }
}
puts $handle ""

foreach lane $lanes {
    pin_table $handle "Lane $lane, south to north" [dict get $groups $lane]
}
pin_table $handle "Other east-edge pins, south to north" [dict get $groups other]
close $handle

puts "PASS pin order: [dict size $east] east-edge pins of [file tail $database] in $output"
