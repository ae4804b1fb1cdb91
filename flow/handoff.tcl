# ----------------------------------------------------------------------------
# handoff.tcl  Abstract, timing models and parasitics for integration
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ============================================================================
# Corner
# ============================================================================

# Corner names and extraction rules
set corner_views {
    ss  ss_100C_1v60  max
    tt  tt_025C_1v80  nom
    ff  ff_n40C_1v95  min
}
set corner $::env(HANDOFF_CORNER)
foreach {key name rules} $corner_views {
    if {$key eq $corner} {
        set corner_name $name
        set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    }
}
if {![info exists corner_name]} {
    error "handoff: HANDOFF_CORNER is $corner, not one of ss, tt, ff"
}

set handoff_dir [file join $project_root build handoff]
if {[info exists ::env(HANDOFF_DIR)] && $::env(HANDOFF_DIR) ne ""} {
    set handoff_dir [file normalize $::env(HANDOFF_DIR)]
}
file mkdir $handoff_dir

read_db [file join $build_dir final 6_final.odb]

# ============================================================================
# Abstract
# ============================================================================

# Written once, ahead of extraction, which can rewrite the routed wires
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $handoff_dir tonopah_src.lef]
}

# ============================================================================
# Timing
# ============================================================================

# One corner a session. With two loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the chip level.
define_corners $corner_name

# Cell and SRAM views
read_liberty [file join $kit_lib_dir sky130_fd_sc_hd__$corner_name.lib]
read_liberty $sram_lib

# Constraints, read before the clocks are propagated, so that the port delays
# count from the clock edge at the port and not from a register's arrival.
# The model's arcs are measured from the ports, and the budgets' mean arrival
# is left to the chip-level run.
read_sdc [file join $project_root constraints tonopah_src_func.sdc]
set_propagated_clock [all_clocks]

# Cut resistance ahead of extraction
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extraction annotates nothing until its SPEF is read back
set spef [file join $handoff_dir tonopah_src_$corner_name.spef]
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
read_spef $spef

# ============================================================================
# Model
# ============================================================================

# write_timing_model leaves out set_timing_derate, so its arcs serve as the
# frame of the model only. Every port arc is measured again below with the
# constraints' derates, and flow/model_derate.py writes it into the views.
set work_dir [file join $handoff_dir arcs]
file mkdir $work_dir
set frame [file join $work_dir tonopah_src_$corner_name.frame.lib]
write_timing_model -library_name tonopah_src_$corner_name -cell_name tonopah_src $frame

# write_timing_model times the outputs at loads of its own, which the
# reduced parasitics keep until the SPEF is read again
read_spef $spef

# Load points of the clock-to-output tables, in the session's units (pF).
# Most tables share the template's points, a few have their own.
set channel [open $frame]
set frame_text [read $channel]
close $channel
set loads {}
foreach {whole points} [regexp -all -inline {index_1\("([^"]+)"\)} $frame_text] {
    lappend loads {*}[split [string map {" " ""} $points] ,]
}
if {[llength $loads] == 0} {
    error "handoff: no load points in $frame"
}

# The constraints' own port load joins them, so that the tables hold the
# delays at that load exactly and not by interpolation
set constraint_loads {}
foreach port [all_outputs] {
    lappend constraint_loads [format %.5f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
}
set constraint_loads [lsort -unique -real $constraint_loads]
set loads [lsort -unique -real [concat $loads $constraint_loads]]

# ============================================================================
# Port arcs with derates
# ============================================================================

# Each path end gives the arc that makes a model's slack equal the block's.
# An input's arc counts from the port to the check, less the capture clock's
# derated arrival, which a latency-free bound (set_max_delay
# -ignore_clock_latency) does not count. An output's counts from the
# launching edge at the clock port.
#
# The constraints' driving cell at an input or clock port delays everything
# behind it by the load of the port's net. A chip-level run times its own
# driver into the pin, so that delay is taken off every arc, and each input
# pin takes the capacitance of its net in the block, wire included.
set arcs_file [file join $work_dir tonopah_src_$corner_name.arcs.tsv]
set arcs [open $arcs_file w]
puts $arcs "direction\tport\tclock_pin\tcheck\tedge\ttransition\tside\tload_pf\tvalue_ns"

proc port_loads {port} {
    set loads {}
    set pins [[sta::get_port_pin $port] connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "input"} {
            lappend loads $pin
        }
    }
    return $loads
}

# Delay of the driving cell and the port's net to one load, in seconds as
# the path ends give them, or nothing where the port has no such arrival (a
# constant, or no hold check). An arrival query can start a new search,
# which frees the path ends of an earlier one, so every delay is read
# ahead of the path ends.
proc drive_delay {load port side transition} {
    set at_load [get_property $load arrival_${side}_$transition]
    set at_port [get_property [sta::get_port_pin $port] arrival_${side}_$transition]
    if {![string is double -strict $at_load] || ![string is double -strict $at_port]
        || abs($at_load) > 1e6 || abs($at_port) > 1e6} {
        return ""
    }
    sta::time_ui_sta [expr {$at_load - $at_port}]
}

proc clock_pin {clock} {
    set sources [[sta::find_clock $clock] sources]
    if {[llength $sources] != 1 || ![$sources is_top_level_port]} {
        error "handoff: clock $clock does not start at one port"
    }
    get_full_name $sources
}

proc load_drive {load side transition} {
    set name [get_full_name $load]
    if {![dict exists $::load_drive $name $side $transition]} {
        error "handoff: no drive delay to $name"
    }
    dict get $::load_drive $name $side $transition
}

proc input_arcs {port transition side} {
    set found [dict create]
    foreach end [find_timing_paths -path_delay $side -${transition}_from $port \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set role [$end check_role]
        if {[$end is_output_delay]} {
            error "handoff: [get_full_name $port] reaches an output through logic alone"
        } elseif {[regexp {setup|recovery} $role]} {
            set check setup
        } elseif {[regexp {hold|removal} $role]} {
            set check hold
        } else {
            error "handoff: [get_full_name $port] reaches a $role check"
        }
        set path [$end path]
        set load [lindex [$path pins] end-1]
        set delay [expr {[$path arrival] - [[$path start_path] arrival] \
                             - [load_drive $load $side $transition]}]
        set margin [$end margin]
        set edge [[$end target_clk_edge] transition]
        if {[$end is_path_delay]} {
            set latency 0.0
        } else {
            set clock_pins [[$end target_clk_path] pins]
            set latency [expr {[$end target_clk_delay] - [load_drive [lindex $clock_pins end-1] \
                                   [expr {$check eq "setup" ? "min" : "max"}] [expr {$edge eq "^" ? "rise" : "fall"}]]}]
        }
        if {$check eq "setup"} {
            set value [expr {$delay + $margin - $latency}]
        } else {
            set value [expr {$latency + $margin - $delay}]
        }
        set key [list [clock_pin [get_name [$end target_clk]]] $check $edge]
        if {![dict exists $found $key] || $value > [dict get $found $key]} {
            dict set found $key $value
        }
    }
    return $found
}

proc output_arcs {port transition side} {
    set found [dict create]
    foreach end [find_timing_paths -path_delay $side -${transition}_to $port \
                     -group_path_count 1000 -endpoint_path_count 8] {
        if {![$end is_output_delay]} {
            continue
        }
        if {[[[[$end path] start_path] pin] is_top_level_port]} {
            error "handoff: [get_full_name $port] is reached from an input through logic alone"
        }
        set tag [[$end path] tag]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } $tag -> clock edge]} {
            error "handoff: unread path tag $tag"
        }
        set edge_transition [expr {$edge eq "^" ? "rise" : "fall"}]
        set launch [[sta::find_clock $clock] time $edge_transition]
        set value [expr {[[$end path] arrival] - $launch \
                             - [dict get $::port_drive [clock_pin $clock] $side $edge_transition]}]
        set key [list [clock_pin $clock] $edge]
        if {![dict exists $found $key]} {
            dict set found $key $value
        } elseif {$side eq "max"} {
            dict set found $key [expr {max($value, [dict get $found $key])}]
        } else {
            dict set found $key [expr {min($value, [dict get $found $key])}]
        }
    }
    return $found
}

# Each input's wire capacitance, loads and drive delay. Where a port's net
# has several loads, the late arcs lose the least of its delays and the
# early arcs the most. A constant port keeps the frame's capacitance.
set pins_file [file join $work_dir tonopah_src_$corner_name.pins.tsv]
set pin_table [open $pins_file w]
puts $pin_table "port\twire_pf\tloads\tdrive_min_rise_ns\tdrive_min_fall_ns\tdrive_max_rise_ns\tdrive_max_fall_ns"
set port_drive [dict create]
set load_drive [dict create]
foreach port [all_inputs] {
    set load_pins [port_loads $port]
    set delays {}
    foreach side {min max} {
        foreach transition {rise fall} {
            set values {}
            foreach load $load_pins {
                set delay [drive_delay $load $port $side $transition]
                if {$delay ne ""} {
                    lappend values $delay
                    dict set load_drive [get_full_name $load] $side $transition $delay
                }
            }
            if {[llength $values] == 0} {
                lappend delays -
                continue
            }
            set delay [expr {$side eq "max" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
            dict set port_drive [get_full_name $port] $side $transition $delay
            lappend delays [format %.5f [expr {$delay * 1e9}]]
        }
    }
    if {[lsearch -not $delays -] < 0} {
        continue
    }
    set wire [[[lindex $load_pins 0] net] wire_capacitance [sta::cmd_scene] max]
    set cells [lmap load $load_pins {string cat [get_name [[$load instance] liberty_cell]] / [get_name [$load liberty_port]]}]
    puts $pin_table [join [list [get_full_name $port] [format %.6f [expr {$wire * 1e12}]] [join $cells ,] {*}$delays] \t]
}
close $pin_table

# Inputs
foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
        continue
    }
    foreach transition {rise fall} {
        foreach side {max min} {
            dict for {key value} [input_arcs $port $transition $side] {
                lassign $key pin check edge
                puts $arcs [format "input\t%s\t%s\t%s\t%s\t%s\t%s\t-\t%.5f" [get_full_name $port] \
                                $pin $check $edge $transition $side [expr {$value * 1e9}]]
            }
        }
    }
}

# Outputs at each load point of the tables. A net's reduced parasitics keep
# the load that they were first timed with, so the SPEF is read again after
# each new load.
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $spef
    foreach port [all_outputs] {
        foreach transition {rise fall} {
            foreach side {max min} {
                dict for {key value} [output_arcs $port $transition $side] {
                    lassign $key pin edge
                    puts $arcs [format "output\t%s\t%s\tdelay\t%s\t%s\t%s\t%s\t%.5f" [get_full_name $port] \
                                    $pin $edge $transition $side $load [expr {$value * 1e9}]]
                }
            }
        }
    }
}
close $arcs

# Late view for setup-type checks, early view for hold-type checks
set late  [file join $handoff_dir tonopah_src_$corner_name.lib]
set early [file join $handoff_dir tonopah_src_${corner_name}_early.lib]
exec python3 [file join $project_root flow model_derate.py] \
    --frame $frame --arcs $arcs_file --pins $pins_file --liberty [file join $kit_lib_dir sky130_fd_sc_hd__$corner_name.lib] \
    --liberty $sram_lib --loads [join $constraint_loads ,] --late $late --early $early \
    >@ stdout 2>@ stderr
