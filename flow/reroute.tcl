# ----------------------------------------------------------------------------
# reroute.tcl  Incremental route of a routed database
# ----------------------------------------------------------------------------

# The trunk's non-default rules come off before any incremental route. With
# them, an antenna repair's global route stopped with GRT-0183 (heap
# underflow) after it had disabled them on five tree nets for congestion. The
# routed trunk wires keep their width and spacing.
proc clear_tree_rules {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
}

# On a database that is already routed, the detailed router can stop with
# DRT-1231 on pins of nets that no edit touched (two reset leaves here). The
# wires of those nets are destroyed and the route is run again. The pins are
# read from the stage's own log, which the flow writes through tee.
proc reroute {report} {
    global route_end_iteration
    set block [ord::get_db_block]
    set log_file $::env(STAGE_LOG)
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        if {![catch {detailed_route -output_drc $report -droute_end_iter $route_end_iteration -verbose 1} message]} {
            return
        }
        if {![string match *DRT-1231* $message]} {
            error $message
        }

        set log [open $log_file]
        set text [read $log]
        close $log
        set destroyed {}
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "reroute: no cell for pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend destroyed [$net getName]
            }
        }
        puts "reroute: attempt $attempt stopped with DRT-1231, wires destroyed on [llength $destroyed] nets: $destroyed"
        if {[llength $destroyed] == 0} {
            error "reroute: DRT-1231 without a pin to free in $log_file"
        }
    }
    error "reroute: detailed route still stops after four attempts"
}
