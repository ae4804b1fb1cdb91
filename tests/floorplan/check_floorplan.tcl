# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source [file join $flow_dir load.tcl]
source [file join $flow_dir pin_order.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $build_dir placed.odb]}]
set failures {}
proc fail {message} {
    lappend ::failures $message
}

open_stage $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc box {object} {
    list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# ============================================================================
# Utilization
# ============================================================================

# Cells, taps and macros over the core, as the specification counts it
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilization_pct %.1f" $utilization]
if {$utilization > $utilization_max} {
    fail [format "utilization %.1f%% is over %.1f%%" $utilization $utilization_max]
}

# ============================================================================
# Banks: count, rows, orientation and the side dout1 faces
# ============================================================================

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend banks $inst }
}
if {[llength $banks] != 6} {
    fail "[llength $banks] instances of $sram_master, not 6"
}

# The central channel lies between the two rows; every bank's read data must face it
set channel_y [expr {($bank_lower_y + [lindex $bank_size 1] + $bank_upper_y) / 2.0 * $dbu}]
foreach inst $banks {
    set name [$inst getName]
    set box [$inst getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set lower [expr {$centre_y < $channel_y}]
    set expected [expr {$lower ? $bank_orient_lower : $bank_orient_upper}]
    if {[$inst getOrient] ne $expected} {
        fail "$name is [$inst getOrient], not $expected"
    }

    set pins_y {}
    foreach iterm [$inst getITerms] {
        if {![string match {dout1*} [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        lappend pins_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    }
    set facing_edge [expr {$lower ? [$box yMax] : [$box yMin]}]
    foreach y $pins_y {
        if {abs($y - $facing_edge) > 2.0 * $dbu} {
            fail "$name has dout1 away from the central channel"
            break
        }
    }
    if {![llength $pins_y]} {
        fail "$name has no dout1 pins"
    }
}

# Banks of one row stand at least 60 um apart
foreach inst $banks {
    foreach other $banks {
        if {$inst eq $other} continue
        set a [$inst getBBox]
        set b [$other getBBox]
        if {[$a yMin] != [$b yMin] || [$a xMin] > [$b xMin]} continue
        if {[$b xMin] - [$a xMax] < 60.0 * $dbu} {
            fail "[$inst getName] and [$other getName] are less than 60 um apart"
        }
    }
}

# ============================================================================
# Keep-outs
# ============================================================================

# No row and no standard cell inside a bank's halo
set halo [expr {round($bank_halo * $dbu)}]
set keepouts {}
foreach inst $banks {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlaps [box [$row getBBox]] $keepout]} {
            fail "row [$row getName] enters a bank halo"
        }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach keepout $keepouts {
        if {[overlaps [box [$inst getBBox]] $keepout]} { incr intruders }
    }
}
if {$intruders} {
    fail "$intruders cells inside bank halos"
}

# A soft blockage over each gap between the banks of a row
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft < 4} {
    fail "$soft soft blockages between banks, not 4"
}

# Every row segment holds a tap, so that no short row beside a bank goes without
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set bare 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set found 0
    if {[dict exists $taps [$row_box yMin]]} {
        foreach x [dict get $taps [$row_box yMin]] {
            if {$x >= [$row_box xMin] && $x < [$row_box xMax]} { set found 1; break }
        }
    }
    if {!$found} { incr bare }
}
if {$bare} {
    fail "$bare rows hold no tap"
}

# ============================================================================
# Pins
# ============================================================================

set edge_of {}
foreach {edge layer from to} $pin_edges {
    foreach name [set ${edge}_pins] { dict set edge_of $name $edge }
}
set on_edge {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met4"} {
                    fail "supply pin $name on [[$box getTechLayer] getName], not met4"
                }
            }
        }
        continue
    }
    if {![dict exists $edge_of $name]} {
        fail "port $name is not in the pin order"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $pin_layers} {
        fail "port $name on $layer"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set side west; set position $y
    } elseif {[$box xMax] == [$die xMax]} {
        set side east; set position $y
    } elseif {[$box yMax] == [$die yMax]} {
        set side north; set position $x
    } elseif {[$box yMin] == [$die yMin]} {
        set side south; set position $x
    } else {
        fail "port $name is not on the die edge"
        continue
    }
    if {$side ne [dict get $edge_of $name]} {
        fail "port $name is on the $side edge, not [dict get $edge_of $name]"
    }
    dict lappend on_edge $side [list $position $name]
}

# Pins of each edge in the committed order, at least the minimum pitch apart
foreach edge {west east north south} {
    set placed [lsort -integer -index 0 [dict get $on_edge $edge]]
    set names [lmap item $placed {lindex $item 1}]
    if {$names ne [lrange [set ${edge}_pins] 0 end]} {
        fail "$edge pins are not in the committed order"
    }
    foreach a [lrange $placed 0 end-1] b [lrange $placed 1 end] {
        if {[lindex $b 0] - [lindex $a 0] < $pin_min_pitch * $dbu} {
            fail "[lindex $a 1] and [lindex $b 1] are closer than $pin_min_pitch um"
        }
    }
}

# ============================================================================
# Routing layers
# ============================================================================

set top [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top} {
    fail "signal routing reaches level [$block getMaxRoutingLayer], not [lindex $signal_layers end]"
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                fail "supply wire of [$net getName] on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}

# ============================================================================
# Scan chains
# ============================================================================

proc register_clock {inst} {
    foreach pin {CLK CLK_N} {
        if {[$inst findITerm $pin] ne "NULL"} {
            set clocks [get_property [get_pins [$inst getName]/$pin] clocks]
            return [lsort [lmap clock $clocks {get_full_name $clock}]]
        }
    }
    return {}
}

# Scan inputs and ports that a net reaches, through any buffers that repair added
proc scan_loads {net} {
    set loads {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend loads $inst
            } elseif {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return [list $loads $ports]
}

# A synchronizer's first stage takes its data straight from a register of
# another clock or from a tie cell, through buffers at most
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    while 1 {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq ""} {
            return 0
        }
        set cell [[$source getMaster] getName]
        if {![regexp {__(buf|clkbuf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+)_[0-9]+$} $cell]} break
        set net [[$source findITerm A] getNet]
    }
    if {[string match *__conb_* $cell]} {
        return 1
    }
    set source_clock [register_clock $source]
    expr {[llength $source_clock] && $source_clock ne [list $clock]}
}

set chained {}
set lengths {}
foreach {clock chains} $scan_domains {
    foreach chain $chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while 1 {
            lassign [scan_loads $net] loads ports
            if {![llength $loads]} break
            if {[llength $loads] > 1} {
                fail "chain $chain branches after [expr {$last eq {} ? "scan_in" : [$last getName]}]"
                break
            }
            set last [lindex $loads 0]
            if {[dict exists $chained [$last getName]]} {
                fail "[$last getName] is in two chains"
                break
            }
            dict set chained [$last getName] $chain
            if {[register_clock $last] ne [list $clock]} {
                fail "chain $chain ($clock) holds [$last getName] on [register_clock $last]"
            }
            incr length
            set net [[$last findITerm Q] getNet]
        }
        if {$last eq "" || "scan_out\[$chain\]" ni $ports} {
            fail "chain $chain does not reach scan_out\[$chain\]"
            continue
        }
        dict lappend lengths $clock $length
        puts "scan_chain $chain $clock $length"

        # The last flop must not be a synchronizer's first stage
        if {[first_stage $last $clock]} {
            fail "chain $chain ends on [$last getName], a synchronizer's first stage"
        }
    }
}

# Chains of one domain within the balance limit
dict for {clock counts} $lengths {
    set longest [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    if {100.0 * ($longest - $shortest) / $longest > $scan_balance_pct} {
        fail "$clock chains range from $shortest to $longest flops"
    }
}

# Every register but the spares is in a chain
set unchained 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
    if {![dict exists $chained [$inst getName]]} { incr unchained }
}
if {$unchained} {
    fail "$unchained scan flops in no chain"
}
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {__e?df[a-z]+_[0-9]$} [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} {
    fail "$plain flops without scan"
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "floorplan check: [llength $failures] failures in [file tail $database]"
    exit 1
}
puts "floorplan check: passed on [file tail $database]"
