# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed route and antenna repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_stage [file join $build_dir grt.odb]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Detailed route
# ============================================================================

set route_report [file join $build_dir route_drc.rpt]
detailed_route -output_drc $route_report -droute_end_iter $route_end_iteration \
    -drc_report_iter_step 8 -verbose 1

# ============================================================================
# Antennas
# ============================================================================

# Each round reroutes only the nets that gained a diode
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route -output_drc $route_report -droute_end_iter $route_end_iteration -verbose 1
    incr round
}
check_antennas -report_file [file join $build_dir route_antennas.rpt]

if {![design_is_routed]} {
    error "detail_route: nets are left unrouted"
}
report_design_area
save_stage route
