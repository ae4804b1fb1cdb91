# ----------------------------------------------------------------------------
# port_timing.tcl  Port slacks and port constraints around a model
# ----------------------------------------------------------------------------

# ============================================================================
# Port slacks
# ============================================================================

# One line a port and check: port, direction, check, slack (ns), role and the
# far end of the worst path, or "none" where no constrained path reaches it
proc write_port_slacks {channel} {
    foreach port [get_ports *] {
        set pin [sta::get_port_pin $port]
        if {[sta::is_clock_src $pin]} {
            continue
        }
        set direction [sta::pin_direction $pin]
        if {$direction ni {input output}} {
            continue
        }
        set name [get_full_name $port]
        foreach {side check} {max setup min hold} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -path_delay $side -from $port -group_path_count 1 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -path_delay $side -to $port -group_path_count 1 -endpoint_path_count 1]
            }
            set worst ""
            foreach end $ends {
                if {[$end is_unconstrained]} {
                    continue
                }
                set slack [expr {[$end slack] * 1e9}]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    if {$direction eq "input"} {
                        set far [get_full_name [$end pin]]
                    } else {
                        set far [get_full_name [[[$end path] start_path] pin]]
                    }
                    set worst [list $slack [$end check_role] $far]
                }
            }
            if {$worst eq ""} {
                puts $channel [join [list slack $name $direction $check none - -] \t]
            } else {
                lassign $worst slack role far
                puts $channel [join [list slack $name $direction $check [format %.4f $slack] $role $far] \t]
            }
        }
    }
}

# ============================================================================
# Block constraints around a model
# ============================================================================

# Early and late arrival of each reference pin, from a block session's table
proc read_references {file corner} {
    set references [dict create]
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "corner" && [lindex $fields 1] ne $corner} {
            error "$file is of corner [lindex $fields 1], not $corner"
        }
        if {[lindex $fields 0] eq "reference"} {
            lassign $fields kind clock label early late
            dict set references [string map {\\ {}} $label] [list $early $late]
        }
    }
    close $channel
    if {[dict size $references] == 0} {
        error "no reference arrivals in $file"
    }
    return $references
}

# Applies the constraints that a block session wrote (write_sdc) to a design
# that holds the model. Each block port becomes the ports that port_names
# gives, and a command whose ports all vanish is left out. Budgets with a
# reference pin count from that register's arrival, which stands here as a
# plain delay: the late arrival for -max, the early for -min. Settings of
# named cells and exceptions between internal cells stay with the block, and
# the model, which carries the block's derates, is not derated again.
# Returns the counts of commands applied and of internal ones left out.
proc apply_block_constraints {file references port_names drivers} {
    set channel [open $file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel

    set applied 0
    set internal 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set command [lindex [split $line] 0]
        switch -- $command {
            set_timing_derate {
                # Global derates reach the wires and drivers around the
                # model. Those of named cells stay with the block.
                if {[regexp {get_(lib_cells|cells|pins|nets)} $line]} {
                    incr internal
                    continue
                }
            }
            current_design -
            set_max_transition -
            set_max_fanout -
            set_max_capacitance {
                continue
            }
            set_driving_cell {
                if {!$drivers} {
                    continue
                }
            }
            create_clock -
            set_clock_uncertainty -
            set_propagated_clock -
            set_load -
            set_case_analysis {
            }
            set_input_delay -
            set_output_delay {
                if {[regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command value middle pin rest]} {
                    set pin [string map {\\ {}} $pin]
                    if {![dict exists $references $pin]} {
                        error "no reference arrival for $pin"
                    }
                    lassign [dict get $references $pin] early late
                    if {[regexp { -max( |$)} $middle]} {
                        set sides [list {} $late]
                    } elseif {[regexp { -min( |$)} $middle]} {
                        set sides [list {} $early]
                    } else {
                        set sides [list -max $late -min $early]
                    }
                    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
                    set lines {}
                    foreach {side arrival} $sides {
                        lappend lines "$command [format %.6f [expr {$value + $sign * $arrival}]] $middle $side $rest"
                    }
                    set line [join $lines "\n"]
                } elseif {[string match "*-reference_pin*" $line]} {
                    error "unread line: $line"
                }
            }
            set_max_delay -
            set_min_delay -
            set_false_path -
            set_multicycle_path {
                if {[regexp {get_(pins|cells|nets)} $line]} {
                    incr internal
                    continue
                }
            }
            default {
                error "unread line: $line"
            }
        }

        # Block ports to the design's ports
        set vanished 0
        while {[regexp {\[get_ports \{([^\{\}]*)\}\]} $line whole names]} {
            set mapped {}
            foreach name $names {
                lappend mapped {*}[$port_names $name]
            }
            if {[llength $mapped] == 0} {
                set vanished 1
                break
            }
            set line [string map [list $whole "\[get_ports \{\{[join $mapped "\} \{"]\}\}\]"] $line]
        }
        if {$vanished} {
            continue
        }
        foreach part [split $line "\n"] {
            if {[catch {uplevel #0 $part} message]} {
                error "tool error on '$part': $message"
            }
            incr applied
        }
    }
    foreach side {early late} {
        set_timing_derate -$side 1.0 -cell_delay [get_lib_cells */tonopah_src]
        set_timing_derate -$side 1.0 -cell_check [get_lib_cells */tonopah_src]
    }
    list $applied $internal
}
