# ----------------------------------------------------------------------------
# retie_input.tcl  Bad case: one spare input moved to a logic net
# ----------------------------------------------------------------------------

# Writes a copy of the database in which the first input of the first spare
# NAND gate takes the output net of the nearest logic cell instead of its tie.
# The spare check must fail on that pin alone.

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source [file join $flow_dir settings.tcl]

set source [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $build_dir placed.odb]}]
set target $::env(SPARE_BAD_DB)
read_db $source
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_nand_} [$inst getName]]} {
        lappend gates [$inst getName]
    }
}
if {![llength $gates]} {
    error "retie_input: no spare NAND gate in $source"
}
set spare [$block findInst [lindex [lsort -dictionary $gates] 0]]
set pin [$spare findITerm A]
lassign [$spare getLocation] spare_x spare_y

# Nearest output net of a logic cell
set best 1e18
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master getType] ne "CORE" || [string match *__conb_* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$distance < $best && ![string match spare_* [[$iterm getNet] getName]]} {
            set best $distance
            set net [$iterm getNet]
        }
    }
}

# dont_touch is lifted for the move only, since ODB refuses it otherwise
$spare setDoNotTouch 0
$pin disconnect
$pin connect $net
$spare setDoNotTouch 1
puts "retie_input: [$spare getName]/A to [$net getName]"

write_db $target
