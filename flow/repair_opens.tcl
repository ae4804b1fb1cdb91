# ----------------------------------------------------------------------------
# repair_opens.tcl  Route again the nets that the repairs left open
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set ::clock_tree_built 1
open_stage [file join $build_dir eco.odb]
set_propagated_clock [all_clocks]
keep_read_nets
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# ============================================================================
# Connected pieces of a net
# ============================================================================

# Each wire segment, each via and each pin is a node, and two nodes join
# where boxes of theirs on one layer touch. A net is open when its pins fall
# in more than one piece.
proc node_root {parents node} {
    upvar $parents parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

proc pin_boxes {iterm} {
    set inst [$iterm getInst]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lappend boxes [list [$layer getName] [placed_box $inst $box]]
        }
    }
    return $boxes
}

proc port_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    return $boxes
}

proc wire_nodes {net} {
    set nodes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set x [$point getX]
                set y [$point getY]
                set boxes {}
                foreach box [[$shape getTechVia] getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [list \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
                }
                lappend nodes $boxes
            } else {
                lappend nodes [list [list [[$shape getTechLayer] getName] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
            }
        }
    }
    return $nodes
}

proc net_pieces {net} {
    set terminals {}
    foreach iterm [$net getITerms] {
        lappend terminals [pin_boxes $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend terminals [port_boxes $bterm]
    }
    if {[llength $terminals] < 2} {
        return 1
    }
    if {[$net getWire] eq "NULL"} {
        return [llength $terminals]
    }
    set nodes [concat $terminals [wire_nodes $net]]
    set count [llength $nodes]
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set joined 0
            foreach a [lindex $nodes $i] {
                lassign $a layer_a box_a
                foreach b [lindex $nodes $j] {
                    lassign $b layer_b box_b
                    if {$layer_a eq $layer_b && [boxes_touch $box_a $box_b]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} break
            }
            if {$joined} {
                set root_i [node_root parent $i]
                set root_j [node_root parent $j]
                if {$root_i != $root_j} {
                    set parent($root_i) $root_j
                }
            }
        }
    }
    set roots {}
    for {set i 0} {$i < [llength $terminals]} {incr i} {
        lappend roots [node_root parent $i]
    }
    return [llength [lsort -unique $roots]]
}

proc open_nets {} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pieces [net_pieces $net]
        if {$pieces > 1} {
            lappend open [list [$net getName] $pieces]
        }
    }
    return $open
}

# ============================================================================
# Repair
# ============================================================================

set open [open_nets]
puts "repair_opens: [llength $open] open nets before the repair: $open"

if {[llength $open] > 0} {
    clear_tree_rules
    global_route -start_incremental
    foreach entry $open {
        set net [$block findNet [lindex $entry 0]]
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion
    set route_report [file join $build_dir repair_opens_drc.rpt]
    reroute $route_report
    set open [open_nets]
    puts "repair_opens: [llength $open] open nets after the repair: $open"
    if {[llength $open] > 0} {
        error "repair_opens: nets are still open"
    }
}

if {![design_is_routed]} {
    error "repair_opens: nets are left unrouted"
}
save_stage repair_opens
