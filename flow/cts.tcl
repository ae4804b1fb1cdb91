# ----------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ============================================================================
# Settings
# ============================================================================

set clock_buffer     sky130_fd_sc_hd__clkbuf_16
set clock_tree_root  sky130_fd_sc_hd__clkbuf_16
set clock_tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16}

# Stand-ins while the tree is built, and delay buffers after it. The tree
# builder leaves alone a net that one of its own cells drives, so this cell
# stays out of its list.
set stand_in_cell    sky130_fd_sc_hd__clkbuf_8

# Columns and rows of register groups in each domain, none where the tree
# starts at the root gate
set clock_trunks {
    clk_sample  8  2
    clk_out     0  0
    clk_ring    0  0
}

# Branch buffers below the column taps are kept: with the taps driving the
# leaf buffers directly, the slow corner's insertion delay rose 0.3 ns
set collapse_branches 0

# Leaf clusters of the tree builder (sinks, um)
set cluster_size     45
set cluster_diameter 150

# Register leaves that arrive this much before a domain's latest get one
# buffer more (ns)
set leaf_spread      0.5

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

# The root gate moves beside the clock port, so that it sees a sharp edge,
# and a trunk buffer beside it drives the root net to the centre of the
# domain. The gated registers fall into columns and rows of equal count, each
# group with a tree of its own. A tap for each column on the domain's centre
# line drives the groups of its column, and a spine buffer at the centre for
# each half drives the taps. The free-running sinks (controller, reset
# synchronizer) and the SRAM clock pins form groups of their own, which are
# balanced after the tree.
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

    # Root gate at the port, inside the core
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pin_box [[$block findBTerm $port] getBBox]
    set port_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set port_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set port_x [expr {min(max($port_x, [ord::dbu_to_microns [$core xMin]] + 10.0), [ord::dbu_to_microns [$core xMax]] - 20.0)}]
    set port_y [expr {min(max($port_y, [ord::dbu_to_microns [$core yMin]] + 10.0), [ord::dbu_to_microns [$core yMax]] - 10.0)}]
    move_instance $gate $port_x $port_y

    # Free-running leaf, driven from beside the gate
    lassign [group_driver $port $free_pins [list $port_x $port_y] ${clock}_free] free_driver free_net
    set tree_nets [list $free_net]
    set balanced [list [list $free_driver $free_pins $port_x $port_y]]

    # Trunk buffer beside the gate, driving the root net to the centre
    lassign [pin_box [concat $registers $macro_pins]] x_min y_min x_max y_max
    set centre_x [expr {($x_min + $x_max) / 2.0}]
    set centre_y [expr {($y_min + $y_max) / 2.0}]
    set feed $gated_net
    if {$columns > 0} {
        set trunk [insert_buffer -buffer_cell $clock_buffer -net $gated_net -location [list $port_x $port_y] \
                       -buffer_name ${clock}_trunk -net_name ${clock}_trunk]
        set feed [output_net $trunk]
    }

    # SRAM clock pins, driven from the centre
    if {[llength $macro_pins] > 0} {
        lassign [group_driver $feed $macro_pins [list $centre_x $centre_y] ${clock}_banks] macro_driver macro_net
        lappend tree_nets $macro_net
        lappend balanced [list $macro_driver $macro_pins $centre_x $centre_y]
    }

    # Without columns the builder's tree starts at the gate
    if {$columns == 0} {
        lassign [group_driver $feed $registers [pin_centroid $registers] ${clock}_group] driver net
        lappend tree_nets $net
        return [list $tree_nets [list $driver 0] $registers $balanced]
    }

    # Register groups in columns, each column with a tap on the spine
    set trunk_nets [list $feed]
    set spine_loads {west {} east {}}
    set stand_ins {}
    set group 0
    set column 0
    foreach column_pins [split_pins $registers 0 $columns] {
        set tap_loads {}
        foreach group_pins [split_pins $column_pins 1 $rows] {
            lassign [group_driver $feed $group_pins [pin_centroid $group_pins] ${clock}_group_$group] driver net
            lappend tree_nets $net
            lappend stand_ins $driver 1
            lappend tap_loads [get_pins -of_objects $driver -filter "direction == input"]
            incr group
        }
        set tap_x [lindex [pin_centroid $column_pins] 0]
        set tap [insert_buffer -buffer_cell $clock_buffer -net $feed -load_pins $tap_loads \
                     -location [list $tap_x $centre_y] -buffer_name ${clock}_tap_$column -net_name ${clock}_tap_$column]
        set side [expr {$tap_x < $centre_x ? "west" : "east"}]
        dict lappend spine_loads $side [get_pins -of_objects $tap -filter "direction == input"]
        lappend trunk_nets [output_net $tap]
        incr column
    }

    # A spine buffer at the centre for each half, so that every tap sees the
    # same wire from the trunk
    dict for {side loads} $spine_loads {
        if {[llength $loads] == 0} continue
        set spine [insert_buffer -buffer_cell $clock_buffer -net $feed -load_pins $loads \
                       -location [list [expr {$centre_x + ($side eq "west" ? -12.0 : 12.0)}] $centre_y] \
                       -buffer_name ${clock}_spine_$side -net_name ${clock}_spine_$side]
        lappend trunk_nets [output_net $spine]
    }

    # The trunk is routed at double width and spacing
    foreach net $trunk_nets {
        assign_ndr -ndr clock_trunk -net $net
    }

    return [list $tree_nets $stand_ins $registers $balanced]
}

# A register group's stand-in leaves once the tree is built. Below a column
# tap the builder's root and branch buffers go too, so that the tap drives the
# group's leaf buffers directly when collapse_branches is set.
proc remove_stand_in {driver with_root} {
    set instance [sta::sta_to_db_inst $driver]
    set input [[$instance findITerm A] getNet]
    set removed [list $instance]
    if {$with_root} {
        set loads {}
        foreach iterm [[[$instance findITerm X] getNet] getITerms] {
            if {[$iterm getInst] ne $instance} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            error "cts: [$instance getName] drives [llength $loads] cells, not one root buffer"
        }
        lappend removed [lindex $loads 0]
    }
    set output [[[lindex $removed end] findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne [lindex $removed end]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    foreach cell $removed {
        set net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }

    # Branch buffers between the tap and the leaf buffers can go as well
    if {$with_root && $::collapse_branches} {
        set branch [first_branch $input]
        while {$branch ne ""} {
            set output [[$branch findITerm X] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $branch} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $branch
            odb::dbNet_destroy $output
            set branch [first_branch $input]
        }
    }
}

proc first_branch {net} {
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [string match clkbuf_* $name] && ![string match clkbuf_leaf_* $name]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ============================================================================
# Early leaves
# ============================================================================

# Where the builder's tree is uneven, some registers hang one stage higher
# than the rest. Every net of register clock pins that arrives more than the
# allowed spread before the domain's latest gets one buffer more ahead of
# those pins.
proc lift_early_leaves {domains} {
    global stand_in_cell leaf_spread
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
                insert_buffer -buffer_cell $stand_in_cell -load_pins $pins \
                    -location [pin_centroid $pins] -buffer_name ${clock}_lift -net_name ${clock}_lift
                incr lifted
            }
        }
        puts "cts: $clock [dict size $leaves] leaf nets, $lifted lifted by one buffer"
    }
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

create_ndr -name clock_trunk -width {li1:met2 *1 met3:met4 *2 met5 *1} -spacing {met3:met4 *2}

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

# A net that the builder skipped still drives its sinks directly
foreach net $tree_nets {
    foreach pin [input_pins $net] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell ni [concat $clock_tree_cells $clock_tree_root]} {
            error "cts: the tree builder left $net unbuilt, it drives $cell"
        }
    }
}

foreach {driver with_root} $stand_ins {
    remove_stand_in $driver $with_root
}

set_propagated_clock [all_clocks]
lift_early_leaves $domains
balance_groups $domains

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
