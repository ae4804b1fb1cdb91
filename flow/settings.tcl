# ----------------------------------------------------------------------------
# settings.tcl  Floorplan and placement settings of tonopah_src
# ----------------------------------------------------------------------------

set project_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir    [file join $project_root build flow]
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir [file normalize $::env(FLOW_BUILD_DIR)]
}
set platform_dir [file join $project_root build platform]

# ============================================================================
# Kit views
# ============================================================================

set kit_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set kit_platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_master  sky130_sram_1kbyte_1rw1r_32x256_8

set tech_lef  $kit_platform/lef/sky130_fd_sc_hd.tlef
set cell_lef  $kit_platform/lef/sky130_fd_sc_hd_merged.lef
set sram_lef  $platform_dir/$sram_master.lef
set sram_lib  $platform_dir/$sram_master.lib
set slow_lib  $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib  $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

set site_name   unithd
set site_width  0.46
set row_height  2.72
set tap_master  sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_pitch   14

# ============================================================================
# Outline
# ============================================================================

# Core of 6,180 sites by 524 rows, 45% utilization of the frozen design's
# 0.679 mm2 of cells and 1.144 mm2 of SRAM
set core_origin  {10.12 10.88}
set core_size    {2842.80 1425.28}
set die_size     {2863.04 1447.04}

# ============================================================================
# SRAM banks
# ============================================================================

# Two rows of three, 60.22 um apart, so that the columns repeat every 540 um
# with the power straps. The central channel is 258 um and the outer channels
# 186 um.
# Each row's top edge lies 0.62 um above a multiple of 6.9 um, so that the
# SRAM's obstructions end on a gcell line. The global router removes the
# vertical tracks across an obstruction's width from every gcell that it
# enters, and with the edge 0.8 um above the line the gcell row over the lower
# banks' read pins kept only the tracks at the pins.
set bank_x       {658.90 1198.90 1738.90}
set bank_lower_y 196.52
set bank_upper_y 852.02
set bank_halo    10.0
set bank_size    {479.78 397.5}

# Lower row R0 and upper row MX, so every bank's read data faces the central channel
set bank_orient_lower R0
set bank_orient_upper MX

# ============================================================================
# Power grid
# ============================================================================

# met4 straps as wide and as far apart as the SRAM's ring pins, in pairs
# every 54 um, so that one pair lies on each bank's west ring pins
set strap_width   1.74
set strap_spacing 1.66
set strap_pitch   54.0
set rail_width    0.48

# ============================================================================
# Pins
# ============================================================================

# Edge, layer and the span over which its pins are spread
set pin_edges {
    west   met3  594.0  852.0
    east   met3  594.0  852.0
    north  met2  200.0  480.0
    south  met2   60.0 2800.0
}
set pin_min_pitch 2.0
set pin_layers    {met2 met3 met4}

# ============================================================================
# Placement and routing
# ============================================================================

set signal_layers {met1 met4}
set clock_layers  {met3 met4}
set place_density 0.50

# Cells, taps and macros over the core, after scan, taps and repair
set utilization_max 60.0

# Slew and capacitance margins of electrical repair (% of the limit), which
# aims data nets at 0.75 ns against the constraints' 1.5 ns
set repair_slew_margin 50
set repair_cap_margin  20

# Antenna repair at global route aims each net this far (%) below the ratio
# limit, so that the detailed route's own detours stay under it
set antenna_ratio_margin 30

# Timing repair margins after the tree, at both corners (ns)
set setup_margin 0.05
set hold_margin  0.10

# Global-route capacity adjustments, and the router's end iteration. With
# 0.45 and 0.35 on met1 and met2, 131 gcells overflowed at the centre of the
# bank channel while the layers were 37% and 33% used.
set route_adjustments {
    met1  0.35
    met2  0.25
    met3  0.10
    met4  0.10
}
set route_end_iteration 64
# Resistance per cut (ohm), the kit's typical values, which the technology
# LEF leaves out. Extraction of the routed design sets them.
set cut_resistance {
    mcon  9.3
    via   4.5
    via2  3.41
    via3  3.41
    via4  0.38
}

set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ============================================================================
# Scan
# ============================================================================

# Chain numbers of each clock domain
set scan_domains {
    clk_sample {0 1 2 3 4 5 6 7}
    clk_out    {8}
    clk_ring   {9}
}
set scan_balance_pct 10.0
