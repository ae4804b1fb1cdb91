# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_stage [file join $build_dir grt.odb]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc [file join $build_dir route_drc.rpt] -droute_end_iter $route_end_iteration \
    -drc_report_iter_step 8 -verbose 1

if {![design_is_routed]} {
    error "detail_route: nets are left unrouted"
}
report_design_area
save_stage routed
