# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, SRAM banks, taps and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir synth.odb]
set block [ord::get_db_block]
puts "floorplan: [llength [$block getInsts]] cells after synthesis"

# ============================================================================
# Outline and rows
# ============================================================================

lassign $core_origin core_x core_y
lassign $core_size core_width core_height
lassign $die_size die_width die_height

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $kit_platform/make_tracks.tcl

# Signals stay on met1 to met4, and met5 is left to the chip's grid
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# SRAM banks
# ============================================================================

# Banks 0 to 2 form the lower row and 3 to 5 the upper row, west to east
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 6} {
    error "floorplan: expected 6 instances of $sram_master, found [llength $banks]"
}

foreach name $banks x [concat $bank_x $bank_x] \
        y [list $bank_lower_y $bank_lower_y $bank_lower_y $bank_upper_y $bank_upper_y $bank_upper_y] \
        orient [list $bank_orient_lower $bank_orient_lower $bank_orient_lower \
                     $bank_orient_upper $bank_orient_upper $bank_orient_upper] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Keep-outs
# ============================================================================

# Rows under each bank and its halo are removed, so no cell or repair buffer
# can land there. Taps follow on the remaining rows.
tapcell -tapcell_master $tap_master -distance $tap_pitch \
    -halo_width_x $bank_halo -halo_width_y $bank_halo

# Soft blockages over the gaps between the banks of a row keep the global
# placer from filling them, which would overflow routing at their mouths.
set dbu [$block getDbUnitsPerMicron]
lassign $bank_size bank_width bank_height
foreach y [list $bank_lower_y $bank_upper_y] {
    foreach left [lrange $bank_x 0 end-1] right [lrange $bank_x 1 end] {
        set x1 [expr {round(($left + $bank_width + $bank_halo) * $dbu)}]
        set x2 [expr {round(($right - $bank_halo) * $dbu)}]
        set y1 [expr {round($y * $dbu)}]
        set y2 [expr {round(($y + $bank_height) * $dbu)}]
        set gap [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
        $gap setSoft
    }
}

# ============================================================================
# Pins
# ============================================================================

source [file join [file dirname [info script]] pin_order.tcl]

# Pins are spread evenly over each edge's span, on the layer's own tracks
foreach {edge layer from to} $pin_edges {
    set names [set ${edge}_pins]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [expr {[$tech_layer getPitch] / double($dbu)}]
    set offset [expr {[$tech_layer getOffset] / double($dbu)}]
    set step [expr {($to - $from) / [llength $names]}]
    if {$step < $pin_min_pitch} {
        error "floorplan: [llength $names] pins do not fit the $edge span at $pin_min_pitch um"
    }
    set width [expr {2 * [$tech_layer getWidth] / double($dbu)}]
    set length 1.0
    set position [expr {$from + $step / 2}]
    foreach name $names {
        set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0 $track]; set size [list $length $width] }
            east  { set location [list $die_width $track]; set size [list $length $width] }
            north { set location [list $track $die_height]; set size [list $width $length] }
            south { set location [list $track 0]; set size [list $width $length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        set position [expr {$position + $step}]
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports missing from pin_order.tcl: $unplaced"
}

save_stage floorplan
