# ----------------------------------------------------------------------------
# chip_readback.tcl  Two hand-off views in a chip-level run
# ----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow settings.tcl]
source [file join $root tests handoff port_timing.tcl]

proc stop_with {message} {
    puts "readback: fail: $message"
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {READBACK_CORNER READBACK_VIEWS READBACK_BLOCK READBACK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop_with "$name is not set"
    }
}
set corner $::env(READBACK_CORNER)
set views  $::env(READBACK_VIEWS)
set block_table $::env(READBACK_BLOCK)
set block_constraints [file rootname $block_table].sdc
set abstract [file join $views tonopah_src.lef]
set late     [file join $views tonopah_src_$corner.lib]
set early    [file join $views tonopah_src_${corner}_early.lib]
set cell_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach file [list $tech_lef $cell_lef $abstract $cell_liberty $late $early $block_table $block_constraints] {
    if {![file readable $file]} {
        stop_with "cannot read $file"
    }
}
if {[catch {set references [read_references $block_table $corner]} message]} {
    stop_with $message
}

# ============================================================================
# Chip
# ============================================================================

# Each channel has chip ports of its own, and each clock is one clock with
# a port for each channel. The ring enters channel 0, leaves it for channel
# 1 and leaves the chip from channel 1.
set chained {ring_out_data ring_in_data ring_out_frame ring_in_frame}

if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $abstract
    define_corners $corner
    read_liberty $cell_liberty
    read_liberty -max $late
    read_liberty -min $early
} message]} {
    stop_with "tool error: $message"
}
set cell [lindex [get_lib_cells -quiet */tonopah_src] 0]
if {$cell eq ""} {
    stop_with "no cell tonopah_src in $late"
}

set chip_ports {}
set declarations {}
set wires {}
set instances {}
foreach channel {0 1} {
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        set name [get_name $port]
        set direction [get_property $port direction]
        set range ""
        if {[$port is_bus]} {
            regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
        }
        if {$name in {ring_in_data ring_in_frame} && $channel == 1} {
            set net [string map {ring_in ring_link} $name]
        } elseif {$name in {ring_out_data ring_out_frame} && $channel == 0} {
            set net [string map {ring_out ring_link} $name]
            lappend wires "  wire $net;"
        } elseif {$name in $chained} {
            set net $name
            lappend chip_ports $net
            lappend declarations "  $direction $range $net;"
        } else {
            set net channel${channel}_$name
            lappend chip_ports $net
            lappend declarations "  $direction $range $net;"
        }
        lappend connections ".$name\($net\)"
    }
    lappend instances "  tonopah_src u_channel_$channel ([join $connections {, }]);"
}

set work [file dirname $::env(READBACK_OUT)]
set netlist [file join $work chip_$corner.v]
set stream [open $netlist w]
puts $stream "module readback_chip ([join $chip_ports {, }]);"
puts $stream [join $declarations "\n"]
puts $stream [join $wires "\n"]
puts $stream [join $instances "\n"]
puts $stream "endmodule"
close $stream

if {[catch {
    read_verilog $netlist
    link_design readback_chip
} message]} {
    stop_with "tool error: $message"
}

# ============================================================================
# Constraints
# ============================================================================

# Each neighbor stands at a chip port, with the hand-off constraints' clocks,
# budgets, driving cells, loads and OCV. Its clock arrives at the block's mean
# arrival, late for -max and early for -min budgets.
proc chip_port_names {name} {
    global chained
    if {$name in $chained} {
        return [list $name]
    }
    return [list channel0_$name channel1_$name]
}

if {[catch {apply_block_constraints $block_constraints $references chip_port_names 1} counts]} {
    stop_with $counts
}
lassign $counts applied internal

# ============================================================================
# Report
# ============================================================================

set out [open $::env(READBACK_OUT) w]
puts $out [join [list corner $corner] \t]
if {[catch {
    write_port_slacks $out

    # The ring link between the channels, timed by the two models alone
    foreach {side check} {max setup min hold} {
        foreach net {ring_link_data ring_link_frame} {
            set ends [find_timing_paths -path_delay $side -through [get_nets $net] -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] == 0} {
                error "no $check path through $net"
            }
            puts $out [join [list link $net $check [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]]] \t]
        }
    }
} message]} {
    stop_with "tool error: $message"
}
close $out
puts "readback: $corner pass, $applied constraints applied, $internal internal exceptions left out"
exit 0
