# ----------------------------------------------------------------------------
# global_route.tcl  Global route and repair on its parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# Port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
open_stage [file join $build_dir cts_repaired.odb]
set_propagated_clock [all_clocks]

# Padding keeps conb_1 from abutting cells beside which it breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ============================================================================
# Global route
# ============================================================================

# Reduced capacity on the lower layers leaves room for the detailed router
# at pin access. These are set here and not before placement, because the
# placer reads them and inflates every cell.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A few gcells along the lower banks' read-data edge stay over capacity on
# met2 after 100 rounds. The route goes on with its overflow reported, and the
# detailed router is left to clear it.
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file [file join $build_dir grt_congestion.rpt]

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Antennas are repaired after detailed routing. Here the diodes of a trial on
# the R5 placement cost 2 ns of setup, and every incremental route over the
# congested gcells took minutes.

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_stage_timing grt
report_design_area
save_stage grt
