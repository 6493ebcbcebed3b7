source constraints/wezen_ll_func.sdc

# a budget on a port that the design lacks
set_input_delay -clock core_clk -max 420 [get_ports xbar_tx_spare]

# an output left without a budget
unset_output_delay -clock core_clk [get_ports xbar_link_up]
