source flow/setup.tcl
source flow/scan.tcl
source flow/clock.tcl
source flow/spares.tcl
read_views slow
load_stage 2_pdn.odb func
plan_lane_clocks

# spare cells, placed and fixed ahead of the design
puts "spare groups: [place_spare_groups]"

# a tie cell for each SRAM
# Synthesis maps every constant to one tie cell, whose net reached all 512 wmask_in pins
# of the eight SRAMs over 115 um (3.2 ns of slew in release 1.1). Each SRAM gets its own,
# which global placement puts beside its pins.
set block [ord::get_db_block]
set old_ties {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $macro_master} continue
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] "wmask_tie_[$macro getName]"]
    set net [odb::dbNet_create $block "wmask_[$macro getName]"]
    [$tie findITerm H] connect $net
    set count 0
    foreach iterm [$macro getITerms] {
        if {![string match {wmask_in*} [[$iterm getMTerm] getName]]} continue
        set old [$iterm getNet]
        set driver [$old getFirstOutput]
        if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
            error "[$macro getName]/[[$iterm getMTerm] getName] is not tied high"
        }
        if {$old ni $old_ties} { lappend old_ties $old }
        $iterm disconnect
        $iterm connect $net
        incr count
    }
    if {$count != 64} { error "[$macro getName] has $count wmask_in pins" }
}
foreach net $old_ties {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [[$net getFirstOutput] getInst]
        puts "tie cell [$driver getName] drives nothing else and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    } else {
        puts "tie net [$net getName] keeps [expr {[llength [$net getITerms]] - 1}] other pins"
    }
}
global_connect

# global placement
global_placement -timing_driven -routability_driven -density 0.62

# large clock gates, one copy for each column of at most 130 registers
puts "clock gate copies: [split_clock_gates 200 130]"

# scan chains by clock group
stitch_scan_chains $build_dir/scan_chains.txt

# ports and electrical repair
# The functional constraints hold scan_en and scan_mode, so buffer_ports skips them and
# repair_design would leave their fanout alone. They get their port buffer here and
# are freed while repair_design builds their trees.
estimate_parasitics -placement
buffer_ports
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $port] -buffer_name ${port}_input
}
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_connect

# legalisation
detailed_placement
check_placement -verbose

# setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# checks
check_macros
check_supplies
check_constraints

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 2
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage

# vt mix, taps aside
set cell_count 0
set slvt_count 0
foreach placed_cell [[ord::get_db_block] getInsts] {
    set cell_master [[$placed_cell getMaster] getName]
    if {![string match *_ASAP7_75t_* $cell_master] || [string match TAPCELL* $cell_master]} continue
    incr cell_count
    if {[string match *_SL $cell_master]} { incr slvt_count }
}
puts [format "slvt cells %d of %d (%.1f%%, 28%% at most)" $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]

save_stage 3_place.odb
write_def $build_dir/3_place.def
