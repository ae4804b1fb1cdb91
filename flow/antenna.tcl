# ----------------------------------------------------------------------------
# antenna.tcl  Antenna repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_stage [file join $build_dir routed.odb]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The trunk's non-default rules come off first. With them, the repair's
# incremental global route stopped with GRT-0183 (heap underflow) after it
# had disabled them on five tree nets for congestion.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Each round reroutes only the nets that gained a diode
set route_report [file join $build_dir antenna_drc.rpt]
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route -output_drc $route_report -droute_end_iter $route_end_iteration -verbose 1
    incr round
}
check_antennas -report_file [file join $build_dir route_antennas.rpt]

if {![design_is_routed]} {
    error "antenna: nets are left unrouted"
}
report_design_area
save_stage route
