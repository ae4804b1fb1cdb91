# ----------------------------------------------------------------------------
# pin_table.tcl  Placed pin positions as tables for the integration notes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# PIN_DB names another database than the final one
set database [file join $build_dir final 6_final.odb]
if {[info exists ::env(PIN_DB)]} {
    set database $::env(PIN_DB)
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Edge and position of each signal pin
# ============================================================================

set pins {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}]

    if {[$box xMin] <= [$die xMin]} {
        set edge west
        set position $y
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set position $y
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set position $x
    } else {
        set edge south
        set position $x
    }
    dict lappend pins $edge [list [$bterm getName] $direction $layer $position]
}

# ============================================================================
# Tables
# ============================================================================

# West and east pins are listed south to north, north and south pins west to east
set rule "====================  =====  =====  ==========="
foreach {edge axis} {west y east y north x south x} {
    puts ""
    puts "$edge edge"
    puts ""
    puts $rule
    puts [format "%-20s  %-5s  %-5s  %s" Pin Dir Layer "$axis (um)"]
    puts $rule
    foreach pin [lsort -real -index 3 [dict get $pins $edge]] {
        lassign $pin name direction layer position
        puts [format "%-20s  %-5s  %-5s  %11.3f" "``$name``" $direction $layer $position]
    }
    puts $rule
}
