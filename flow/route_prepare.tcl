# both modes, with port budgets that follow the tree, for the repairs after global routing
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC_FILE)
source $::env(FLOW_DIR)/cts_modes.tcl

# The macros' signal pins are 24 nm squares on M4, 24 nm from their own supply straps. Where an
# M5 track crosses them, the router drops a via onto the pin whose enclosure reaches the straps,
# so M5 is blocked over each pin column and the pins are reached on M4 from the channel.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set margin [ord::microns_to_dbu 0.048]
set blocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set x0 inf
    set x1 -inf
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
    }
    set outline [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {int($x0) - $margin}] [$outline yMin] [expr {int($x1) + $margin}] [$outline yMax]
    incr blocked
}
utl::info FLW 930 "routing: M5 blocked over the pin columns of $blocked macros"
