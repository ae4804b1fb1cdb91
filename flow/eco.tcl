# ----------------------------------------------------------------------------
# eco.tcl  Closure repairs on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] net_names.tcl]
source [file join [file dirname [info script]] skew.tcl]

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

# Every change from here on is seen by the incremental global route
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental

# ============================================================================
# Clock skew
# ============================================================================

# Target below the 0.6 ns limit, so that the change of load on the leaves
# that take the moved sinks, and their new wires, stay inside it
set eco_skew_target   0.55
set eco_late_derate   1.05
set eco_leaf_fanout   24
set eco_leaf_distance 150.0

# A tap that takes a late group's branch must end this far inside the
# window, since the branch's sinks then follow its own group (ns), and its
# net must already reach within this distance of the branch (um)
set eco_branch_margin   0.25
set eco_branch_distance 400.0

set moved_sinks [rehang_late_branches clk_sample $eco_skew_target $eco_late_derate \
                      $eco_branch_margin $eco_branch_distance]
rehang_late_sinks clk_sample $eco_skew_target $eco_late_derate $eco_leaf_fanout $eco_leaf_distance \
    $moved_sinks

# ============================================================================
# SRAM input antennas
# ============================================================================

# An SRAM input has 0.06 um2 of gate in the LEF copy, so a long met4 wire to
# it breaks the side-area ratio even with twenty diodes beside it, which is
# what three rounds of repair left on R10. A buffer beside the pin, outside
# the halo, takes the long wire on a gate four times as large and leaves the
# pin a short stub.
proc macro_antenna_pins {report} {
    set pins {}
    set file [open $report]
    set pin ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
            set pin [list $name $master]
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            lappend pins $pin
        }
    }
    close $file
    lsort -unique $pins
}

# Pin of a cell by its full name, which may hold bus brackets
proc find_pin {pin_name} {
    set pin [get_pins -of_objects [get_cells [file dirname $pin_name]] -filter "name == [file tail $pin_name]"]
    if {[llength $pin] != 1} {
        error "eco: pin $pin_name not found"
    }
    return $pin
}

proc buffer_macro_input {pin_name buffer_cell halo} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set term_name [string range $pin_name [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance for $pin_name"
    }
    set pin [find_pin $pin_name]

    # Outside the halo, on the side of the macro where the pin lies
    set macro [$inst getBBox]
    set box [[$inst findITerm $term_name] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set clearance [expr {$halo + 3.0}]
    if {[$box yMin] <= [$macro yMin]} {
        set y [expr {[ord::dbu_to_microns [$macro yMin]] - $clearance}]
    } elseif {[$box yMax] >= [$macro yMax]} {
        set y [expr {[ord::dbu_to_microns [$macro yMax]] + $clearance}]
    } elseif {[$box xMin] <= [$macro xMin]} {
        set x [expr {[ord::dbu_to_microns [$macro xMin]] - $clearance}]
    } else {
        set x [expr {[ord::dbu_to_microns [$macro xMax]] + $clearance}]
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list $x $y] \
        -buffer_name [file dirname $inst_name]/input_buffer -net_name [file dirname $inst_name]/input
    puts "eco: buffer at ($x, $y) ahead of $pin_name"
}

set antenna_before [file join $build_dir eco_before_antennas.rpt]
check_antennas -report_file $antenna_before
set macro_inputs 0
foreach entry [macro_antenna_pins $antenna_before] {
    lassign $entry pin_name master
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        buffer_macro_input $pin_name sky130_fd_sc_hd__buf_4 $bank_halo
        incr macro_inputs
    }
}
puts "eco: $macro_inputs macro inputs buffered for antennas"

# ============================================================================
# SRAM read nets
# ============================================================================

# A read net over the SRAM pin's load limit was led round by the global
# router (R10: bank 1 dout1[13] ran 1.04 mm to a buffer 13 um away). The
# router counts about one free met4 track up from each gcell column along the
# bank's read edge, and the column's other read net had taken it. Its wire is
# destroyed, and after the incremental global route its guides are replaced
# by the direct path: up the pin's column on the pin's layer, across on met3
# and down to the buffer in its gcell. The detailed router finds the track.
proc gcell_box {xs ys column_0 row_0 column_1 row_1} {
    odb::new_Rect [lindex $xs [expr {min($column_0, $column_1)}]] [lindex $ys [expr {min($row_0, $row_1)}]] \
        [lindex $xs [expr {max($column_0, $column_1) + 1}]] [lindex $ys [expr {max($row_0, $row_1) + 1}]]
}

proc direct_read_guides {net} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
    set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
    set source NULL
    set load NULL
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set source $iterm
        } elseif {[$iterm isInputSignal]} {
            set load $iterm
        }
    }
    if {$source eq "NULL" || $load eq "NULL" || [llength [$net getITerms]] != 2} {
        error "eco: [$net getName] is not a read net with one load"
    }

    # Gcells of the SRAM pin and of the buffer's input
    foreach mpin [[$source getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_layer [$box getTechLayer]
        }
    }
    set box [$source getBBox]
    set pin_column [lsearch -sorted -integer -bisect $xs [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_row    [lsearch -sorted -integer -bisect $ys [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [$load getAvgXY] found x y
    set load_column [lsearch -sorted -integer -bisect $xs $x]
    set load_row    [lsearch -sorted -integer -bisect $ys $y]

    $net clearGuides
    set met3 [$tech findLayer met3]
    odb::dbGuide_create $net $pin_layer $pin_layer [gcell_box $xs $ys $pin_column $pin_row $pin_column $load_row] 0
    odb::dbGuide_create $net $met3 $met3 [gcell_box $xs $ys $pin_column $pin_row $pin_column $pin_row] 0
    odb::dbGuide_create $net $met3 $met3 [gcell_box $xs $ys $pin_column $load_row $load_column $load_row] 0
    foreach name {met2 met1 li1} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer [gcell_box $xs $ys $load_column $load_row $load_column $load_row] 0
    }
    puts "eco: [$net getName] guided from gcell $pin_column,$pin_row on [$pin_layer getName] to $load_column,$load_row"
}

set read_nets_rerouted {}
sta::redirect_string_begin
report_check_types -max_capacitance -violators -scene slow
set cap_report [sta::redirect_string_end]
foreach line [split $cap_report "\n"] {
    if {[regexp {^(\S+/u_sram/dout1\S*)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> pin_name limit load]} {
        set iterm [db_iterm [find_pin $pin_name]]
        lappend read_nets_rerouted [[$iterm getNet] getName]
        puts "eco: read net [[$iterm getNet] getName] carries $load pF, limit $limit pF"
    }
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

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# A repeater that the placement repair left off the line between its driver
# and its loads can take a route of several times the pin box. On R19 one
# Farrow net ran 2.5 mm, mostly on met1 and met2, from a repeater 200 um
# off that line, and kept a slew of 1.8 ns after resizing. Such a repeater
# is moved to the midpoint of its driver and its loads, and both its nets
# are routed again below.
set moved_repeaters {}
sta::redirect_string_begin
report_check_types -max_slew -violators -scene slow
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} continue
    set net [[db_iterm [find_pin $pin_name]] getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set repeater [$driver getInst]
    if {[$repeater getName] in $moved_repeaters} continue
    set cell [lindex [get_lib_cells -quiet */[[$repeater getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} continue
    set source [net_driver [[input_iterm $repeater] getNet]]
    if {$source eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match *__diode_* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [iterm_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} continue
    lassign [iterm_location $source] source_x source_y
    set x [expr {($source_x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
    set y [expr {($source_y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend moved_repeaters [$repeater getName]
    puts [format "eco: repeater %s moved to (%.2f, %.2f), midway from %s" [$repeater getName] \
              [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] \
              [[$source getInst] getName]]
}

repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells move in legalisation
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} continue
    if {[lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {$name in $moved_repeaters} {
        continue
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
    if {!$changed && $name ni $read_nets_rerouted} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $rerouted nets routed again"

global_route -end_incremental -allow_congestion
foreach name $read_nets_rerouted {
    direct_read_guides [$block findNet $name]
}
set route_report [file join $build_dir eco_drc.rpt]
reroute $route_report

# Rerouted nets and new buffers can break the antenna rules again
repair_antenna_rounds 3 $route_report
check_antennas -report_file [file join $build_dir eco_antennas.rpt]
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach arrival [list [lindex [sink_arrivals clk_sample] 0] [lindex [sink_arrivals clk_sample] end]] {
    puts [format "eco: clk_sample sink %s at %.3f ns" [get_full_name [lindex $arrival 1]] [lindex $arrival 0]]
}
report_design_area
