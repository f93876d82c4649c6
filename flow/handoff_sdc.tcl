source flow/setup.tcl

set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

# The port delays name the register nearest the mean clock arrival at both corners, so
# both corners are read with their parasitics. The budgets are written as the
# specification states them, without the flow's per-corner offsets.
read_views {slow fast}
read_db $build_dir/6_final.odb
set_cell_rules
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints $mode 0

# Three digits keep the 941 ps period exact, which four print as 940.9999.
write_sdc -no_timestamp -digits 3 $handoff_dir/${top}_$mode.sdc
