# ----------------------------------------------------------------------------
# finish.tcl  Fill, final database, DEF and netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] net_names.tcl]

set ::clock_tree_built 1
open_stage [file join $build_dir $::env(FINAL_SOURCE).odb]
set final_dir [file join $build_dir final]
file mkdir $final_dir

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Views
# ============================================================================

rename_cell_named_nets finish

# The database and DEF are written ahead of any extraction, which would drop
# the router's patches
write_db [file join $final_dir 6_final.odb]
write_def [file join $final_dir 6_final.def]
write_verilog -remove_cells $fill_cells [file join $final_dir 6_final.v]
write_sdc [file join $final_dir 6_final.sdc]

# ============================================================================
# Reports
# ============================================================================

set_propagated_clock [all_clocks]

extract_corners [file join $final_dir 6_final]
read_corner_spefs [file join $final_dir 6_final]
report_stage_timing final
report_design_area

# Layout picture without the supply grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file join $final_dir 6_final.png]
