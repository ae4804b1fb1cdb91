# ----------------------------------------------------------------------------
# skew.tcl  Late clock sinks moved to nearby leaves
# ----------------------------------------------------------------------------

# The tree is cut into leaves by location alone, so one leaf or branch can
# take sinks from both sides of a bank. The router then leads its wire round
# the bank, which the tree stage's placement estimate does not see. On R10
# one branch above bank 1 fed a leaf 424 um below it through 1.36 mm of wire,
# and its sinks set the domain's latest arrival.
#
# Each flop whose clock arrives more than the skew target after the domain's
# earliest sink is moved to the nearest leaf of its domain that arrives early
# enough and has a spare load. The leaf must hang below the same clock gate
# or port as the flop's own leaf, because a gated flop on a free-running leaf
# would keep clocking through a stop. A leaf takes at most two moved flops,
# so that its load stays near the tree's leaf limit. Leaves and branches left
# without loads are removed, together with the diodes on their nets.
# Arrivals are read at the slow corner on extracted parasitics. They carry
# the constraints' late derate on every cell and net of the tree, so the
# target is scaled by it.

proc sink_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
    lsort -real -index 0 $arrivals
}

proc db_iterm {pin} {
    lindex [sta::sta_to_db_pin $pin] 0
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Driver of the net on an input term, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "skew: [$inst getName] has no output"
}

# First driver above a clock pin that is not a buffer or an inverter (the
# domain's gate), or the clock port
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return "port [$net getName]"
        }
        set inst [$driver getInst]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            return "cell [$inst getName]"
        }
        set iterm NULL
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                set iterm $candidate
            }
        }
    }
}

# Removes a buffer whose output net reaches only diodes, and its diodes, then
# the buffer that fed it where that is left without loads
proc remove_unloaded_buffer {inst} {
    set block [ord::get_db_block]
    set removed {}
    while {$inst ne "NULL"} {
        set input NULL
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            } elseif {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set out_net [$output getNet]
        if {$out_net ne "NULL"} {
            foreach load [$out_net getITerms] {
                if {$load eq $output} continue
                if {![string match *__diode_* [[[$load getInst] getMaster] getName]]} {
                    return $removed
                }
            }
            foreach load [$out_net getITerms] {
                if {$load ne $output} {
                    odb::dbInst_destroy [$load getInst]
                }
            }
        }
        set in_net [$input getNet]
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        if {$out_net ne "NULL"} {
            odb::dbNet_destroy $out_net
        }
        set inst NULL
        if {$in_net ne "NULL"} {
            set driver [net_driver $in_net]
            if {$driver ne "NULL" && [llength [$in_net getITerms]] == 1} {
                set inst [$driver getInst]
            }
        }
    }
    return $removed
}

proc rehang_late_sinks {clock skew_target derate fanout_limit search_radius {skip_pins {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set arrivals [sink_arrivals $clock]
    set earliest [lindex $arrivals 0 0]
    set latest [lindex $arrivals end 0]
    set window [expr {$earliest + $skew_target * $derate}]
    puts [format "skew: %s sinks %d, %.3f to %.3f ns, window ends at %.3f ns" \
              $clock [llength $arrivals] $earliest $latest $window]

    # Leaves: drivers of the sinks' nets, with their latest sink, load and root
    set leaf_latest [dict create]
    set leaf_loads [dict create]
    set leaf_roots [dict create]
    foreach entry $arrivals {
        lassign $entry arrival pin
        set net [[db_iterm $pin] getNet]
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
        set name [[$driver getInst] getName]
        dict set leaf_latest $name $arrival
        dict set leaf_loads $name [llength [$net getITerms]]
        if {![dict exists $leaf_roots $name]} {
            dict set leaf_roots $name [clock_root [db_iterm $pin]]
        }
    }

    # Leaves that can take a sink without reaching the window's end
    set targets {}
    dict for {name arrival} $leaf_latest {
        if {$arrival < $window - 0.1 && [dict get $leaf_loads $name] < $fanout_limit} {
            set output [net_driver_of_inst [$block findInst $name]]
            lappend targets [list $name {*}[iterm_location $output]]
        }
    }

    set moved 0
    set left {}
    set emptied {}
    set taken [dict create]
    foreach entry [lreverse $arrivals] {
        lassign $entry arrival pin
        if {$arrival <= $window} break
        if {[dict exists $skip_pins [get_full_name $pin]]} continue
        set iterm [db_iterm $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend left [get_full_name $pin]
            continue
        }
        lassign [iterm_location $iterm] x y
        set root [clock_root $iterm]
        set best {}
        set best_distance [expr {$search_radius * $dbu}]
        foreach target $targets {
            lassign $target name target_x target_y
            set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
            if {$distance < $best_distance && [dict get $leaf_loads $name] < $fanout_limit
                && [dict get $leaf_roots $name] eq $root
                && (![dict exists $taken $name] || [dict get $taken $name] < 2)} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            lappend left [get_full_name $pin]
            continue
        }
        set old_net [$iterm getNet]
        set old_driver [[net_driver $old_net] getInst]
        set new_net [[net_driver_of_inst [$block findInst $best]] getNet]
        $iterm disconnect
        $iterm connect $new_net
        dict incr leaf_loads $best
        dict incr taken $best
        dict set emptied [$old_driver getName] 1
        incr moved
        puts [format "skew: %s from %s (%.3f ns) to %s, %.0f um" [get_full_name $pin] \
                  [$old_driver getName] $arrival $best [expr {$best_distance / double($dbu)}]]
    }

    set removed {}
    foreach name [dict keys $emptied] {
        lappend removed {*}[remove_unloaded_buffer [$block findInst $name]]
    }
    puts "skew: $clock $moved sinks moved, [llength $removed] buffers removed ($removed), [llength $left] late sinks left"
    foreach pin $left {
        puts "skew: $clock late sink left in place: $pin"
    }
}

# ============================================================================
# Late tap groups
# ============================================================================

# A tap net that the detailed router leads round a bank delays its whole
# group, and there are too few early leaves nearby to take its sinks one by
# one. On R19 the lane pair sinks below bank 1 hung on a tap whose drop
# through the gap beside bank 2 was routed round the bank's east side, 1.94
# mm against 0.89 mm of pin box, and arrived 0.17 ns after every other group.
#
# Each branch of a tap whose group ends after the window is moved to the
# nearest tap of the same root whose group ends well inside it and whose net
# already has a load within reach, so the new wire runs along the channel
# below the banks and not through a gap. A tap takes at most two moved
# branches. Returns the sinks below the moved branches, as a dictionary,
# which the sink step then leaves alone.

proc tap_of {clock iterm} {
    set below NULL
    for {set level 0} {$level < 12} {incr level} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match ${clock}_tap_* [$inst getName]]} {
            return [list [$inst getName] $below]
        }
        set below $inst
        set iterm NULL
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set iterm $candidate
            }
        }
        if {$iterm eq "NULL"} {
            return {}
        }
    }
    return {}
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc rehang_late_branches {clock skew_target derate margin search_radius} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set arrivals [sink_arrivals $clock]
    set earliest [lindex $arrivals 0 0]
    set window [expr {$earliest + $skew_target * $derate}]

    # Latest sink of each tap's group
    set tap_latest [dict create]
    set branch_sinks [dict create]
    foreach entry $arrivals {
        lassign $entry arrival pin
        set found [tap_of $clock [db_iterm $pin]]
        if {$found eq ""} continue
        lassign $found tap branch
        if {$branch ne "NULL"} {
            dict lappend branch_sinks [$branch getName] [get_full_name $pin]
        }
        if {![dict exists $tap_latest $tap] || $arrival > [dict get $tap_latest $tap]} {
            dict set tap_latest $tap $arrival
        }
    }

    # Taps that can take a branch, with their loads' locations
    set targets {}
    dict for {tap latest} $tap_latest {
        if {$latest < $window - $margin} {
            set net [[net_driver_of_inst [$block findInst $tap]] getNet]
            set points {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend points [iterm_location $iterm]
                }
            }
            lappend targets [list $tap $points [clock_root [input_iterm [$block findInst $tap]]]]
        }
    }

    set skip_pins [dict create]
    set taken [dict create]
    set emptied {}
    dict for {tap latest} $tap_latest {
        if {$latest <= $window} continue
        set tap_inst [$block findInst $tap]
        set root [clock_root [input_iterm $tap_inst]]
        set tap_net [[net_driver_of_inst $tap_inst] getNet]
        set moved 0
        foreach iterm [$tap_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set branch [$iterm getInst]
            if {[string match *__diode_* [[$branch getMaster] getName]]} continue
            lassign [iterm_location $iterm] x y
            set best {}
            set best_distance [expr {$search_radius * $dbu}]
            foreach target $targets {
                lassign $target name points target_root
                if {$target_root ne $root} continue
                if {[dict exists $taken $name] && [dict get $taken $name] >= 2} continue
                foreach point $points {
                    lassign $point target_x target_y
                    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
                    if {$distance < $best_distance} {
                        set best $name
                        set best_distance $distance
                    }
                }
            }
            if {$best eq ""} {
                puts [format "skew: %s branch %s of %s (%.3f ns) has no tap within reach" \
                          $clock [$branch getName] $tap $latest]
                continue
            }
            set new_net [[net_driver_of_inst [$block findInst $best]] getNet]
            $iterm disconnect
            $iterm connect $new_net
            dict incr taken $best
            incr moved
            if {[dict exists $branch_sinks [$branch getName]]} {
                foreach pin [dict get $branch_sinks [$branch getName]] {
                    dict set skip_pins $pin 1
                }
            }
            puts [format "skew: %s branch %s from %s (%.3f ns) to %s (%.3f ns), %.0f um" $clock \
                      [$branch getName] $tap $latest $best [dict get $tap_latest $best] \
                      [expr {$best_distance / double($dbu)}]]
        }
        if {$moved > 0} {
            lappend emptied $tap
        }
    }

    set removed {}
    foreach tap $emptied {
        lappend removed {*}[remove_unloaded_buffer [$block findInst $tap]]
    }
    puts "skew: $clock [dict size $taken] taps took branches, [llength $removed] buffers removed ($removed)"
    return $skip_pins
}
