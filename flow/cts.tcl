# ----------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir placed.odb]
set block [ord::get_db_block]

# Padding keeps conb_1 from abutting cells beside which it breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ============================================================================
# Clock objects
# ============================================================================

proc pin_location {pin} {
    lassign [[lindex [sta::sta_to_db_pin $pin] 0] getAvgXY] found x y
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

proc is_macro_pin {pin} {
    [[[lindex [sta::sta_to_db_pin $pin] 0] getInst] getMaster] isBlock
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

# The port gets a buffer at its pin, and the root gate moves to the centre of
# its sinks. The gated registers fall into columns and rows of equal count,
# each of which gets a tree of its own. The free-running sinks (controller,
# reset synchronizer) and the SRAM clock pins form groups of their own, which
# are balanced after the tree.
proc build_domain {clock columns rows} {
    global clock_buffer

    set port [get_full_name [get_property [get_clocks $clock] sources]]
    set gate [root_gate $port]
    set gated_net [output_net $gate]
    set registers {}
    set macro_pins {}
    foreach pin [input_pins $gated_net] {
        if {[is_macro_pin $pin]} {
            lappend macro_pins $pin
        } else {
            lappend registers $pin
        }
    }
    set free_pins {}
    foreach pin [input_pins $port] {
        if {[get_cells -of_objects $pin] ne $gate} {
            lappend free_pins $pin
        }
    }

    # Port buffer
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pin_box [[$block findBTerm $port] getBBox]
    set port_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set port_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set port_x [expr {min(max($port_x, [ord::dbu_to_microns [$core xMin]] + 5.0), [ord::dbu_to_microns [$core xMax]] - 10.0)}]
    set port_y [expr {min(max($port_y, [ord::dbu_to_microns [$core yMin]] + 5.0), [ord::dbu_to_microns [$core yMax]] - 5.0)}]
    set port_buffer [insert_buffer -buffer_cell $clock_buffer -net $port -location [list $port_x $port_y] \
                         -buffer_name ${clock}_port -net_name ${clock}_root]
    set root_net [output_net $port_buffer]

    # Free-running leaf, driven from beside the port buffer
    lassign [group_driver $root_net $free_pins [list $port_x $port_y] ${clock}_free] free_driver free_net
    set tree_nets [list $free_net]
    set balanced [list [list $free_driver $free_pins]]

    # Root gate
    lassign [pin_box [concat $registers $macro_pins]] x_min y_min x_max y_max
    set centre_x [expr {($x_min + $x_max) / 2.0}]
    set centre_y [expr {($y_min + $y_max) / 2.0}]
    move_instance $gate $centre_x $centre_y

    # SRAM clock pins, driven from beside the gate
    if {[llength $macro_pins] > 0} {
        lassign [group_driver $gated_net $macro_pins [list $centre_x $centre_y] ${clock}_banks] macro_driver macro_net
        lappend tree_nets $macro_net
        lappend balanced [list $macro_driver $macro_pins]
    }

    if {$columns == 0} {
        lappend tree_nets $gated_net
        return [list $tree_nets {} $registers $balanced]
    }

    # Register groups
    set stand_ins {}
    set group 0
    foreach column_pins [split_pins $registers 0 $columns] {
        foreach group_pins [split_pins $column_pins 1 $rows] {
            lassign [group_driver $gated_net $group_pins [pin_centroid $group_pins] ${clock}_group_$group] driver net
            lappend tree_nets $net
            lappend stand_ins $driver
            incr group
        }
    }

    # The root net runs from the port to the centre at double width and spacing
    assign_ndr -ndr clock_trunk -net $root_net

    return [list $tree_nets $stand_ins $registers $balanced]
}

# The tree builder moves each group's stand-in beside the group's root
# buffer. The stand-in becomes the group's trunk buffer beside the gate, and
# the root buffer leaves, so that the trunk buffer drives the first branches
# of the group's tree directly.
proc make_trunk_buffer {driver index} {
    global clock_buffer
    set block [ord::get_db_block]
    set trunk [sta::sta_to_db_inst $driver]
    set trunk_net [[$trunk findITerm X] getNet]
    set root {}
    foreach iterm [$trunk_net getITerms] {
        if {[$iterm getInst] ne $trunk} {
            lappend root [$iterm getInst]
        }
    }
    if {[llength $root] != 1} {
        error "cts: [$trunk getName] drives [llength $root] cells, not one root buffer"
    }
    set root_net [[$root findITerm X] getNet]
    foreach iterm [$root_net getITerms] {
        if {[$iterm getInst] ne $root} {
            $iterm disconnect
            $iterm connect $trunk_net
        }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net

    # Trunk buffers stand in two columns beside the gate
    foreach iterm [[[$trunk findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    lassign [$gate getLocation] gate_x gate_y
    set offset_x [expr {$index % 2 == 0 ? -12.0 : 12.0}]
    set offset_y [expr {($index / 2) * 2.72 - 10.88}]
    $trunk swapMaster [[ord::get_db] findMaster $clock_buffer]
    $trunk setLocation [expr {$gate_x + [ord::microns_to_dbu $offset_x]}] [expr {$gate_y + [ord::microns_to_dbu $offset_y]}]
    assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}

# ============================================================================
# Balance of the free-running leaf and the SRAMs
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
        insert_buffer -buffer_cell $stand_in_cell -net [get_full_name [get_nets -of_objects $input]] \
            -load_pins $input -location [pin_location $input] -buffer_name ${clock}_delay -net_name ${clock}_delay
    }
}

# Each balanced group is set in the middle of its domain's register arrivals
# at the slow corner, by delay buffers ahead of its driver. One buffer a group
# gives the step, and the rest follow in one pass, since each timing update of
# the whole block is slow.
proc balance_groups {domains} {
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

create_ndr -name clock_trunk -width {met3:met4 2*} -spacing {met3:met4 2*}

set tree_nets {}
set stand_ins {}
set domains {}
foreach {clock columns rows} $clock_trunks {
    lassign [build_domain $clock $columns $rows] nets drivers registers balanced
    lappend tree_nets {*}$nets
    lappend stand_ins {*}$drivers
    lappend domains $clock $registers $balanced
}

# Dummy loads are left out. With two corners loaded the tree builder finds no
# master for them (CTS-0118).
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_tree_root -buf_list $clock_tree_cells \
    -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -repair_clock_nets -dont_use_dummy_load

set index 0
foreach driver $stand_ins {
    make_trunk_buffer $driver $index
    incr index
}

set_propagated_clock [all_clocks]
balance_groups $domains

detailed_placement
check_placement -verbose
estimate_parasitics -placement
save_stage cts
