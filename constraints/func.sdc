# times in ps, loads in fF

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]

# lane clocks
# Each lane clock is clk_core inverted by the lane's NOR2 with scan_mode and forwarded
# from its own port, so lane data is timed against the clock at that pin.
foreach lane {0 1 2 3} {
    create_generated_clock -name lck$lane -source [get_ports clk_core] -divide_by 1 -invert [get_ports lck$lane]
}

# pclk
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
# Functional mode holds the scan controls low: the lane clocks run and the reset
# synchronisers are in the path.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: the scan flops capture D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival pclk]

# transaction layer
set_input_delay {*}$core -max 420 [get_ports tl_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports tl_* -filter "direction == input"]
set_output_delay {*}$core -max 420 [get_ports {tl_*_ready}]
set_output_delay {*}$core -min 0 [get_ports {tl_*_ready}]

# receive side
set_input_delay {*}$core -max 515 [get_ports rx_*]
set_input_delay {*}$core -min 0 [get_ports rx_*]

# arb/mux stall, core reset, scan
set_input_delay {*}$core -max 282.3 [get_ports {arb_stall core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {arb_stall core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 282.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# lanes, at the pins against each lane's own clock
foreach lane {0 1 2 3} {
    set_output_delay -clock lck$lane -max 410 [get_ports "lane${lane}_data[*] lane${lane}_valid"]
    set_output_delay -clock lck$lane -min -410 [get_ports "lane${lane}_data[*] lane${lane}_valid"]
}

# apb
set_input_delay {*}$apb -max 4000 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 3000 [get_ports {presetn scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {presetn scan_in[7]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# clock domain crossings
# pclk and clk_core are asynchronous. Every crossing goes through a two-flop
# synchroniser or carries data held stable by a handshake, so its delay is bounded
# to one clk_core period and its hold check, which has no meaning across the
# domains, is dropped.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk] 941
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core] 941
# hold across the asynchronous domains, see above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# hold across the asynchronous domains, see above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
