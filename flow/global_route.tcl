# ----------------------------------------------------------------------------
# global_route.tcl  Global route and repair on its parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# Port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
open_stage [file join $build_dir cts_repaired.odb]
set_propagated_clock [all_clocks]
keep_read_nets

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

global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file [file join $build_dir grt_congestion.rpt]

# ============================================================================
# Electrical repair
# ============================================================================

# The port budgets' reference registers are chosen again on the routed
# parasitics, as sign-off chooses them
estimate_parasitics -global_routing
read_constraints

# Data nets are repaired to a slew and a load inside their limits. At the
# limits themselves, weak repair buffers drove 150 to 260 fF with edges of
# 1.0 to 1.3 ns on the slowest paths.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# ============================================================================
# Timing repair, functional mode
# ============================================================================

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# ============================================================================
# Hold repair, scan shift
# ============================================================================

# In shift the west and test inputs have no minimum input delay, so their
# paths get hold repair under the shift constraints, at both corners
estimate_parasitics -global_routing
read_sdc [file join $project_root constraints tonopah_src_shift.sdc]
repair_timing -hold -hold_margin $hold_margin
report_stage_timing grt_shift

# The functional file leaves the test pins free, so their case analysis is
# removed before it is read again
unset_case_analysis [get_ports {test_mode scan_en}]
read_constraints
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# ============================================================================
# Electrical repair after timing repair
# ============================================================================

# Timing repair removes and resizes buffers, and the incremental routes detour
# in the bank channels. On the R9 placement, 19 SRAM read nets and a Farrow
# buffer ended over their load limits after the first repair, so the repair
# runs again once timing is repaired.
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# ============================================================================
# Antennas
# ============================================================================

# Jumpers and diodes go in on the global route, with a margin on the ratio,
# so that the detailed router starts with them in place. The reroutes of this
# repair cross the congested gcells at the banks, so congestion is allowed
# there as in every incremental route.

# Cells on the trunk rule stay put while diodes are legalized. A moved tap
# sent its spine net into the repair's maze route, which stopped with
# GRT-0183 (heap underflow) on clk_sample_spine_5_out.
set trunk_cells {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend trunk_cells $inst
        }
    }
}

keep_read_nets 0
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $antenna_ratio_margin -allow_congestion
check_placement -verbose

# Repair after antennas
# The diodes and the repair's reroutes come after the last electrical and
# timing repair. On the 1.1 sample tree a Farrow net took 22 diodes and a
# detour round the upper banks (836 fF), which left setup 1.2 ns short, so
# both repairs run once more and the antennas are repaired again.
estimate_parasitics -global_routing
report_stage_timing grt_antenna
keep_read_nets
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
keep_read_nets 0
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin $antenna_ratio_margin -allow_congestion
check_placement -verbose
foreach inst $trunk_cells {
    $inst setPlacementStatus PLACED
}
check_antennas -report_file [file join $build_dir grt_antennas.rpt]

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_stage_timing grt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 \
    > [file join $build_dir grt_electrical.rpt]
report_design_area
save_stage grt
