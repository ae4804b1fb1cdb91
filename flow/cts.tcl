# ----------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ============================================================================
# Settings
# ============================================================================

set clock_buffer     sky130_fd_sc_hd__clkbuf_16
set clock_inverter   sky130_fd_sc_hd__clkinv_16
set clock_tree_root  sky130_fd_sc_hd__clkbuf_16
set clock_tree_cells {sky130_fd_sc_hd__clkbuf_16}

# Stand-ins while the tree is built, and delay buffers after it. The tree
# builder leaves alone a net that one of its own cells drives, so this cell
# stays out of its list.
set stand_in_cell    sky130_fd_sc_hd__clkbuf_8

# Columns of sinks in each domain, taps for each column and columns on each
# spine inverter. A domain without columns gets the tree builder's tree.
set clock_trunks {
    clk_sample  8  2  1
    clk_out     0  0  0
    clk_ring    0  0  0
}

# Longest feed segment from the clock port to a root gate at the centre (um)
set feed_segment     750.0

# Each column's spine and taps run on a line of its own, two gcells from the
# next, since eight double-width spines on one line overflowed met3 at the
# centre of the bank channel (um)
set trunk_line_pitch 13.8

# Most loads on each leaf, branch and tap of a column, and the largest
# estimated load of pins and wire (fF). A clkbuf_16 leaf drives 90 fF with
# 110 ps of slew at tt.
set leaf_sinks       20
set leaf_load        90.0
set branch_leaves    8
set branch_load      150.0
set tap_branches     8
set tap_load         300.0

# Clock wire capacitance of the kit's wire model on met3 (fF/um)
set clock_wire_cap   0.215

# A tap whose branches lie behind a bank row stands on its line this far
# outside a halo's side, in the middle of the 40 um between two neighbouring
# halos (um)
set opening_offset   20.0

# Leaf clusters of the tree builder, where it builds (sinks, um). Twenty
# sinks spread over a 90 um box load a leaf with about 140 fF and 154 ps of
# slew at tt, so the diameter is held to 60 um.
set cluster_size     20
set cluster_diameter 60

# Free-running sinks further apart than this form groups of their own (um)
set free_distance    200.0

# Columns whose sinks arrive this much before the latest column's on
# average, and leaf nets that arrive this much before a domain's latest, get
# one buffer more (ns)
set spine_spread     0.15
set leaf_spread      0.3

open_stage [file join $build_dir placed.odb]

# Padding keeps conb_1 from abutting cells beside which it breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ============================================================================
# Clock objects
# ============================================================================

proc pin_location {pin} {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc input_pins {net_name} {
    get_pins -of_objects [get_nets $net_name] -filter "direction == input"
}

proc output_net {instance} {
    get_full_name [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
}

proc pin_box {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_location $pin] x y
        lappend xs $x
        lappend ys $y
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc pin_centroid {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# The root clock gate is the one integrated clock gate on the port's net
proc root_gate {net_name} {
    set gates {}
    foreach pin [input_pins $net_name] {
        set instance [get_cells -of_objects $pin]
        if {[string match *dlclkp* [get_property $instance ref_name]]} {
            lappend gates $instance
        }
    }
    if {[llength $gates] != 1} {
        error "cts: $net_name drives [llength $gates] clock gates, not one"
    }
    lindex $gates 0
}

proc move_instance {instance x y} {
    set db_instance [sta::sta_to_db_inst $instance]
    $db_instance setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $db_instance setPlacementStatus PLACED
}

# ============================================================================
# Groups of sinks
# ============================================================================

# Pins sorted along one axis and cut into parts of equal count
proc split_pins {pins axis parts} {
    set keyed {}
    foreach pin $pins {
        lappend keyed [list [lindex [pin_location $pin] $axis] $pin]
    }
    set sorted {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set groups {}
    set count [llength $sorted]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        if {$last >= $first} {
            lappend groups [lrange $sorted $first $last]
        }
    }
    return $groups
}

# Pins joined into one group wherever two lie within the distance
proc nearby_groups {pins distance} {
    set locations {}
    set labels {}
    foreach pin $pins {
        lappend locations [pin_location $pin]
        lappend labels [llength $labels]
    }
    set count [llength $pins]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $locations $i] x_i y_i
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $locations $j] x_j y_j
            set from [lindex $labels $j]
            set to [lindex $labels $i]
            if {$from != $to && abs($x_i - $x_j) + abs($y_i - $y_j) <= $distance} {
                set labels [lmap label $labels {expr {$label == $from ? $to : $label}}]
            }
        }
    }
    set groups {}
    foreach pin $pins label $labels {
        dict lappend groups $label $pin
    }
    dict values $groups
}

# ============================================================================
# Bank halos
# ============================================================================

# Macro boxes with their halos (um). The banks block met1 to met4, so a clock
# net that must pass one is routed round it.
proc halo_boxes {} {
    global bank_halo
    set boxes {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        set box [$instance getBBox]
        lappend boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $bank_halo}] \
                           [expr {[ord::dbu_to_microns [$box yMin]] - $bank_halo}] \
                           [expr {[ord::dbu_to_microns [$box xMax]] + $bank_halo}] \
                           [expr {[ord::dbu_to_microns [$box yMax]] + $bank_halo}]]
    }
    return $boxes
}

# A point inside a halo moves out across the nearest edge. An SRAM clock pin
# lies on its bank's edge and is reached from the channel beside it.
proc outside_halos {x y} {
    global halos
    foreach box $halos {
        lassign $box x_min y_min x_max y_max
        if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
        set nearest [lindex [lsort -real -index 0 [list \
            [list [expr {$x - $x_min}] [expr {$x_min - 0.01}] $y] \
            [list [expr {$x_max - $x}] [expr {$x_max + 0.01}] $y] \
            [list [expr {$y - $y_min}] $x [expr {$y_min - 0.01}]] \
            [list [expr {$y_max - $y}] $x [expr {$y_max + 0.01}]]]] 0]
        return [lrange $nearest 1 2]
    }
    list $x $y
}

# The core is cut into bands at every halo's lower and upper edge, and each
# band into runs between the halos that span it. Each such zone is a
# rectangle clear of halos, so a net whose driver and loads share a zone
# routes at its Manhattan length.
proc zone {x y} {
    global halos
    lassign [outside_halos $x $y] x y
    set band 0
    set run 0
    foreach box $halos {
        lassign $box x_min y_min x_max y_max
        incr band [expr {($y >= $y_min) + ($y >= $y_max)}]
        if {$y > $y_min && $y < $y_max && $x >= $x_max} {
            incr run
        }
    }
    return $band/$run
}

proc zone_groups {pins} {
    set groups {}
    foreach pin $pins {
        dict lappend groups [zone {*}[pin_location $pin]] $pin
    }
    dict values $groups
}

# A vertical wire at x between the two heights passes no halo
proc clear_drop {x y_from y_to} {
    global halos
    set low [expr {min($y_from, $y_to)}]
    set high [expr {max($y_from, $y_to)}]
    foreach box $halos {
        lassign $box x_min y_min x_max y_max
        if {$x > $x_min && $x < $x_max && $y_min < $high && $y_max > $low} {
            return 0
        }
    }
    return 1
}

# Where a tap on the line reaches a branch. The branch drops straight from
# the line unless a bank row stands between, and otherwise from the opening
# beside a halo nearest to it with a clear drop. Returns that opening's x, or
# nothing for a straight drop. The nearest opening spreads the drops over
# both sides of a bank. The 40 um between two halos holds only a few clock
# drops, and when a column's drops were all sent through one of them, a tap
# net was routed round the bank.
proc tap_opening {x y line_y} {
    global halos opening_offset
    lassign [outside_halos $x $y] x y
    if {[clear_drop $x $line_y $y]} {
        return {}
    }
    set openings {}
    foreach box $halos {
        lassign $box x_min y_min x_max y_max
        foreach opening [list [expr {$x_min - $opening_offset}] [expr {$x_max + $opening_offset}]] {
            lappend openings [list [expr {abs($opening - $x)}] $opening]
        }
    }
    foreach entry [lsort -real -index 0 $openings] {
        set opening [lindex $entry 1]
        if {[clear_drop $opening $line_y $y]} {
            return $opening
        }
    }
    error "cts: no clear drop from the line at $line_y um to ($x, $y)"
}

# ============================================================================
# Leaves and branches
# ============================================================================

# Located pins {x y pin capacitance} cut in two across their longer side,
# again and again, into parts of nearly equal count. No part has more pins
# than the given count, or more than the given load of pins and wire. The
# wire is estimated as 0.8 times the root of pin count times box area, plus
# half the box's perimeter, and the box takes in the driver where one is
# given.
proc bisect {located size load {driver {}}} {
    global clock_wire_cap
    set count [llength $located]
    set xs [concat [lmap entry $located {lindex $entry 0}] [lindex $driver 0]]
    set ys [concat [lmap entry $located {lindex $entry 1}] [lindex $driver 1]]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [expr {0.8 * sqrt($count * $width * $height) + 0.5 * ($width + $height)}]
    set total [expr {[tcl::mathop::+ {*}[lmap entry $located {lindex $entry 3}]] + $clock_wire_cap * $wire}]
    if {$count == 1 || ($count <= $size && $total <= $load)} {
        return [list [lmap entry $located {lindex $entry 2}]]
    }
    set parts [expr {max(2, int(ceil($count / double($size))))}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $located]
    set cut [expr {int(round($count * ($parts / 2) / double($parts)))}]
    concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size $load $driver] \
        [bisect [lrange $sorted $cut end] $size $load $driver]
}

# Input capacitance of a pin at the slow corner (fF)
proc pin_capacitance {pin} {
    global pin_capacitances
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists pin_capacitances($key)]} {
        set pin_capacitances($key) [expr {1000.0 * [get_property [lindex [get_lib_pins */$key] 0] capacitance]}]
    }
    return $pin_capacitances($key)
}

proc locate {pins} {
    lmap pin $pins {concat [pin_location $pin] [list $pin [pin_capacitance $pin]]}
}

# Leaf buffers for the sinks below one tap, and branch buffers for the
# leaves, each placed at the centroid of its loads. Leaves and branches are
# cut within one zone, so neither net passes a bank. Returns the branch
# buffers' input pins.
proc branches {clock pins} {
    global clock_buffer leaf_sinks leaf_load branch_leaves branch_load
    set inputs {}
    foreach zone_pins [zone_groups $pins] {
        set leaf_inputs {}
        foreach leaf_pins [bisect [locate $zone_pins] $leaf_sinks $leaf_load] {
            set leaf [insert_buffer -buffer_cell $clock_buffer -load_pins $leaf_pins -location [pin_centroid $leaf_pins] \
                          -buffer_name ${clock}_leaf -net_name ${clock}_leaf]
            lappend leaf_inputs [input_pin $leaf]
        }
        foreach branch_pins [bisect [locate $leaf_inputs] $branch_leaves $branch_load] {
            set branch [insert_buffer -buffer_cell $clock_buffer -load_pins $branch_pins -location [pin_centroid $branch_pins] \
                            -buffer_name ${clock}_branch -net_name ${clock}_branch]
            lappend inputs [input_pin $branch]
        }
    }
    return $inputs
}

# ============================================================================
# Trunk of one domain
# ============================================================================

# A stand-in buffer drives each group of sinks while the tree builder runs,
# since the builder leaves alone a net that one of its own cells drives
proc group_driver {net pins location name} {
    global stand_in_cell
    set driver [insert_buffer -buffer_cell $stand_in_cell -net $net -load_pins $pins \
                    -location $location -buffer_name $name -net_name $name]
    list $driver [output_net $driver]
}

# A trunk cell (buffer or inverter) that takes over the given loads of a net.
# insert_buffer takes no inverter, so the cell is made in the database. Its
# output net is named apart from the instance, since a SPEF node whose net
# shares an instance's name is read as a pin.
proc trunk_cell {master net loads location name} {
    set block [ord::get_db_block]
    set db_master [[ord::get_db] findMaster $master]
    set input [$block findNet $net]
    set instance [odb::dbInst_create $block $db_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach pin $loads {
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        $iterm disconnect
        $iterm connect $output
    }
    foreach iterm [$instance getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        $iterm connect [expr {[$iterm isInputSignal] ? $input : $output}]
    }
    lassign $location x y
    $instance setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $instance setPlacementStatus PLACED
    list [get_cells $name] ${name}_out
}

proc input_pin {instance} {
    get_pins -of_objects $instance -filter "direction == input"
}

# A domain with columns has its root gate at the centre of its sinks. An
# even number of inverters feeds the gate from the clock port, one for each
# feed segment, and the free-running sinks (controller, reset synchronizer)
# branch off beside the gate at the end of the shared feed.
#
# Below the gate a root buffer for each half drives one spine inverter for
# each column. The spine inverters stand at the centre and drive their
# column's taps, inverters on the centre line, each of which drives the
# branch buffers of its part of the column. The register and SRAM clock pins
# of a column are cut into leaves and branches by load.
#
# A domain without columns keeps its gate beside the port, and the tree
# builder's tree starts at the gate. The free-running sinks of every domain
# get the builder's trees, set to the middle of the registers' arrivals
# after the tree.
proc build_domain {clock columns column_taps spine_columns} {
    global clock_buffer clock_inverter feed_segment free_distance tap_branches tap_load trunk_line_pitch

    set port [get_full_name [get_property [get_clocks $clock] sources]]
    set gate [root_gate $port]
    set gated_net [output_net $gate]
    set registers [input_pins $gated_net]
    set free_pins {}
    foreach pin [input_pins $port] {
        if {[get_cells -of_objects $pin] ne $gate} {
            lappend free_pins $pin
        }
    }

    # Port location, inside the core
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pin_box [[$block findBTerm $port] getBBox]
    set port_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set port_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set port_x [expr {min(max($port_x, [ord::dbu_to_microns [$core xMin]] + 10.0), [ord::dbu_to_microns [$core xMax]] - 20.0)}]
    set port_y [expr {min(max($port_y, [ord::dbu_to_microns [$core yMin]] + 10.0), [ord::dbu_to_microns [$core yMax]] - 10.0)}]

    # Without columns the gate stays at the port and the builder's tree
    # starts at the gate
    if {$columns == 0} {
        move_instance $gate $port_x $port_y
        lassign [group_driver $port $free_pins [list $port_x $port_y] ${clock}_free] free_driver free_net
        lassign [group_driver $gated_net $registers [pin_centroid $registers] ${clock}_group] driver net
        return [list [list $free_net $net] [list $driver] $registers \
                    [list [list $free_driver $free_pins $port_x $port_y]] {}]
    }

    # Root gate at the centre of the domain's sinks
    lassign [pin_box $registers] x_min y_min x_max y_max
    set centre_x [expr {($x_min + $x_max) / 2.0}]
    set centre_y [expr {($y_min + $y_max) / 2.0}]
    move_instance $gate $centre_x $centre_y

    # Feed inverters from the port to the gate
    set distance [expr {abs($centre_x - $port_x) + abs($centre_y - $port_y)}]
    set count [expr {2 * int(ceil($distance / $feed_segment / 2.0))}]
    set feed_loads [input_pins $port]
    set feed $port
    set trunk_nets {}
    for {set i 0} {$i < $count} {incr i} {
        set x [expr {$port_x + ($centre_x - $port_x) * $i / $count}]
        set y [expr {$port_y + ($centre_y - $port_y) * $i / $count}]
        lassign [trunk_cell $clock_inverter $feed $feed_loads [list $x $y] ${clock}_feed_$i] cell feed
        lappend trunk_nets $feed
    }

    # Free-running groups beside the gate
    set free_location [list [expr {$centre_x - 10.0}] $centre_y]
    set tree_nets {}
    set balanced {}
    foreach pins [nearby_groups $free_pins $free_distance] {
        lassign [group_driver $feed $pins $free_location ${clock}_free] free_driver free_net
        lappend tree_nets $free_net
        lappend balanced [concat $free_driver [list $pins] $free_location]
    }

    # Sinks in columns of equal count, each column in a lower and an upper
    # part, and each part with as many taps on the column's line as its load
    # needs. The SRAM clock pins join the register leaves around them.
    # Branches behind a bank row get taps of their own at the opening beside
    # the bank, so that the tap net drops through it at its Manhattan length.
    set spine_loads {}
    set tap 0
    set column 0
    foreach column_pins [split_pins $registers 0 $columns] {
        set tap_x [lindex [pin_centroid $column_pins] 0]
        set line_y [expr {$centre_y + ($column - ($columns - 1) / 2.0) * $trunk_line_pitch}]
        set column_loads {}
        foreach half_pins [split_pins $column_pins 1 $column_taps] {
            set openings [dict create $tap_x {}]
            foreach branch [locate [branches $clock $half_pins]] {
                set opening [tap_opening {*}[lrange $branch 0 1] $line_y]
                if {$opening eq ""} {
                    set opening $tap_x
                }
                dict lappend openings $opening $branch
            }
            dict for {x opening_branches} $openings {
                if {[llength $opening_branches] == 0} continue
                foreach tap_loads [bisect $opening_branches $tap_branches $tap_load [list $x $line_y]] {
                    lassign [trunk_cell $clock_inverter $gated_net $tap_loads [list $x $line_y] ${clock}_tap_$tap] cell net
                    lappend column_loads [input_pin $cell]
                    incr tap
                }
            }
        }
        lappend spine_loads [list [expr {abs($tap_x - $centre_x)}] $tap_x $column_loads $column_pins $line_y]
        incr column
    }

    # Spine inverters at the centre
    set root_loads {west {} east {}}
    set spines {}
    foreach side {west east} {
        set columns_out {}
        foreach entry [lsort -real -index 0 $spine_loads] {
            if {([lindex $entry 1] < $centre_x) == ($side eq "west")} {
                lappend columns_out $entry
            }
        }
        for {set first 0} {$first < [llength $columns_out]} {incr first $spine_columns} {
            set entries [lrange $columns_out $first [expr {$first + $spine_columns - 1}]]
            set loads [concat {*}[lmap entry $entries {lindex $entry 2}]]
            set x [expr {$centre_x + ($side eq "west" ? -20.0 : 20.0)}]
            set y [lindex $entries 0 4]
            lassign [trunk_cell $clock_inverter $gated_net $loads [list $x $y] ${clock}_spine_[llength $spines]] cell net
            dict lappend root_loads $side [input_pin $cell]
            lappend trunk_nets $net
            lappend spines [list $cell [concat {*}[lmap entry $entries {lindex $entry 3}]]]
        }
    }

    # A root buffer for each half beside the gate
    dict for {side loads} $root_loads {
        if {[llength $loads] == 0} continue
        set x [expr {$centre_x + ($side eq "west" ? -5.0 : 5.0)}]
        lassign [trunk_cell $clock_buffer $gated_net $loads [list $x $centre_y] ${clock}_root_$side] cell net
        lappend trunk_nets $net
    }

    # Feed, root and spine nets are routed at double width and spacing. Tap
    # nets drop across the lower banks' read-data edge, whose gcells have no
    # spare vertical track, and with the rule the global router spent a round
    # on each tap net to drop it there.
    foreach net $trunk_nets {
        assign_ndr -ndr clock_trunk -net $net
    }

    return [list $tree_nets {} $registers $balanced $spines]
}

# A register group's stand-in leaves once the tree is built
proc remove_stand_in {driver} {
    set instance [sta::sta_to_db_inst $driver]
    set input [[$instance findITerm A] getNet]
    set output [[$instance findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {$iterm ne [$instance findITerm X]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $instance
    odb::dbNet_destroy $output
}

# ============================================================================
# Early columns and leaves
# ============================================================================

# The inner columns' spines drive shorter wires than the outer ones. A
# column whose sinks arrive early on average gets one buffer ahead of its
# spine inverter, in place of one on each of its leaves.
proc lift_early_spines {domain_spines} {
    global clock_buffer spine_spread
    estimate_parasitics -placement
    foreach {clock spines} $domain_spines {
        if {[llength $spines] == 0} continue
        set means [lmap spine $spines {mean [arrivals [lindex $spine 1]]}]
        set latest [tcl::mathfunc::max {*}$means]
        set lifted 0
        foreach spine $spines spine_mean $means {
            if {$latest - $spine_mean > $spine_spread} {
                set input [input_pin [lindex $spine 0]]
                insert_buffer -buffer_cell $clock_buffer -load_pins $input -location [pin_location $input] \
                    -buffer_name ${clock}_spine_delay -net_name ${clock}_spine_delay
                incr lifted
            }
        }
        puts "cts: $clock [llength $spines] spines, $lifted lifted by one buffer"
    }
}

# Leaf nets load their buffers unevenly, and an SRAM clock pin may have a
# leaf buffer of its own. Every net
# of register or SRAM clock pins that arrives more than the allowed spread
# before the domain's latest gets one buffer more ahead of those pins, as
# strong as a leaf buffer so that their slew holds. A second pass catches
# the nets that one buffer did not lift far enough.
proc lift_early_leaves {domains} {
    global clock_buffer leaf_spread
    for {set pass 1} {$pass <= 2} {incr pass} {
        estimate_parasitics -placement
        foreach {clock registers balanced} $domains {
            set leaves {}
            foreach pin $registers {
                dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
            }
            set latest [tcl::mathfunc::max {*}[arrivals $registers]]
            set lifted 0
            dict for {net pins} $leaves {
                if {$latest - [mean [arrivals $pins]] > $leaf_spread} {
                    insert_buffer -buffer_cell $clock_buffer -load_pins $pins \
                        -location [pin_centroid $pins] -buffer_name ${clock}_lift -net_name ${clock}_lift
                    incr lifted
                }
            }
            puts "cts: $clock pass $pass, [dict size $leaves] leaf nets, $lifted lifted by one buffer"
        }
    }
}

# ============================================================================
# Balance of the free-running groups
# ============================================================================

proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        lappend values [get_property $pin arrival_max_rise]
    }
    return $values
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Middle of the registers' arrivals, less the group's mean arrival
proc group_offset {registers pins} {
    set register_arrivals [arrivals $registers]
    set middle [expr {([tcl::mathfunc::min {*}$register_arrivals] + [tcl::mathfunc::max {*}$register_arrivals]) / 2.0}]
    expr {$middle - [mean [arrivals $pins]]}
}

proc add_delay {clock driver count} {
    global stand_in_cell
    set input [get_pins -of_objects $driver -filter "direction == input"]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $stand_in_cell -load_pins $input -location [pin_location $input] \
            -buffer_name ${clock}_delay -net_name ${clock}_delay
    }
}

# Each balanced group is set in the middle of its domain's register arrivals
# at the slow corner, by delay buffers ahead of its driver. One buffer a group
# gives the step, and the rest follow in one pass, since each timing update of
# the whole block is slow.
proc balance_groups {domains} {
    foreach {clock registers balanced} $domains {
        foreach group $balanced {
            lassign $group driver pins x y
            move_instance $driver $x $y
        }
    }
    estimate_parasitics -placement
    set first {}
    foreach {clock registers balanced} $domains {
        foreach group $balanced {
            lassign $group driver pins
            set offset [group_offset $registers $pins]
            dict set first $driver $offset
            if {$offset > 0.0} {
                add_delay $clock $driver 1
            }
        }
    }

    estimate_parasitics -placement
    foreach {clock registers balanced} $domains {
        foreach group $balanced {
            lassign $group driver pins
            set offset [group_offset $registers $pins]
            set step [expr {[dict get $first $driver] - $offset}]
            if {$step > 0.0} {
                add_delay $clock $driver [expr {int(round($offset / $step))}]
            }
        }
    }

    estimate_parasitics -placement
    foreach {clock registers balanced} $domains {
        set register_arrivals [arrivals $registers]
        puts [format "cts: %-10s registers %.3f to %.3f ns" $clock \
                  [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
        foreach group $balanced {
            lassign $group driver pins
            set group_arrivals [arrivals $pins]
            puts [format "cts: %-10s %-24s %.3f to %.3f ns" $clock [get_full_name $driver] \
                      [tcl::mathfunc::min {*}$group_arrivals] [tcl::mathfunc::max {*}$group_arrivals]]
        }
    }
}

# ============================================================================
# Trees
# ============================================================================

# Bank halos for the zones and openings
set halos [halo_boxes]

create_ndr -name clock_trunk -width {li1:met2 *1 met3:met4 *2 met5 *1} -spacing {met3:met4 *2}

set tree_nets {}
set stand_ins {}
set domains {}
set domain_spines {}
foreach {clock columns column_taps spine_columns} $clock_trunks {
    lassign [build_domain $clock $columns $column_taps $spine_columns] nets drivers registers balanced spines
    lappend tree_nets {*}$nets
    lappend stand_ins {*}$drivers
    lappend domains $clock $registers $balanced
    lappend domain_spines $clock $spines
}

# Dummy loads are left out. With two corners loaded the tree builder finds no
# master for them (CTS-0118). The builder's own rule on its root nets is left
# off, since those nets are short and the global router spent a round on each
# to drop it again at the crowded centre of the bank channel.
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_tree_root -buf_list $clock_tree_cells \
    -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -sink_clustering_buffer $clock_buffer -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# A net that the builder skipped still drives its sinks directly
foreach net $tree_nets {
    foreach pin [input_pins $net] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell ni [concat $clock_tree_cells $clock_tree_root]} {
            error "cts: the tree builder left $net unbuilt, it drives $cell"
        }
    }
}

foreach driver $stand_ins {
    remove_stand_in $driver
}

# The stand-ins of the balanced groups stay as their drivers. Each drives
# the wire from the trunk to its group's tree, so it takes the leaf cell.
foreach {clock registers balanced} $domains {
    foreach group $balanced {
        replace_cell [lindex $group 0] $clock_buffer
    }
}

set_propagated_clock [all_clocks]
lift_early_spines $domain_spines
lift_early_leaves $domains
balance_groups $domains

# Only feed, root and spine nets keep the trunk rule. A buffer inserted on a
# trunk net passes the rule to its own net, as the delay chains beside the
# gate show, and the global router spent a round on each such net to drop it.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[regexp {_(feed|root|spine)_[^_]+_out$} [$net getName]]} {
        incr ruled
    } else {
        $net setNonDefaultRule NULL
    }
}
puts "cts: $ruled nets on the trunk rule"

detailed_placement
check_placement -verbose
save_stage cts

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

proc worst_path_slack {delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
    get_property [lindex $paths 0] slack
}

estimate_parasitics -placement
set report [open [file join $build_dir cts_timing.rpt] w]
foreach {check delay} {setup max hold min} {
    foreach scene {slow fast} {
        set line [format "%s_slack_%s_ns %.3f" $check $scene [worst_path_slack $delay $scene]]
        puts $report $line
        puts "cts: $line"
    }
}
close $report
report_design_area
report_tns -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    > [file join $build_dir cts_paths.rpt]
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
    >> [file join $build_dir cts_paths.rpt]

save_stage cts_repaired
