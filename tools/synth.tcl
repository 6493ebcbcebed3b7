set_thread_count $env(SYNTH_THREADS)

# libraries: LVT first, so flops and the time unit come from it, then SLVT, macros last
set lib_dir $env(LIB_DIR)
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $env(MACRO_LIBS)

# cells kept out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, and every sequential cell stays LVT
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF*
    DFFHQx4_* DFFLQx4_*
    DFF*_SL DHL*_SL DLL*_SL ICG*_SL
}

# register policy, so that the netlist pairs by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top wezen_ll $env(SYNTH_RTL)
link_design wezen_ll

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# kit cells of the clock muxes and clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ AO22x2_ASAP7_75t_L || ref_name =~ ICGx1_ASAP7_75t_L"]

# The default goal stops at the clock. The speed goal built for 737 ps under the clock of 800 ps
# with 1.7% more area, which put the floorplan over its window under the kept outline, while the
# layout's repairs aim at the 60 ps margin in either case. Seed 3 is kept from earlier builds.
synthesize -effort high -goal balanced -seed 3 -stages $env(SYNTH_STAGES)

write_netlist $env(SYNTH_OUT)

set reports $env(SYNTH_REPORTS)
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/timing.rpt
report_results > $reports/results.rpt
