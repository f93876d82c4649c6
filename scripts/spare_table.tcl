# spare table
# Writes the place of each spare group on the final database, for the integration
# manual's spare section (make spare-table): its grid point, its box, how far it stands
# from the point, and the clock net of each of its two flops. The group names and the
# grid follow flow/spares.tcl, whose pitches are read from it.
source flow/setup.tcl

set database [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$build_dir/6_final.odb"}]
set output_dir [expr {[info exists ::env(INTEGRATION_DIR)] ? $::env(INTEGRATION_DIR) : "build/integration"}]
set output $output_dir/spare_table.rst

proc stop {message} {
    puts "FAIL spare table: $message"
    exit 1
}

# the grid's pitches and the pclk points, without running the placement code
set source [open flow/spares.tcl]
set text [read $source]
close $source
foreach name {spare_row_pitch spare_point_pitch} {
    if {![regexp -line "^set $name (\[0-9.\]+)\$" $text -> value]} { stop "flow/spares.tcl sets no $name" }
    set $name $value
}

if {![file exists $database]} { stop "$database does not exist" }
file mkdir $output_dir
file delete $output
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# groups by name: box, clock nets of the flops
set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_([0-9]+|pclk[0-9]+)_([0-9]+))_([a-z0-9]+)$} $name -> group column row cell]} continue
    set box [$inst getBBox]
    if {![dict exists $groups $group]} {
        dict set groups $group [dict create column $column row $row box {1e18 1e18 -1e18 -1e18} clocks {} cells 0]
    }
    lassign [dict get $groups $group box] x0 y0 x1 y1
    dict set groups $group box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    dict set groups $group cells [expr {[dict get $groups $group cells] + 1}]
    if {[string match dff* $cell]} {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { stop "$name has no clock net" }
        dict set groups $group clocks [concat [dict get $groups $group clocks] [list $cell [[$clock getNet] getName]]]
    }
}
if {[dict size $groups] == 0} { stop "[file tail $database] holds no spare group" }

# rows: grid groups south to north and west to east, then the pclk groups
set rows {}
dict for {group fields} $groups {
    set column [dict get $fields column]
    set row [dict get $fields row]
    set clocks [dict get $fields clocks]
    if {[llength $clocks] != 4} { stop "$group has [expr {[llength $clocks] / 2}] flops, 2 expected" }
    lassign [dict get $fields box] x0 y0 x1 y1
    set centre_x [expr {[um [expr {$x0 + $x1}]] / 2}]
    set centre_y [expr {[um [expr {$y0 + $y1}]] / 2}]
    if {[string match pclk* $column]} {
        set point "beside the APB registers"
        set moved ""
        set order [list 1 0 $column]
    } else {
        set point_x [expr {$core_x + $column * $spare_point_pitch / 2}]
        set point_y [expr {$core_y + $spare_row_pitch / 2 + $row * $spare_row_pitch}]
        set point [format "%.1f, %.1f" $point_x $point_y]
        set moved [format "%.1f" [expr {abs($centre_x - $point_x) + abs($centre_y - $point_y)}]]
        set order [list 0 $row [format %03d $column]]
    }
    set leaves [lsort -unique [list [lindex $clocks 1] [lindex $clocks 3]]]
    lappend rows [list $order $group $point [format "%.3f, %.3f" [um $x0] [um $y0]] \
        [format "%.3f, %.3f" [um $x1] [um $y1]] $moved [join [lmap leaf $leaves {string cat "``" $leaf "``"}] ", "]]
}
set rows [lsort -dictionary -index 0 $rows]

set handle [open $output w]
puts $handle "[dict size $groups] groups. The grid point is the centre that the group's name"
puts $handle "gives (core origin [format "%.3f, %.3f" $core_x $core_y] um, columns [expr {$spare_point_pitch / 2}] um and rows $spare_row_pitch um"
puts $handle "apart, the first row [expr {$spare_row_pitch / 2}] um above the core's south edge), the box is the"
puts $handle "group's lower-left and upper-right corners in die coordinates, and the"
puts $handle "distance is Manhattan from the point to the box's centre."
puts $handle ""
puts $handle ".. list-table:: Spare groups, south to north"
puts $handle "   :header-rows: 1"
puts $handle ""
puts $handle "   * - Group"
foreach cell {"Grid point (um)" "Lower left (um)" "Upper right (um)" "From its point (um)" "Flop clock nets"} {
    puts $handle "     - $cell"
}
foreach row $rows {
    lassign $row order group point low high moved leaves
    puts $handle "   * - ``$group``"
    foreach cell [list $point $low $high $moved $leaves] {
        puts $handle [expr {$cell eq "" ? "     -" : "     - $cell"}]
    }
}
close $handle
puts "PASS spare table: [dict size $groups] spare groups of [file tail $database] in $output"
