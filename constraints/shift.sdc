# times in ps, loads in fF

# clocks
# Scan shift runs both clocks at 100 MHz. The lane clocks are held low, so they are
# not defined here.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its own arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# mode
# Scan mode bypasses the reset synchronisers and holds the lane clocks low. scan_en is
# left free and timed from its port, so its tree to every scan flop is checked.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival pclk]

# clk_core ports at 30% of the shift period
set core_inputs [get_ports {tl_* rx_* arb_stall core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} -filter "direction == input"]
set core_outputs [get_ports {tl_*_ready lane* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# pclk ports
# scan_en reaches the pclk chain too, so it is timed from both clocks.
set_input_delay {*}$apb -max 3000 [get_ports scan_en] -add_delay
set_input_delay {*}$apb -min 0 [get_ports scan_en] -add_delay
set_input_delay {*}$apb -max 3000 [get_ports {presetn scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {presetn scan_in[7]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$apb -max 4000 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# clock domain crossings
# pclk and clk_core are asynchronous in shift as well. The crossings are bounded to
# one shift period, which also covers the reset bypass from core_rst_n into the pclk
# side's reset status synchroniser, and their hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core] 10000
# hold across the asynchronous domains, see above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# hold across the asynchronous domains, see above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
