source $::env(FLOW_DIR)/lookup.tcl

# the stock step repairs timing at the floorplan without the flow's list of barred cells
set_dont_use $::env(DONT_USE_CELLS)

# The outline is the kept one of the settings. Its utilization is reported with every flop
# counted as its scan twin, or with its scan multiplexer where it has a set or reset.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match DFFASRHQN* [$master getName]] && [[ord::get_db_block] findInst "[$inst getName]_scan_mux"] eq "NULL"} {
        set mux [$db findMaster [scan_mux_master]]
        set area [expr {$area + [ord::dbu_to_microns [$mux getWidth]] * [ord::dbu_to_microns [$mux getHeight]]}]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
utl::info FLW 901 [format "floorplan: cells %.1f um2 with scan twins, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
