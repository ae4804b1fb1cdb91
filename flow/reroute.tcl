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

# ============================================================================
# Pins split by a gcell line
# ============================================================================

# Box of a master's shape on the die, for the orientations of row cells
proc placed_box {inst box} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch [$inst getOrient] {
        R0   { }
        MX   { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY   { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        default { error "reroute: [$inst getName] has orientation [$inst getOrient]" }
    }
    return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

# Segments and via enclosures of a routed net, as boxes by layer name
proc wire_boxes {net} {
    set boxes [dict create]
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
                foreach box [[$shape getTechVia] getBoxes] {
                    dict lappend boxes [[$box getTechLayer] getName] [list \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                dict lappend boxes [[$shape getTechLayer] getName] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

# Indices of the gcells that the span from low to high covers
proc gcell_span {lines low high} {
    set first [lsearch -sorted -integer -bisect $lines $low]
    set last  [lsearch -sorted -integer -bisect $lines [expr {$high - 1}]]
    set span {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend span $i
    }
    return $span
}

proc boxes_touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# A detailed route started on a routed database stops with DRT-1231 where a
# net's wire touches a part of a pin that lies in a gcell holding none of the
# pin's access points. Here that is the met1 strap of the sdfrtp RESET_B pin,
# whose east end crosses a gcell line by 55 nm when the cell stands 22 sites
# west of that line, with the reset wire leaving eastward along the strap.
# The wires of such nets are destroyed ahead of the route, which connects
# them again from their kept guides. Access points are read from the
# database, as the last detailed route chose them.
proc destroy_split_pin_wires {} {
    set block  [ord::get_db_block]
    set tech   [[ord::get_db] getTech]
    set grid   [$block getGCellGrid]
    set die    [$block getDieArea]
    set x_lines [concat [$grid getGridX] [$die xMax]]
    set y_lines [concat [$grid getGridY] [$die yMax]]

    # Routing layers of the signal nets
    set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    set top    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    set routing_layers {}
    set inside 0
    foreach layer [$tech getLayers] {
        if {[$layer getName] eq $bottom} {
            set inside 1
        }
        if {$inside && [$layer getType] eq "ROUTING"} {
            lappend routing_layers [$layer getName]
        }
        if {[$layer getName] eq $top} {
            break
        }
    }

    set destroyed {}
    set split_pins 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue

            # Pin boxes on routing layers, and the gcells that they cover
            set pin_boxes {}
            set pin_cells {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ni $routing_layers} continue
                    set placed [placed_box $inst $box]
                    lassign $placed x0 y0 x1 y1
                    set columns [gcell_span $x_lines $x0 $x1]
                    set rows    [gcell_span $y_lines $y0 $y1]
                    lappend pin_boxes [list [$layer getName] $placed $columns $rows]
                    foreach column $columns {
                        foreach row $rows {
                            lappend pin_cells "$column,$row"
                        }
                    }
                }
            }
            if {[llength [lsort -unique $pin_cells]] < 2} continue
            incr split_pins

            # Gcells that hold an access point
            lassign [$inst getLocation] origin_x origin_y
            set access_cells {}
            foreach point [$iterm getPrefAccessPoints] {
                lassign [$point getPoint] x y
                lappend access_cells "[lsearch -sorted -integer -bisect $x_lines [expr {$origin_x + $x}]],[lsearch -sorted -integer -bisect $y_lines [expr {$origin_y + $y}]]"
            }

            # A part without access point that the net's wire touches
            set wires [wire_boxes $net]
            set touched 0
            foreach pin_box $pin_boxes {
                lassign $pin_box layer placed columns rows
                if {![dict exists $wires $layer]} continue
                lassign $placed x0 y0 x1 y1
                foreach column $columns {
                    foreach row $rows {
                        if {"$column,$row" in $access_cells} continue
                        set part [list \
                            [expr {max($x0, [lindex $x_lines $column])}] \
                            [expr {max($y0, [lindex $y_lines $row])}] \
                            [expr {min($x1, [lindex $x_lines [expr {$column + 1}]])}] \
                            [expr {min($y1, [lindex $y_lines [expr {$row + 1}]])}]]
                        foreach wire_box [dict get $wires $layer] {
                            if {[boxes_touch $part $wire_box]} {
                                set touched 1
                                break
                            }
                        }
                        if {$touched} break
                    }
                    if {$touched} break
                }
                if {$touched} break
            }
            if {$touched} {
                puts "reroute: [$iterm getName] is split by a gcell line, wires of [$net getName] destroyed"
                odb::dbWire_destroy [$net getWire]
                lappend destroyed [$net getName]
            }
        }
    }
    puts "reroute: $split_pins pins split by a gcell line, wires destroyed on [llength $destroyed] nets"
    return $destroyed
}

# ============================================================================
# Detailed route
# ============================================================================

# Should the route still stop with DRT-1231, the wires of the nets that it
# names are destroyed and the route is run again. The pins are read from the
# stage's own log, which the flow writes through tee.
proc reroute {report} {
    global route_end_iteration
    set block [ord::get_db_block]
    set log_file $::env(STAGE_LOG)
    destroy_split_pin_wires
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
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
    error "reroute: detailed route still stops after three attempts"
}

# ============================================================================
# Antenna rounds
# ============================================================================

# Each round reroutes only the nets that gained a diode. The placed cells are
# locked while the diodes are legalized, so that no routed cell moves.
proc repair_antenna_rounds {rounds route_report} {
    set block [ord::get_db_block]
    set round 0
    while {[check_antennas] && $round < $rounds} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        repair_antennas
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }

        reroute $route_report
        incr round
    }
}
