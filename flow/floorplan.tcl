source flow/setup.tcl
source flow/scan.tcl
read_views slow
read_verilog $build_dir/synth.v
link_design $top
set_cell_rules

# scan flops
puts "scan flops: [swap_scan_flops]"

# outline
# The die and core are fixed at RTL freeze (specification, section Floorplan): 44 steps
# of 2.16 um high, 2.2:1, sized at 53% of the routed cell and macro area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $macro_master} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
if {[llength $macros] != 8} { error "expected 8 $macro_master macros, found [llength $macros]" }

set row_step 2.16
set core_height [expr {44 * $row_step}]
set core_width [expr {2.2 * $core_height}]
set margin_y 1.08
set margin_x [expr {2.2 * $margin_y}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set macro_master_cell [[lindex $macros 0] getMaster]
set macro_area [expr {8.0 * [$macro_master_cell getWidth] * [$macro_master_cell getHeight] / $dbu / $dbu}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2)" $core_width $core_height $die_width $die_height \
    [expr {$die_width * $die_height}]]
puts [format "synthesised cells %.1f um2 and macros %.1f um2, %.1f%% of the core" $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# sram row
# Four mirrored pairs across the middle against the north edge, on the nearest 2.16 um
# step below it. Within a pair the left macro is mirrored so both pin edges face the
# shared channel.
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set channel 12.0
set pair_width [expr {2 * $macro_width + $channel}]
set strip_width [expr {4 * $pair_width}]
set strip_llx [expr {($core_llx + $core_urx - $strip_width) / 2}]
set macro_y [expr {$row_step * floor(($core_ury - $macro_height) / $row_step)}]
set site_width 0.054

proc snap_to_site {x rounding} {
    global core_llx site_width
    set sites [tcl::mathfunc::$rounding [expr {($x - $core_llx) / $site_width}]]
    return [expr {$core_llx + $site_width * $sites}]
}

set sram_x {}
foreach inst $macros {
    if {![regexp {sram\D*(\d+)} [$inst getName] -> index]} { error "macro [$inst getName] has no SRAM index" }
    set pair [expr {$index / 2}]
    set pair_x [expr {$strip_llx + $pair * $pair_width}]
    if {$index % 2 == 0} {
        set x [snap_to_site $pair_x ceil]
        set orientation MY
    } else {
        set x [snap_to_site [expr {$pair_x + $macro_width + $channel}] floor]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
    dict set sram_x $index $x
    puts [format "sram %d %s at %.3f %.3f %s" $index [$inst getName] $x $macro_y $orientation]
}

# keep-outs
# Rows stop 2 um short of every macro, and soft blockages keep global placement out of
# the pin channels while repair and hold buffers may still be legalised there.
set halo 2.0
foreach inst $macros {
    set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo $halo $halo]
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

set mouth 4.0
for {set pair 0} {$pair < 4} {incr pair} {
    set west [expr {[dict get $sram_x [expr {2 * $pair}]] + $macro_width + $halo}]
    set east [expr {[dict get $sram_x [expr {2 * $pair + 1}]] - $halo}]
    create_blockage -region [list $west [expr {$macro_y - $mouth}] $east $core_ury] -soft
}

# pins
proc edge_ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { error "no port matches $pattern" }
    return [lsort -dictionary $names]
}

# Spreads pins evenly over one stretch of an edge, each on a routing track.
proc place_edge_pins {names edge from to} {
    global die_width die_height pin_layer_vertical pin_layer_horizontal
    set pitch 0.048
    set offset 0.012
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        set track [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
        switch $edge {
            north { set layer $pin_layer_vertical; set location [list $track $die_height]; set size {0.024 0.192} }
            south { set layer $pin_layer_vertical; set location [list $track 0]; set size {0.024 0.192} }
            east { set layer $pin_layer_horizontal; set location [list $die_width $track]; set size {0.192 0.024} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

suppress_message PPL 70

# north: header channels in the west, each sram's data bits above it, receive side in the east
set header_ports {}
foreach channel_name {d2h_req d2h_rsp s2m_ndr s2m_drs} {
    lappend header_ports {*}[edge_ports tl_${channel_name}_*]
}
place_edge_pins $header_ports north [expr {$core_llx + 1}] [expr {$strip_llx - 5}]
place_edge_pins [concat [edge_ports tl_data_valid] [edge_ports tl_data_ready] [edge_ports tl_data_drs] [edge_ports tl_data_dh*]] \
    north [expr {$strip_llx - 4.5}] [expr {$strip_llx - 0.5}]
for {set index 0} {$index < 8} {incr index} {
    set bits {}
    for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} { lappend bits "tl_data_line\[$bit\]" }
    set x [dict get $sram_x $index]
    if {$index % 2 == 0} {
        place_edge_pins $bits north $x [expr {$x + $macro_width + $channel / 2}]
    } else {
        place_edge_pins $bits north [expr {$x - $channel / 2}] [expr {$x + $macro_width}]
    }
}
place_edge_pins [edge_ports rx_*] north [expr {$core_urx - 24}] [expr {$core_urx - 1}]

# east: one band a lane, lane 0 in the south, lane clock in the middle of its band
set east_low [expr {$core_lly + 1}]
set east_high [expr {$core_ury - 1}]
set east_middle [expr {($east_low + $east_high) / 2}]
set band [expr {($east_high - $east_low - 2) / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
    set data [edge_ports lane${lane}_data*]
    set names [concat [lrange $data 0 65] lck$lane lane${lane}_valid [lrange $data 66 end]]
    set low [expr {$east_low + $lane * $band + ($lane >= 2 ? 2 : 0)}]
    place_edge_pins $names east $low [expr {$low + $band}]
}
place_edge_pins arb_stall east [expr {$east_middle - 0.5}] [expr {$east_middle + 0.5}]

# south: clock at the corner, then reset, scan, and the apb port
place_edge_pins clk_core south [expr {$core_llx}] [expr {$core_llx + 0.5}]
place_edge_pins core_rst_n south [expr {$core_llx + 2}] [expr {$core_llx + 2.5}]
place_edge_pins [concat scan_mode scan_en [edge_ports scan_in*] [edge_ports scan_out*]] south \
    [expr {$core_llx + 4}] [expr {$core_llx + 22}]
place_edge_pins [concat pclk presetn [edge_ports apb_*]] south [expr {$core_llx + 26}] [expr {$core_llx + 70}]

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}

save_stage 1_floorplan.odb
