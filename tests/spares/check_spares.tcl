# ----------------------------------------------------------------------------
# check_spares.tcl  Spare cell ties, loads, scan and reach
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source [file join $flow_dir settings.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $build_dir placed.odb]}]

# Cells that every cluster holds, and the limits of the specification
set cluster_cells {
    sky130_fd_sc_hd__inv_2      1
    sky130_fd_sc_hd__nand2_2    1
    sky130_fd_sc_hd__nor2_2     1
    sky130_fd_sc_hd__a21oi_2    1
    sky130_fd_sc_hd__mux2_2     1
    sky130_fd_sc_hd__xor2_1     1
    sky130_fd_sc_hd__buf_2      1
    sky130_fd_sc_hd__buf_8      1
    sky130_fd_sc_hd__sdfrtp_1   1
    sky130_fd_sc_hd__sdfstp_1   1
}
set tie_master  sky130_fd_sc_hd__conb_1
set spare_reach 150.0
set tie_reach   40.0
set share_min   1.5
set share_max   2.5

set failures {}
set passes {}
proc fail {message} {
    lappend ::failures $message
}
proc pass {message} {
    lappend ::passes $message
}

proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    if {[regexp {__(conb|decap|fill|tap|diode)} [$master getName]]} {
        return 0
    }
    expr {![string match spare_* [$inst getName]]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Inputs of a spare must be driven by its own cluster's tie cell and by
# nothing else, and the net must hold no cell outside the cluster
proc check_input {iterm cluster dbu} {
    set name [pin_name $iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "$name is unconnected"
    }
    if {[llength [$net getBTerms]]} {
        return "$name is on [$net getName], which reaches a port"
    }
    set drivers {}
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {![regexp "^spare_${cluster}_" [$inst getName]]} {
            return "$name is on [$net getName], which holds [pin_name $other] outside cluster $cluster"
        }
        if {[$other isOutputSignal]} {
            lappend drivers $other
        }
    }
    if {[llength $drivers] != 1} {
        return "$name is on [$net getName], which has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set tie [$driver getInst]
    if {[[$tie getMaster] getName] ne $::tie_master || [[$driver getMTerm] getName] ni {HI LO}} {
        return "$name is driven by [pin_name $driver], not a tie cell"
    }
    lassign [centre $tie] tie_x tie_y
    lassign [centre [$iterm getInst]] x y
    set distance [expr {(abs($x - $tie_x) + abs($y - $tie_y)) / $dbu}]
    if {$distance > $::tie_reach} {
        return [format "%s is %.1f um from its tie cell" $name $distance]
    }
    return ""
}

# A spare flop's clock pin shares a net with the clock pins of design
# registers, or hangs on a clock tree cell of its own
proc check_clock {iterm} {
    set name [pin_name $iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "$name is unconnected"
    }
    set registers 0
    set drivers {}
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[$other isOutputSignal]} {
            lappend drivers [[$inst getMaster] getName]
        } elseif {[[$other getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]]} {
            incr registers
        }
    }
    if {[llength $drivers] != 1 && ![llength [$net getBTerms]]} {
        return "$name is on [$net getName], which has [llength $drivers] drivers"
    }
    if {[lsearch -glob $drivers *conb*] >= 0} {
        return "$name is tied by a tie cell, so the flop is unclocked"
    }
    if {!$registers && [lsearch -regexp $drivers {clk|dlclkp}] < 0} {
        return "$name is on [$net getName], which clocks no register and has no clock driver"
    }
    return ""
}

# ============================================================================
# Database
# ============================================================================

proc run_checks {database} {
    global cluster_cells tie_master spare_reach share_min share_max

    if {![file readable $database]} {
        fail "cannot read $database"
        return
    }
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        fail "$database holds no block"
        return
    }
    set dbu [$block getDbUnitsPerMicron]

    # Spares by cluster
    set clusters {}
    set logic {}
    set strays {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^spare_([0-9]+)_} $name -> cluster]} {
            dict lappend clusters $cluster $inst
        } elseif {[string match spare_* $name]} {
            lappend strays $name
        } elseif {[logic_cell $inst]} {
            lappend logic $inst
        }
    }
    foreach name $strays {
        fail "$name has the spare prefix but no cluster number"
    }
    if {![dict size $clusters]} {
        fail "no spare cells in $database"
        return
    }
    if {![llength $logic]} {
        fail "no logic cells in $database"
        return
    }

    # ========================================================================
    # Contents and ties
    # ========================================================================

    set spares 0
    set tie_faults 0
    set load_faults 0
    set flop_faults 0
    set content_faults 0
    set flops 0
    set centres {}
    dict for {cluster members} $clusters {
        set ties {}
        set masters {}
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            set master [[$inst getMaster] getName]
            if {$master eq $tie_master} {
                lappend ties $inst
            } else {
                dict incr masters $master
                incr spares
            }
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            if {![$inst isPlaced]} {
                fail "[$inst getName] is not placed"
                incr content_faults
            }
        }
        lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]

        if {[llength $ties] != 1} {
            fail "cluster $cluster has [llength $ties] tie cells, not 1"
            incr content_faults
        }
        foreach {master count} $cluster_cells {
            set found [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
            if {$found != $count} {
                fail "cluster $cluster has $found $master, not $count"
                incr content_faults
            }
        }

        foreach inst $members {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set flop [expr {[$inst findITerm CLK] ne "NULL"}]

            # Supplies
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                    fail "[pin_name $iterm] is not on VDD or VSS"
                    incr content_faults
                }
            }

            # dont_touch on gates and tie cells only
            if {$flop && [$inst isDoNotTouch]} {
                fail "$name is a flop with dont_touch"
                incr flop_faults
            } elseif {!$flop && ![$inst isDoNotTouch]} {
                fail "$name has no dont_touch"
                incr content_faults
            }

            if {$master eq $tie_master} continue
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT" && [$mterm getName] eq "CLK"} {
                    set fault [check_clock $iterm]
                    if {$fault ne ""} {
                        fail $fault
                        incr flop_faults
                    }
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    set fault [check_input $iterm $cluster $dbu]
                    if {$fault ne ""} {
                        fail $fault
                        incr tie_faults
                    }
                } else {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                        fail "[pin_name $iterm] drives [$net getName]"
                        incr load_faults
                    }
                }
            }

            # A flop in a chain would take scan data from a net other than its tie
            # or pass its output on, and both are covered above
            if {$flop} {
                incr flops
                foreach pin {SCD SCE} {
                    set iterm [$inst findITerm $pin]
                    if {$iterm eq "NULL" || [check_input $iterm $cluster $dbu] ne ""} {
                        fail "$name/$pin is not tied"
                        incr flop_faults
                    }
                }
            }
        }
    }
    if {!$content_faults} {
        pass "[dict size $clusters] clusters, each with one tie cell and the full mix, placed and supplied"
    }
    if {!$tie_faults} {
        pass "every input of $spares spares tied within its cluster"
    }
    if {!$load_faults} {
        pass "every output of $spares spares unloaded"
    }
    if {!$flop_faults} {
        pass "$flops spare flops on design clock nets, scan pins tied, in no scan chain"
    }

    # ========================================================================
    # Share and reach
    # ========================================================================

    set share [expr {100.0 * $spares / [llength $logic]}]
    set line [format "%d spares are %.2f%% of %d logic cells" $spares $share [llength $logic]]
    if {$share < $share_min || $share > $share_max} {
        fail "$line, outside $share_min to $share_max%"
    } else {
        pass $line
    }

    # Euclidean distance from each logic cell's centre to its nearest cluster centroid
    set reach [expr {$spare_reach * $dbu}]
    set far 0
    set worst 0.0
    foreach inst $logic {
        lassign [centre $inst] x y
        set best 1e18
        foreach point $centres {
            set d [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
            if {$d < $best} {
                set best $d
            }
        }
        if {$best > $worst} {
            set worst $best
            set worst_name [$inst getName]
        }
        if {$best > $reach} {
            incr far
            if {$far <= 10} {
                fail [format "%s is %.1f um from the nearest spare cluster" [$inst getName] [expr {$best / $dbu}]]
            }
        }
    }
    if {$far > 10} {
        fail "[expr {$far - 10}] more logic cells are over $spare_reach um from a spare cluster"
    }
    set line [format "farthest logic cell %s at %.1f um from a spare cluster" $worst_name [expr {$worst / $dbu}]]
    if {$far} {
        fail $line
    } else {
        pass $line
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {[catch {run_checks $database} message]} {
    fail "check stopped: $message"
}
foreach line $passes {
    puts "PASS $line"
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "spare check: [llength $failures] failures in [file tail $database]"
    exit 1
}
puts "spare check: passed on [file tail $database]"
