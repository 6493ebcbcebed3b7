# The functional constraints with the lane 3 clock moved to the test clock pin, which the clock
# muxes shut off in this mode, so the clock exists but reaches no register.
source constraints/wezen_ll_func.sdc
delete_clock [get_clocks rx_clk3]
create_clock -name rx_clk3 -period 1241 [get_ports test_clk]
