# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# scan chains, stitched after the first global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# spare gates for metal-only ECOs, placed after the scan stitching in clusters of one of each
# kind with a low and a high tie: an even grid, and more among the cells of the listed units
export SPARE_CELLS = INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L \
    NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
export SPARE_TIES = TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
export SPARE_GRID = 10 3
export SPARE_REGIONS = arbiter u_tx_core.u_vl_arbiter decoder u_tx_core.u_config_decoder \
    txcredit u_tx_core.u_tx_credit rxcredit u_rx_core.u_rx_credit
export SPARE_REGION_CLUSTERS = 3
