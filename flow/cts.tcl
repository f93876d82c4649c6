source flow/setup.tcl
source flow/scan.tcl
source flow/clock.tcl
source flow/scan_order.tcl
source flow/scan_enable.tcl
source flow/hold.tcl
source flow/spares.tcl
read_views {slow fast}
load_stage 3_place.odb func

# sram clocks off the tree
# The tree builder would put the 16 SRAM clock pins on a macro tree of its own. They are
# taken off here and get taps of their own on the trunk.
disconnect_sram_clocks

# lane output cells, and the lane registers' scan neighbours behind delay cells
speed_up_lane_outputs
split_lane_scan_loads HB1xp67_ASAP7_75t_L

# clock wires
# The platform's clock wire estimate (51 ohm/um) is for thin layers. Clock nets here run
# on M5 and above, so the tree is sized with M5's figures.
set_wire_rc -clock -layer M5

# trunk
# SLVT buffers keep the insertion delay low, and the trunk nets get double spacing.
# Double width is not used because the deck bars metal widths that are even multiples
# of the minimum.
lassign [build_clock_trunk BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL 120 110 100] trunk_nets taps
create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setDoNotTouch 1
}

# trees below the taps
# The lane, SRAM and clock gate taps drive their sinks directly. The small gates of a
# module stand together, so a tree above them would only add a level. Every register
# tap, every gated net and pclk get a tree, and clock_tree_synthesis takes the net names
# as one plain string.
set tree_nets {}
foreach tap $taps {
    if {[string match clock_registers_* $tap]} { lappend tree_nets ${tap}_net }
}
foreach net [gated_clock_nets] { lappend tree_nets [$net getName] }
lappend tree_nets pclk
clock_tree_synthesis -clk_nets [join $tree_nets " "] -apply_ndr none -sink_clustering_enable \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# spare flops
# Each clk_core spare flop leaves clk_core for the nearest register-tap leaf, and a group
# with none within reach moves beside one. The pclk spares are sinks of pclk's tree.
puts "spare groups moved beside a leaf: [hang_spare_flops]"

# The tree's buffers are legalised before the taps are balanced. In run cts-8 they were
# first legalised among five thousand new hold buffers, and the latest registers came
# 9 ps later than at the balance.
detailed_placement

# propagated clocks
# The constraints are read again with the tree in place, so the port budgets count from
# the registers' mean arrival. The balance below moves those arrivals, so the repair
# reads them again in a session of its own.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func
estimate_parasitics -placement

# balance, sram clocks and lane windows at the slow corner
set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set lane_delay_pairs {
    {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL} {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L} {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
    {HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L} {HB3xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L} {HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
    {HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L} {HB4xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L} {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
    {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}}
balance_clock_taps $taps slow $delay_cells $lane_delay_pairs $lane_feed_cells
report_clock_sinks
report_lane_windows

# scan chains along the tree
# The chains are changed in the database, which the parasitics estimate does not follow.
puts "scan flops moved within their chains: [order_scan_chains_by_tree $build_dir/scan_chains.txt $build_dir/4_scan_chains.txt]"
estimate_parasitics -placement

# scan enable trees at 40 loads a net
puts "scan enable buffers added: [split_scan_enable_nets 40 BUFx6f_ASAP7_75t_L]"
estimate_parasitics -placement

# Spares are left alone from here on: resizing, buffering, hold repair and dead-logic
# removal skip them. Supply connection lifts the mark while it runs (connect_supplies).
set_spares_dont_touch 1

# The timing repair runs in a session of its own (flow/cts_repair.tcl), whose
# constraints name the port budgets' reference registers on the balanced tree.
save_stage 4_tree.odb
