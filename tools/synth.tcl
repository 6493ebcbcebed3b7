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

# The order in which gates are met moves the area by about 2% either way, and a small change of
# the text draws it anew. Seed 3 gave 9,888 um2 and +95 ps against 9,952 um2 and +124 ps at seed 0
# after the last RTL change, which keeps the outline under the specification's goal.
synthesize -effort high -goal speed -seed 3 -stages $env(SYNTH_STAGES)

write_netlist $env(SYNTH_OUT)

set reports $env(SYNTH_REPORTS)
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/timing.rpt
report_results > $reports/results.rpt
