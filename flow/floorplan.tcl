source $::env(FLOW_DIR)/lookup.tcl

# the stock step repairs timing at the floorplan without the flow's list of barred cells
set_dont_use $::env(DONT_USE_CELLS)

# die and core for the planned utilization, with every flop counted as its scan twin, or with its
# scan multiplexer where it has a set or reset
proc planned_outline {} {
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

    # core in whole rows and sites, inside a die of the planned aspect
    set site [find_site $::env(PLACE_SITE)]
    set row_height [ord::dbu_to_microns [$site getHeight]]
    set site_width [ord::dbu_to_microns [$site getWidth]]
    set core_area [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
    set margin $::env(FLOORPLAN_MARGIN)
    set aspect $::env(FLOORPLAN_ASPECT)
    set spare [expr {2 * $margin * ($aspect - 1)}]
    set core_height [expr {(sqrt($spare * $spare + 4 * $aspect * $core_area) - $spare) / (2 * $aspect)}]
    set core_height [expr {$row_height * ceil($core_height / $row_height)}]
    set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
    set die_height [expr {$core_height + 2 * $margin}]
    set margin_x [expr {$site_width * round(($aspect * $die_height - $core_width) / 2 / $site_width)}]
    set die_width [expr {$core_width + 2 * $margin_x}]

    utl::info FLW 901 [format "floorplan: cells %.1f um2 with scan twins, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
        $cell_area $macro_area $core_width $core_height $die_width $die_height]
    return [list \
        [format "0 0 %.3f %.3f" $die_width $die_height] \
        [format "%.3f %.3f %.3f %.3f" $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]]
}

lassign [planned_outline] ::env(DIE_AREA) ::env(CORE_AREA)
