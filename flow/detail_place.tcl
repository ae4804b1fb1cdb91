# ----------------------------------------------------------------------------
# detail_place.tcl  Port buffers, repair and detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir global.odb]
# Padding keeps conb_1 from abutting cells beside which it breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ============================================================================
# Electrical repair
# ============================================================================

estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
global_connect
detailed_placement

# ============================================================================
# Setup repair
# ============================================================================

# Clocks are still ideal, so only setup is repaired here
estimate_parasitics -placement
repair_timing -setup
global_connect
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 1 -corner slow] {
    set clock [get_property [get_property $path endpoint_clock] name]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
    }
}
set report [open [file join $build_dir placed_timing.rpt] w]
dict for {clock slack} $worst {
    puts $report "setup_slack_slow_ns $clock $slack"
    puts "setup_slack_slow_ns $clock $slack"
}
close $report
report_design_area
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
    > [file join $build_dir placed_paths.rpt]

save_stage placed

# Layout picture without the supply grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file join $build_dir placed.png]
