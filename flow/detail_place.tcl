# ----------------------------------------------------------------------------
# detail_place.tcl  Port buffers, repair and detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir spares.odb]
# Padding keeps conb_1 from abutting cells beside which it breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ============================================================================
# Tie cells
# ============================================================================

# Each constant input gets a tie cell beside it, so that no tie drives a long net
repair_tie_fanout -separation 2 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/LO] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/HI] 0]

# ============================================================================
# SRAM read data
# ============================================================================

# A dout1 pin may drive 27.56 fF, which a routed net to the capture row
# exceeds. Each pin gets a buffer just outside the bank's halo, kept through
# repair.
set block [ord::get_db_block]
set read_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set bank_box [$inst getBBox]
    set bank_bottom [ord::dbu_to_microns [$bank_box yMin]]
    set bank_top [ord::dbu_to_microns [$bank_box yMax]]
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {[$load getInst] ne $inst} {
                lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
        if {[llength $loads] == 0} continue
        lassign [$iterm getAvgXY] found x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        if {$y - $bank_bottom < $bank_top - $y} {
            set y [expr {$bank_bottom - $bank_halo - 1.5}]
        } else {
            set y [expr {$bank_top + $bank_halo + 1.5}]
        }
        lappend read_buffers [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -location [list $x $y] \
                                  -buffer_name read_buffer -net_name read_buffer]
    }
}

# Supply pins are joined before dont_touch, which global_connect skips
global_connect
foreach buffer $read_buffers {
    set_dont_touch $buffer
}
puts "detail_place: [llength $read_buffers] SRAM read buffers"

# ============================================================================
# Electrical repair
# ============================================================================

# Slew and capacitance are repaired with margin, since the routed wires are
# longer than their placement estimate
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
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
