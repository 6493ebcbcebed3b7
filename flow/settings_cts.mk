# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
# The BUFx16f drives the long nets above the leaves and leaves of about 40 flops within the
# leaves' slew aim, which takes a level out of the core tree. The BUFx24 stays out, because as
# a leaf it was 10 ps slower than a BUFx16f and made its flops the last of the tree.
export CTS_ARGS = -max_skew 40 -max_sink_slew 50 -apply_ndr none \
    -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
    -root_buf BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
