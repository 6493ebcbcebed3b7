# scan shift mode, times in ps and loads in fF

# test clock, which drives all six trees through the clock muxes
create_clock -name test_clk -period 5000 [get_ports test_clk]
set_clock_uncertainty -setup 35 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# test controls
# test_mode high selects test_clk at every clock mux and holds the synchronized resets released
set_case_analysis 1 [get_ports test_mode]
# scan_en high puts every scan flop in shift and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their delays take 10% either way and their
# checks 10% more at both edges.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# the sign-off command's SDC procedures, from SIGNOFF_SDC_DIR where the environment sets it
set signoff_sdc_dir /opt/signoff
if {[info exists ::env(SIGNOFF_SDC_DIR)]} {
    set signoff_sdc_dir $::env(SIGNOFF_SDC_DIR)
}
source $signoff_sdc_dir/sdc.tcl
set outside [at_mean_arrival test_clk]

# scan chains
set_input_delay {*}$outside -max 1000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, held or strobed by the tester
set held_inputs [get_ports {rx_data* rx_valid* xbar_*} -filter "direction == input"]
set strobed_outputs [get_ports {tx_data* tx_valid* xbar_*} -filter "direction == output"]
set_input_delay {*}$outside -max 1000 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set_output_delay {*}$outside -max 1000 $strobed_outputs
set_output_delay {*}$outside -min 0 $strobed_outputs

# resets
# the resets are asynchronous and end in reset synchronizers, so only the wire to them is bounded,
# by the same bound as in the functional mode: the core clock's period of the fast grade (800 ps),
# or that of the grade that CORE_PERIOD_PS names
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set reset_bound $::env(CORE_PERIOD_PS)
} else {
    set reset_bound 800
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n tx_rst_n rx_rst_n*}]
# an asynchronous input has no hold relation to the test clock
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n rx_rst_n*}]
