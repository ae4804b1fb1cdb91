# ----------------------------------------------------------------------------
# scan.tcl  Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# ============================================================================
# Clock domains
# ============================================================================

# Clock port and active edge of a register, traced back through buffers,
# inverters and clock gates
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    set rising 1
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK_N]
        set rising 0
    }
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "scan: [$inst getName] has an unconnected clock"
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $rising]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} {
            error "scan: the clock of [$inst getName] has no driver"
        }
        set cell [[[$driver getInst] getMaster] getName]
        set stage [$driver getInst]
        if {[regexp {__(s?dlclkp)_} $cell]} {
            set iterm [$stage findITerm CLK]
        } elseif {[regexp {__(clk)?inv|__bufinv} $cell]} {
            set iterm [$stage findITerm A]
            set rising [expr {!$rising}]
        } elseif {[regexp {__(clk)?buf|__dlygate|__clkdlybuf} $cell]} {
            set iterm [$stage findITerm A]
        } else {
            error "scan: the clock of [$inst getName] passes $cell ([$stage getName])"
        }
    }
}

# ============================================================================
# Swap
# ============================================================================

# Every edge-triggered flop becomes its scan twin (dfrtp to sdfrtp, edfxtp to
# sedfxtp). The instance keeps its name, so equivalence can match registers.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} $cell -> base]} continue
        set twin [$db findMaster sky130_fd_sc_hd__s$base]
        if {$twin eq "NULL"} {
            error "scan: $cell has no scan twin"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan cells"
}

# ============================================================================
# Stitching
# ============================================================================

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# A synchronizer's first stage takes its data straight from a register of
# another domain or from a tie cell, with at most buffers between
proc takes_foreign_data {inst domain_name} {
    upvar $domain_name domain
    set source [net_driver [[$inst findITerm D] getNet]]
    while {$source ne "" && [regexp {__(buf|clkbuf)_[0-9]+$} [[$source getMaster] getName]]} {
        set source [net_driver [[$source findITerm A] getNet]]
    }
    if {$source eq ""} {
        return 0
    }
    set name [$source getName]
    if {[string match *__conb_* [[$source getMaster] getName]]} {
        return 1
    }
    expr {[info exists domain($name)] && $domain($name) ne $domain([$inst getName])}
}

# The register that alone takes a register's output on its data pin, if any
proc sole_follower {inst domain_name} {
    upvar $domain_name domain
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        return ""
    }
    set next [[lindex $loads 0] getInst]
    set name [$next getName]
    if {![info exists domain($name)] || $domain($name) ne $domain([$inst getName])} {
        return ""
    }
    return $next
}

# Flops grouped into units that a chain never splits. A synchronizer's first
# stage takes its data from another domain or a tie cell, and is kept ahead of
# the stages that follow it, up to three flops, so that no chain ends on an
# early stage and each stage's output reaches only its own next stage.
proc chain_units {members domain_name} {
    upvar $domain_name domain
    set grouped {}
    set units {}
    foreach inst $members {
        if {![takes_foreign_data $inst domain]} continue
        set unit [list $inst]
        set tail $inst
        while {[llength $unit] < 3} {
            set next [sole_follower $tail domain]
            if {$next eq "" || [dict exists $grouped [$next getName]] || [takes_foreign_data $next domain]} break
            lappend unit $next
            set tail $next
        }
        foreach member $unit { dict set grouped [$member getName] 1 }
        lappend units [list $unit [expr {[llength $unit] == 1}]]
    }
    foreach inst $members {
        if {![dict exists $grouped [$inst getName]]} {
            lappend units [list [list $inst] 0]
        }
    }
    return $units
}

# Units along a path that sweeps 20 um columns west to east, alternately
# north and south, so that consecutive flops are neighbours
proc order_by_location {units} {
    set keyed {}
    foreach unit $units {
        set box [[lindex $unit 0 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set column [expr {$x / 20000}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $unit]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $keyed {lindex $item 2}]
}

# Scan data in from the previous flop, scan enable from its port
proc stitch_chain {block chain flops scan_enable} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties scan_out low, directly or through a buffer
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver [net_driver [$port getNet]]
    if {$driver ne "" && [regexp {__buf_} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tie [net_driver [$input getNet]]
        if {$tie eq "" || ![string match *__conb_* [[$tie getMaster] getName]]} {
            error "scan: scan_out\[$chain\] is not tied low"
        }
        $input disconnect
        $input connect $previous
    } elseif {$driver ne "" && [string match *__conb_* [[$driver getMaster] getName]]} {
        $port disconnect
        $port connect $previous
    } else {
        error "scan: scan_out\[$chain\] is not tied low"
    }
}

# Tie cells left driving nothing
proc remove_unused_ties {block} {
    foreach inst [$block getInsts] {
        if {![string match *__conb_* [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
            }
        }
        if {!$used} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}

proc scan_stitch {scan_domains} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]

    # Registers by domain
    array set domain {}
    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp {__s(e)?df[a-z]+_[0-9]$} [[$inst getMaster] getName]]} continue
        lassign [clock_source $inst] port rising
        if {!$rising} {
            error "scan: [$inst getName] takes the falling edge of $port"
        }
        set domain([$inst getName]) $port
        lappend flops $inst
    }

    foreach {port chains} $scan_domains {
        set members [lmap inst $flops {
            expr {$domain([$inst getName]) eq $port ? $inst : [continue]}
        }]
        set units [order_by_location [chain_units $members domain]]
        set total [llength $members]
        if {$total < [llength $chains]} {
            error "scan: $port has $total flops for [llength $chains] chains"
        }

        # Equal shares, each cut moved on past a unit that ends on a first stage
        set index 0
        set done 0
        foreach chain $chains {
            incr index
            set target [expr {round($index * $total / double([llength $chains]))}]
            set flops_in_chain {}
            while {[llength $units]} {
                lassign [lindex $units 0] unit ends_first
                set units [lrange $units 1 end]
                lappend flops_in_chain {*}$unit
                incr done [llength $unit]
                if {$done >= $target && !$ends_first && $index < [llength $chains]} break
            }
            stitch_chain $block $chain $flops_in_chain $scan_enable
            puts "scan: chain $chain ($port) [llength $flops_in_chain] flops"
        }
    }

    foreach inst $flops {
        if {[[$inst findITerm SCD] getNet] eq "NULL"} {
            error "scan: [$inst getName] is in no chain"
        }
    }
    remove_unused_ties $block
}
