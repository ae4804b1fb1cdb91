# ----------------------------------------------------------------------------
# model_ports.tcl  Port slacks of the timing model at one corner
# ----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow settings.tcl]
source [file join $root tests handoff port_timing.tcl]

proc stop_with {message} {
    puts "model_ports: fail: $message"
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {PORTS_CORNER MODEL_LATE MODEL_EARLY PORTS_SDC PORTS_BLOCK PORTS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop_with "$name is not set"
    }
}
set corner $::env(PORTS_CORNER)
set cell_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach file [list $cell_liberty $::env(MODEL_LATE) $::env(MODEL_EARLY) $::env(PORTS_SDC) $::env(PORTS_BLOCK)] {
    if {![file readable $file]} {
        stop_with "cannot read $file"
    }
}

if {[catch {set references [read_references $::env(PORTS_BLOCK) $corner]} message]} {
    stop_with $message
}

# ============================================================================
# Model in place of the block
# ============================================================================

# The late view serves setup-type checks and the early view hold-type
# checks. The cells give the constraints' driving cell.
if {[catch {
    read_liberty $cell_liberty
    read_liberty -max $::env(MODEL_LATE)
    read_liberty -min $::env(MODEL_EARLY)
} message]} {
    stop_with "tool error: $message"
}
set cell [lindex [get_lib_cells -quiet */tonopah_src] 0]
if {$cell eq ""} {
    stop_with "no cell tonopah_src in $::env(MODEL_LATE)"
}

# A top of the block's ports around one instance
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
        continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
        regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
    }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range $name;"
    lappend connections ".$name\($name\)"
}
set top [file join [file dirname $::env(PORTS_OUT)] model_top_$corner.v]
set channel [open $top w]
puts $channel "module model_top ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  tonopah_src u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

if {[catch {
    read_verilog $top
    link_design model_top
} message]} {
    stop_with "tool error: $message"
}

# ============================================================================
# Port constraints of the block
# ============================================================================

proc same_port {name} {
    return [list $name]
}

if {[catch {apply_block_constraints $::env(PORTS_SDC) $references same_port 1} counts]} {
    stop_with $counts
}
lassign $counts applied internal

# ============================================================================
# Report
# ============================================================================

set out [open $::env(PORTS_OUT) w]
puts $out [join [list corner $corner] \t]
puts $out [join [list constraints $applied $internal] \t]
if {[catch {write_port_slacks $out} message]} {
    stop_with "tool error: $message"
}
close $out
puts "model_ports: $corner pass, $applied constraints applied, $internal internal exceptions left out"
exit 0
