# slack of the candidate taps in the change's own extracted timing at SS, for the run
# record's comparison with the estimate in metal_candidates.txt
source flow/setup.tcl
source eco/common.tcl
source $::env(ECO_CHANGE)

set database $build_dir/6_final.odb
set spef $build_dir/6_final.spef
foreach input [list $database $spef] {
    if {![file exists $input]} { error "$input does not exist" }
}
read_views slow
read_db $database
set_cell_rules
set ::clock_tree_built 1
read_extracted_constraints func $spef

set block [ord::get_db_block]
set handle [open $build_dir/metal_taps.txt w]
puts $handle [format "%-10s %-28s %8s %5s" net carries slack fanout]
foreach {name carries} $change_candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in $database" }
    set driver [net_driver $net]
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    puts $handle [format "%-10s %-28s %8.1f %5d" $name $carries $slack [expr {[llength [$net getITerms]] - 1}]]
}
close $handle
puts [exec cat $build_dir/metal_taps.txt]
