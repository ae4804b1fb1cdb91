# ----------------------------------------------------------------------------
# antenna.tcl  Antenna repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set ::clock_tree_built 1
open_stage [file join $build_dir routed.odb]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
clear_tree_rules

set route_report [file join $build_dir antenna_drc.rpt]
repair_antenna_rounds 3 $route_report
check_antennas -report_file [file join $build_dir route_antennas.rpt]

if {![design_is_routed]} {
    error "antenna: nets are left unrouted"
}
report_design_area
save_stage route
