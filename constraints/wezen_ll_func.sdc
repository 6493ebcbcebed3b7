# functional mode, times in ps and loads in fF

# core clock of the speed grade: the fast grade's 800 ps, or the period that the grade's
# variable CORE_PERIOD_PS gives (941 ps for the base grade). One layout serves both grades.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 800
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# transmit clock
create_clock -name tx_clk -period 1241 [get_ports tx_clk]
set_clock_uncertainty -setup 35 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# lane clocks
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 1241 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 35 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 10 [get_clocks rx_clk$lane]
}

# test controls
# test_mode low selects the functional clock at every clock mux
set_case_analysis 0 [get_ports test_mode]
# scan_en low puts every scan flop and clock gate in capture
set_case_analysis 0 [get_ports scan_en]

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

# receive lanes
foreach lane {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$lane]
    set lane_inputs [get_ports "rx_data$lane* rx_valid$lane"]
    set_input_delay {*}$outside -max 450 $lane_inputs
    set_input_delay {*}$outside -min 0 $lane_inputs
}

# transmit lanes
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 450 [get_ports {tx_data* tx_valid*}]
set_output_delay {*}$outside -min 0 [get_ports {tx_data* tx_valid*}]

# crossbar
set outside [at_mean_arrival core_clk]
set xbar_inputs [get_ports xbar_* -filter "direction == input"]
set xbar_outputs [get_ports xbar_* -filter "direction == output"]
set_input_delay {*}$outside -max 420 $xbar_inputs
set_input_delay {*}$outside -min 0 $xbar_inputs
set_output_delay {*}$outside -max 420 $xbar_outputs
set_output_delay {*}$outside -min 0 $xbar_outputs

# scan ports
# the tester holds the scan inputs low outside the shift mode, where the chains carry no data
set_case_analysis 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 420 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# resets
# the resets are asynchronous and end in reset synchronizers, so only the wire to them is bounded,
# by the shortest period of the clocks that they reach (the core clock's)
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n tx_rst_n rx_rst_n*}]
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n rx_rst_n*}]

# lane clocks and the core clock
foreach lane {0 1 2 3} {
    # deskew pointers and lock state reach the core through synchronizers, and the entries are read behind the synchronized pointer;
    # the faster clock of the pair (the core clock) bounds a pointer's skew
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # the clocks are asynchronous, so no hold relation exists
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # the core reset reaches the lane through a synchronizer, bounded by the faster clock of the pair
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    # the clocks are asynchronous, so no hold relation exists
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# transmit clock and the core clock
# lane fifo pointers and the transmit reset state reach the core through synchronizers; the faster
# clock of the pair (the core clock) bounds a pointer's skew
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
# lane fifo entries are read behind the synchronized write pointer, bounded by the faster clock of the pair
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# the clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
