# ----------------------------------------------------------------------------
# ci_checks.tcl  Constraint, macro and supply checks on the CI placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $build_dir ci_global.odb]}]
set failures {}

read_db $database
read_corners

# ============================================================================
# Constraints
# ============================================================================

# OpenSTA only warns about a name that matches nothing, so each such warning
# during the read counts as a failure
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        lappend ::unmatched $message
    }
    ::sta::sta_warn_reported $id $message
}
read_constraints
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
foreach message $unmatched {
    lappend failures "sdc: $message"
}

# Unconstrained endpoints, unclocked registers, ports without delays and loops
if {![check_setup -verbose]} {
    lappend failures "sdc: check_setup reports unconstrained or unclocked paths"
}

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]
                && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps row [$row getName]"
            break
        }
    }
    lappend macros $inst
}

# ============================================================================
# Supplies
# ============================================================================

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend failures "supply: [expr {$unconnected - 10}] more supply pins are not on VDD or VSS"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net grid: $message"
    }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "ci checks: [llength $failures] failures in [file tail $database]"
    exit 1
}
puts "ci checks: passed on [file tail $database]"
