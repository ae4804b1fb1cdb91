# ----------------------------------------------------------------------------
# block_ports.tcl  Port slacks of the flat block at one corner
# ----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow settings.tcl]
source [file join $root tests handoff port_timing.tcl]

proc stop_with {message} {
    puts "block_ports: fail: $message"
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {PORTS_CORNER PORTS_DB PORTS_SPEF PORTS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop_with "$name is not set"
    }
}
set corner $::env(PORTS_CORNER)
set cell_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
set constraints  $root/constraints/tonopah_src_func.sdc
foreach file [list $::env(PORTS_DB) $::env(PORTS_SPEF) $cell_liberty $sram_lib $constraints] {
    if {![file readable $file]} {
        stop_with "cannot read $file"
    }
}

# ============================================================================
# Timing as sign-off sets it up
# ============================================================================

# Sign-off's SPEF of the flat layout takes '|' as its divider, because a
# slash belongs to the flat names
proc read_signoff_spef {file} {
    sta::set_path_divider [lindex [exec grep -m 1 {^\*DIVIDER} $file] 1]
    read_spef $file
    sta::set_path_divider /
}

# One corner, as sign-off reads it. The SPEF goes ahead of the constraints,
# whose budgets pick their reference registers by the extracted arrivals,
# and again after them, because a net's reduced model that was timed
# before the constraints' loads keeps the earlier load.
if {[catch {
    read_liberty $cell_liberty
    read_liberty $sram_lib
    read_db $::env(PORTS_DB)
    read_signoff_spef $::env(PORTS_SPEF)
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    read_signoff_spef $::env(PORTS_SPEF)
} message]} {
    stop_with "tool error: $message"
}

# ============================================================================
# Report
# ============================================================================

set out [open $::env(PORTS_OUT) w]
puts $out [join [list corner $corner] \t]

# Reference pin of each clock's budgets, with its early and late arrival. A
# budget's -max delay counts from the late arrival and its -min from the early.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set times {}
    foreach side {min max} {
        set found [::clock_arrival::edges $vertex rise $side]
        set time ""
        dict for {edge value} $found {
            if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
                set time $value
            }
        }
        if {$time eq ""} {
            stop_with "no $side arrival of $clock at $label"
        }
        lappend times [format %.4f [expr {$time * 1e9}]]
    }
    puts $out [join [list reference $clock $label {*}$times] \t]
}

if {[catch {write_port_slacks $out} message]} {
    stop_with "tool error: $message"
}
close $out

# Constraints as read, for the session that loads the model in place of the
# block
if {[info exists ::env(PORTS_SDC_OUT)] && $::env(PORTS_SDC_OUT) ne ""} {
    write_sdc -digits 6 $::env(PORTS_SDC_OUT)
}
puts "block_ports: $corner pass"
exit 0
