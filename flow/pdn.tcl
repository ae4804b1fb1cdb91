# ----------------------------------------------------------------------------
# pdn.tcl  Block grid on met1 and met4, joined to the SRAM rings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir floorplan.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Block grid
# ============================================================================

# The met4 straps are the block's supply pins, where the chip's met5 grid lands
define_pdn_grid -name block -voltage_domains CORE -pins met4
add_pdn_stripe -grid block -layer met1 -width $rail_width -followpins

# SRAM ring pins on met4, west VSS and east VDD
set sram [[ord::get_db] findMaster $sram_master]
set met4 [[ord::get_db_tech] findLayer met4]
proc ring_pin_centres {master name layer} {
    set centres {}
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            }
        }
    }
    return [lsort -real $centres]
}
set west_vss [lindex [ring_pin_centres $sram vssd1 $met4] 0]
set east_vdd [lindex [ring_pin_centres $sram vccd1 $met4] end]

# Strap offsets count to the strap's centre from the core's west edge.
# One VSS-VDD pair lands on each bank column's west ring pins.
lassign $core_origin core_x core_y
set first_bank [lindex $bank_x 0]
set strap_offset [expr {fmod($first_bank + $west_vss - $core_x, $strap_pitch)}]
add_pdn_stripe -grid block -layer met4 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -starts_with GROUND

# The east ring pins, VDD then VSS, get a pair of their own
foreach x $bank_x {
    add_pdn_stripe -grid block -layer met4 -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset [expr {$x + $east_vdd - $core_x}] -number_of_straps 1 \
        -starts_with POWER
}

add_pdn_connect -grid block -layers {met1 met4}

# Straps stop a halo short of each bank, clear of its signal pins on met4.
# Temporary met4 obstructions over the banks and their halos hold pdngen back.
set halo [expr {round($bank_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend keepouts [odb::dbObstruction_create $block $met4 \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

pdngen

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# ============================================================================
# SRAM ring joins
# ============================================================================

# The straps stop outside each bank, and the SRAM's abstract seals its ring
# pins with a thin obstruction frame that holds no metal in the layout (the
# run-time LEF opens it). Each met4 ring pin is joined to the strap beneath
# or above it by a met4 piece across the bank's edge.
set reach [expr {round(($bank_halo + 1.0) * $dbu)}]
set overlap [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set bank_box [$inst getBBox]
    set left [$bank_box xMin]
    set bottom [$bank_box yMin]
    set top [$bank_box yMax]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        error "pdn: [$inst getName] is placed $orient, not R0 or MX"
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set wire [odb::dbSWire_create [[$inst getITerm $mterm] getNet] ROUTED]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $met4} continue
                set x1 [expr {$left + [$box xMin]}]
                set x2 [expr {$left + [$box xMax]}]
                if {$orient eq "R0"} {
                    set y1 [expr {$bottom + [$box yMin]}]
                    set y2 [expr {$bottom + [$box yMax]}]
                } else {
                    set y1 [expr {$top - [$box yMax]}]
                    set y2 [expr {$top - [$box yMin]}]
                }
                odb::dbSBox_create $wire $met4 $x1 [expr {$bottom - $reach}] $x2 [expr {$y1 + $overlap}] STRIPE
                odb::dbSBox_create $wire $met4 $x1 [expr {$y2 - $overlap}] $x2 [expr {$top + $reach}] STRIPE
            }
        }
    }
}

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
