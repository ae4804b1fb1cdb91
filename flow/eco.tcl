# ----------------------------------------------------------------------------
# eco.tcl  Setup and hold repair after antenna repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] net_names.tcl]

set ::clock_tree_built 1
open_stage [file join $build_dir route.odb]
set_propagated_clock [all_clocks]
keep_read_nets
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

clear_tree_rules

rename_cell_named_nets eco

# Extraction rewrites the routed wires and drops the router's patches, after
# which the detailed router stops on non-orthogonal segments (DRT-1010). The
# routed database is therefore extracted in a session of its own.
# Each corner takes the kit's rules, as at sign-off.
set spef_prefix [file join $build_dir eco_before]
if {$::env(ECO_PHASE) eq "extract"} {
    extract_corners $spef_prefix
    exit
}

read_corner_spefs $spef_prefix
report_stage_timing eco_before

# Cells and connections ahead of the repair
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# ============================================================================
# Repair
# ============================================================================

# Margins are smaller than before routing, since these parasitics are
# extracted. Nets that the repair adds carry no wire load until they are
# routed and extracted again, so the margins are not zero.
set eco_setup_margin 0.02
set eco_hold_margin  0.03
set eco_slew_margin  20
set eco_cap_margin   10

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells move in legalisation
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} continue
    if {[lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $resized] cells resized"

# ============================================================================
# Route the changed nets
# ============================================================================

# A net is routed again when its pins changed, or a cell on it was added,
# resized or moved
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {![dict exists $placed_before $inst_name]
                || [dict get $placed_before $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
                set changed 1
                break
            }
        }
    }
    if {!$changed} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $rerouted nets routed again"

global_route -end_incremental -allow_congestion
reroute [file join $build_dir eco_drc.rpt]
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}

# ============================================================================
# Reports
# ============================================================================

save_stage eco

extract_corners [file join $build_dir eco]
read_corner_spefs [file join $build_dir eco]
report_stage_timing eco
report_design_area
