# ----------------------------------------------------------------------------
# handoff.tcl  Abstract, timing model and parasitics for integration
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(HANDOFF_CORNER)
set handoff_dir [file join $project_root build handoff]
file mkdir $handoff_dir

# One corner a session. With both loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the chip level.
read_db [file join $build_dir final 6_final.odb]
define_corners $corner
read_liberty [expr {$corner eq "slow" ? $slow_lib : $fast_lib}]
read_liberty $sram_lib

set ::clock_tree_built 1
read_sdc [file join $project_root constraints tonopah_src_func.sdc]
set_propagated_clock [all_clocks]

# The chip's drivers are its own, so the model carries no port driving cell
set_input_transition 0.0 [all_inputs]

# Extraction annotates nothing until its SPEF is read back
set spef [file join $handoff_dir tonopah_src.spef]
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
write_timing_model -library_name tonopah_src_$corner -cell_name tonopah_src \
    [file join $handoff_dir tonopah_src_$corner.lib]

# Corner-free views are written once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $handoff_dir tonopah_src.lef]
}
