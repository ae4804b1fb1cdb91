# ----------------------------------------------------------------------------
# handoff.tcl  Abstract, timing models and parasitics for integration
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ============================================================================
# Corner
# ============================================================================

# Corner names and extraction rules
set corner_views {
    ss  ss_100C_1v60  max
    tt  tt_025C_1v80  nom
    ff  ff_n40C_1v95  min
}
set corner $::env(HANDOFF_CORNER)
foreach {key name rules} $corner_views {
    if {$key eq $corner} {
        set corner_name $name
        set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    }
}
if {![info exists corner_name]} {
    error "handoff: HANDOFF_CORNER is $corner, not one of ss, tt, ff"
}

set handoff_dir [file join $project_root build handoff]
file mkdir $handoff_dir

read_db [file join $build_dir final 6_final.odb]

# ============================================================================
# Abstract
# ============================================================================

# Written once, ahead of extraction, which can rewrite the routed wires
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $handoff_dir tonopah_src.lef]
}

# ============================================================================
# Timing
# ============================================================================

# One corner a session. With two loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the chip level.
define_corners $corner_name

# Cell and SRAM views
read_liberty [file join $kit_lib_dir sky130_fd_sc_hd__$corner_name.lib]
read_liberty $sram_lib

# Constraints
set ::clock_tree_built 1
read_sdc [file join $project_root constraints tonopah_src_func.sdc]
set_propagated_clock [all_clocks]

# Cut resistance ahead of extraction
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extraction annotates nothing until its SPEF is read back
set spef [file join $handoff_dir tonopah_src_$corner_name.spef]
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
read_spef $spef

# The model leaves out the SDC's OCV derate, so its port arcs are optimistic
# against sign-off; the integration notes give the margin to keep
write_timing_model -library_name tonopah_src_$corner_name -cell_name tonopah_src \
    [file join $handoff_dir tonopah_src_$corner_name.lib]
