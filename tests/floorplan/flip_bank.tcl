# ----------------------------------------------------------------------------
# flip_bank.tcl  Bad case: one upper bank turned to face outwards
# ----------------------------------------------------------------------------

# Writes a copy of the placed database with the first upper-row bank in R0,
# so its read data faces the outer channel. The floorplan check must fail on it.

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source [file join $flow_dir settings.tcl]

set source [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $build_dir placed.odb]}]
read_db $source
set block [ord::get_db_block]

set upper {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [$inst getOrient] eq $bank_orient_upper} {
        lappend upper [$inst getName]
    }
}
set name [lindex [lsort -dictionary $upper] 0]
set inst [$block findInst $name]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "flip_bank: $name turned to R0"

write_db [file join $build_dir floorplan_bad.odb]
