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

# Each round reroutes only the nets that gained a diode. The placed cells are
# locked while the diodes are legalized, so that no routed cell moves.
set block [ord::get_db_block]
set route_report [file join $build_dir antenna_drc.rpt]
set round 0
while {[check_antennas] && $round < 3} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    reroute $route_report
    incr round
}
check_antennas -report_file [file join $build_dir route_antennas.rpt]

if {![design_is_routed]} {
    error "antenna: nets are left unrouted"
}
report_design_area
save_stage route
