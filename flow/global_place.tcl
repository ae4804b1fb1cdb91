# ----------------------------------------------------------------------------
# global_place.tcl  Scan swap, global placement and chain stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]

# The CI path places without the timing-driven and routability-driven modes
set place_mode [expr {[info exists ::env(PLACE_MODE)] ? $::env(PLACE_MODE) : "full"}]

open_stage [file join $build_dir pdn.odb]

scan_swap
global_connect

# Padding keeps conb_1 from abutting cells beside which it breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {$place_mode eq "ci"} {
    global_placement -density $place_density
} else {
    global_placement -density $place_density -timing_driven
}

scan_stitch $scan_domains
global_connect

# The CI database is legalized so that its checks and the early sign-off see
# cells on rows
if {$place_mode eq "ci"} {
    detailed_placement
    check_placement
}

save_stage [expr {$place_mode eq "ci" ? "ci_global" : "global"}]
