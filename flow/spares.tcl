# ----------------------------------------------------------------------------
# spares.tcl  Spare cell clusters ahead of detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir global.odb]
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Cluster contents
# ============================================================================

# Kind, cell and count in each cluster. The flops are the scan twins that the
# design itself uses, with reset and with set.
set spare_kinds {
    inverter      sky130_fd_sc_hd__inv_2      1
    nand          sky130_fd_sc_hd__nand2_2    1
    nor           sky130_fd_sc_hd__nor2_2     1
    and_or        sky130_fd_sc_hd__a21oi_2    1
    mux           sky130_fd_sc_hd__mux2_2     1
    xor           sky130_fd_sc_hd__xor2_1     1
    buffer        sky130_fd_sc_hd__buf_2      1
    strong_buffer sky130_fd_sc_hd__buf_8      1
    reset_flop    sky130_fd_sc_hd__sdfrtp_1   1
    set_flop      sky130_fd_sc_hd__sdfstp_1   1
}
set tie_master sky130_fd_sc_hd__conb_1

set spare_share 0.02
set spare_reach 150.0
set bin_size    20.0

# Clusters are planned 25 um inside the reach, for the bin size and the
# legalizer's moves
set plan_reach [expr {$spare_reach - 25.0}]

# ============================================================================
# Logic by bin
# ============================================================================

proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    if {[regexp {__(conb|decap|fill|tap|diode)} [$master getName]]} {
        return 0
    }
    expr {![string match spare_* [$inst getName]]}
}

set logic_cells 0
set bins {}
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    incr logic_cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set area [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $dbu / $dbu}]
    set key [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]]
    if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] weight sum_x sum_y
    } else {
        lassign {0.0 0.0 0.0} weight sum_x sum_y
    }
    dict set bins $key [list [expr {$weight + $area}] [expr {$sum_x + $x * $area}] [expr {$sum_y + $y * $area}]]
}
if {$logic_cells == 0} {
    error "spares: no placed logic in [file join $build_dir global.odb]"
}

# Bin as the area-weighted centre of its cells and their area
set points {}
dict for {key sums} $bins {
    lassign $sums weight sum_x sum_y
    lappend points [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}] $weight]
}
puts "spares: $logic_cells logic cells in [llength $points] bins of $bin_size um"

# ============================================================================
# Keep-outs
# ============================================================================

# Banks with their halos, and the same widened by half a cluster. A cluster
# may stand on the centre line of a gap between banks, where repair places
# its repeaters.
set margin 15.0
set halos {}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach grow [list $bank_halo [expr {$bank_halo + $margin}]] list_name {halos keepouts} {
        lappend $list_name [list [expr {[$box xMin] / double($dbu) - $grow}] [expr {[$box yMin] / double($dbu) - $grow}] \
                                 [expr {[$box xMax] / double($dbu) + $grow}] [expr {[$box yMax] / double($dbu) + $grow}]]
    }
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu) + $margin}] [expr {[$core yMin] / double($dbu) + $margin}] \
                   [expr {[$core xMax] / double($dbu) - $margin}] [expr {[$core yMax] / double($dbu) - $margin}]]

proc placeable {x y} {
    lassign $::core_box x1 y1 x2 y2
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
        return 0
    }
    foreach keepout $::keepouts {
        lassign $keepout x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 0
        }
    }
    return 1
}

# Nearest point where a cluster may stand, among the point moved into the
# core and its projections onto each keep-out's edges
proc nearest_placeable {x y} {
    lassign $::core_box x1 y1 x2 y2
    set x [expr {min(max($x, $x1), $x2)}]
    set y [expr {min(max($y, $y1), $y2)}]
    set candidates [list $x $y]
    foreach keepout $::keepouts {
        lassign $keepout x1 y1 x2 y2
        lappend candidates [expr {$x1 - 1.0}] $y [expr {$x2 + 1.0}] $y $x [expr {$y1 - 1.0}] $x [expr {$y2 + 1.0}]
    }
    set best 1e18
    set found {}
    foreach {cx cy} $candidates {
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$d < $best && [placeable $cx $cy]} {
            set best $d
            set found [list $cx $cy]
        }
    }
    if {$found eq ""} {
        error "spares: no place for a cluster near ($x, $y) um"
    }
    return $found
}

# Bin centres and their area. Global placement leaves a few cells in bank
# halos and over banks, and legalization moves them out, so such a bin is
# taken at the nearest place where a cluster may stand.
set point_x {}
set point_y {}
set point_area {}
set moved 0
foreach point $points {
    lassign $point x y area
    if {![placeable $x $y]} {
        lassign [nearest_placeable $x $y] x y
        incr moved
    }
    lappend point_x $x
    lappend point_y $y
    lappend point_area $area
}
puts "spares: $moved bins moved out of keep-outs"

# Repair later adds port buffers and repeaters where global placement left
# no logic. Row points on a grid of the bin size must therefore be in reach
# as well, where they lie within two bins of logic, in a gap between banks or
# within 30 um of a signal port.
set gaps {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend gaps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

proc near_logic {x y} {
    set column [expr {int($x / $::bin_size)}]
    set row [expr {int($y / $::bin_size)}]
    for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
            if {[dict exists $::bins [list [expr {$column + $i}] [expr {$row + $j}]]]} {
                return 1
            }
        }
    }
    return 0
}

proc near_port {x y} {
    foreach port $::ports {
        if {abs($x - [lindex $port 0]) + abs($y - [lindex $port 1]) < 30.0} {
            return 1
        }
    }
    return 0
}

set target_x $point_x
set target_y $point_y
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
for {set x [expr {$core_x1 + $bin_size / 2.0}]} {$x < $core_x2} {set x [expr {$x + $bin_size}]} {
    for {set y [expr {$core_y1 + $bin_size / 2.0}]} {$y < $core_y2} {set y [expr {$y + $bin_size}]} {
        if {[inside $x $y $halos]} continue
        if {[near_logic $x $y] || [inside $x $y $gaps] || [near_port $x $y]} {
            lappend target_x $x
            lappend target_y $y
        }
    }
}
puts "spares: [expr {[llength $target_x] - [llength $point_x]}] row points in reach besides the logic"

# ============================================================================
# Cluster centres
# ============================================================================

set cluster_size 0
foreach {kind master count} $spare_kinds {
    incr cluster_size $count
}
set cluster_target [expr {int(ceil($spare_share * $logic_cells / $cluster_size))}]

# Index of each bin's nearest centre, and the squared distance
proc assign {centre_x centre_y} {
    set nearest {}
    set distance {}
    foreach x $::point_x y $::point_y {
        set best 1e18
        set index 0
        set best_index 0
        foreach cx $centre_x cy $centre_y {
            set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
            if {$d < $best} {
                set best $d
                set best_index $index
            }
            incr index
        }
        lappend nearest $best_index
        lappend distance $best
    }
    list $nearest $distance
}

# Each centre moves to the area-weighted centroid of its bins, then onto the
# nearest of its bins
proc relax {centres_name} {
    upvar $centres_name centres
    lassign $centres centre_x centre_y
    set count [llength $centre_x]
    set total [lrepeat $count 0.0]
    set sum_x [lrepeat $count 0.0]
    set sum_y [lrepeat $count 0.0]
    set members [lrepeat $count {}]
    set bin 0
    foreach index [lindex [assign $centre_x $centre_y] 0] x $::point_x y $::point_y area $::point_area {
        lset total $index [expr {[lindex $total $index] + $area}]
        lset sum_x $index [expr {[lindex $sum_x $index] + $x * $area}]
        lset sum_y $index [expr {[lindex $sum_y $index] + $y * $area}]
        lset members $index [linsert [lindex $members $index] end $bin]
        incr bin
    }
    set moved_x {}
    set moved_y {}
    foreach cx $centre_x cy $centre_y weight $total wx $sum_x wy $sum_y bins $members {
        if {$weight > 0 && [llength $bins]} {
            set target_x [expr {$wx / $weight}]
            set target_y [expr {$wy / $weight}]
            set best 1e18
            foreach bin $bins {
                set x [lindex $::point_x $bin]
                set y [lindex $::point_y $bin]
                set d [expr {($x - $target_x) * ($x - $target_x) + ($y - $target_y) * ($y - $target_y)}]
                if {$d < $best} {
                    set best $d
                    set cx $x
                    set cy $y
                }
            }
        }
        lappend moved_x $cx
        lappend moved_y $cy
    }
    set centres [list $moved_x $moved_y]
}

# Seeds at equal steps of area along 150 um columns swept alternately north
# and south, then centroid relaxation, so that clusters are densest where
# the logic is. A cluster is then added beside the farthest bin beyond the
# planned reach, or the row point, until none is left, without relaxation, so that coverage
# cannot be lost again. Returns the centres and the count added.
proc plan_clusters {seed_count} {
    set ordered {}
    foreach x $::point_x y $::point_y area $::point_area {
        set column [expr {int($x / 150.0)}]
        lappend ordered [list [expr {$column * 1e5 + ($column % 2 ? -$y : $y)}] $x $y $area]
    }
    set ordered [lsort -real -index 0 $ordered]
    set total_area 0.0
    foreach item $ordered {
        set total_area [expr {$total_area + [lindex $item 3]}]
    }
    set centres {{} {}}
    set passed 0.0
    set next [expr {$total_area / $seed_count / 2.0}]
    foreach item $ordered {
        set passed [expr {$passed + [lindex $item 3]}]
        if {$passed >= $next} {
            lset centres 0 end+1 [lindex $item 1]
            lset centres 1 end+1 [lindex $item 2]
            set next [expr {$next + $total_area / $seed_count}]
        }
    }

    for {set round 0} {$round < 15} {incr round} {
        relax centres
    }

    lassign $centres centre_x centre_y
    set distance {}
    foreach x $::target_x y $::target_y {
        set best 1e18
        foreach cx $centre_x cy $centre_y {
            set best [expr {min($best, ($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy))}]
        }
        lappend distance $best
    }
    set limit [expr {$::plan_reach * $::plan_reach}]
    set added 0
    while 1 {
        set worst $limit
        set worst_bin -1
        set bin 0
        foreach d $distance {
            if {$d > $worst} {
                set worst $d
                set worst_bin $bin
            }
            incr bin
        }
        if {$worst_bin < 0} break

        lassign [nearest_placeable [lindex $::target_x $worst_bin] [lindex $::target_y $worst_bin]] cx cy
        lappend centre_x $cx
        lappend centre_y $cy
        incr added
        set distance [lmap d $distance px $::target_x py $::target_y {
            expr {min($d, ($px - $cx) * ($px - $cx) + ($py - $cy) * ($py - $cy))}
        }]
        if {[lindex $distance $worst_bin] > $limit} {
            error "spares: no place for a cluster within reach of the logic at ($cx, $cy) um"
        }
    }
    list [lsort -real -index 0 [lmap x $centre_x y $centre_y {list $x $y}]] $added
}

# The clusters added for reach come on top of the seeds, so the seed count is
# corrected by the difference from the target, and the closest of three
# plans is kept
set seeds $cluster_target
set centres {}
for {set plan 0} {$plan < 3 && $seeds > 0} {incr plan} {
    lassign [plan_clusters $seeds] planned added
    puts "spares: [llength $planned] clusters from $seeds seeds, $added added for reach"
    if {$centres eq "" || abs([llength $planned] - $cluster_target) < abs([llength $centres] - $cluster_target)} {
        set centres $planned
    }
    if {[llength $planned] == $cluster_target} break
    set seeds [expr {$seeds + $cluster_target - [llength $planned]}]
}

# ============================================================================
# Regions
# ============================================================================

# Regions of the floorplan, by a cluster centre. The array spans the bank
# columns with their halos, and the ring region is the box of the ring
# node's cells north of the upper row, widened by 50 um.
lassign $bank_size bank_width bank_height
set array_west  [expr {[lindex $bank_x 0] - $bank_halo}]
set array_east  [expr {[lindex $bank_x end] + $bank_width + $bank_halo}]
set lower_top   [expr {$bank_lower_y + $bank_height}]
set upper_top   [expr {$bank_upper_y + $bank_height}]
set regions     {west ring south_channel central_channel north_channel bank_gap east}

set ring_box {1e9 1e9 -1e9 -1e9}
foreach inst [$block getInsts] {
    if {![regexp {^u_ring_(node|regs)/} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$y < $upper_top} continue
    lassign $ring_box x1 y1 x2 y2
    set ring_box [list [expr {min($x1, $x - 50.0)}] [expr {min($y1, $y - 50.0)}] \
                       [expr {max($x2, $x + 50.0)}] [expr {max($y2, $y + 50.0)}]]
}
puts [format "spares: ring region %.0f %.0f %.0f %.0f um" {*}$ring_box]

proc region {x y} {
    global array_west array_east lower_top upper_top bank_lower_y bank_upper_y ring_box
    lassign $ring_box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        return ring
    }
    if {$x < $array_west} {
        return west
    }
    if {$x > $array_east} {
        return east
    }
    if {$y < $bank_lower_y} {
        return south_channel
    }
    if {$y > $lower_top && $y < $bank_upper_y} {
        return central_channel
    }
    if {$y > $upper_top} {
        return north_channel
    }
    return bank_gap
}

# ============================================================================
# Spare cells
# ============================================================================

# Every input of a cluster is tied low by the cluster's own tie cell, a
# flop's reset or set included, so that its state is known from power-up. A
# tied clock pin leaves the flop unclocked, which sign-off's constraint check
# rejects, so a spare flop's clock pin joins the clock net of the nearest
# register instead. The tree builder then balances it as a sink of that net,
# and an ECO that uses the flop needs no clock change.
lassign $core_origin core_x core_y

# Registers behind a domain's root clock gate and their clock nets. The
# synchronizers ahead of the gates run on the free clock, which an ECO flop
# should not take by chance.
set registers {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {![regexp {__s?df[a-z]+_[0-9]$} [[$inst getMaster] getName]]} continue
    set gate [[$clock_pin getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match *dlclkp* [[[$gate getInst] getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend registers [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$clock_pin getNet]]
}
if {[llength $registers] == 0} {
    error "spares: no clocked register in [file join $build_dir global.odb]"
}

proc nearest_clock_net {x y} {
    global registers
    set best {}
    foreach register $registers {
        lassign $register register_x register_y net
        set distance [expr {($register_x - $x) ** 2 + ($register_y - $y) ** 2}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    lindex $best 1
}
set tie_width [expr {[[$db findMaster $tie_master] getWidth] / double($dbu)}]

# Cells of a cluster, widest first
set members {}
foreach {kind master count} $spare_kinds {
    for {set n 0} {$n < $count} {incr n} {
        lappend members [list $kind $master $n [expr {[[$db findMaster $master] getWidth] / double($dbu)}]]
    }
}
set members [lsort -real -decreasing -index 3 $members]

set count_by_kind {}
set count_by_region {}
set count_by_clock {}
set spare_gates {}
set index 0
foreach centre $centres {
    lassign $centre centre_x centre_y
    set prefix spare_$index
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm LO] connect $low
    lappend spare_gates $tie
    set clock_net [nearest_clock_net $centre_x $centre_y]
    dict incr count_by_clock [$clock_net getName]

    # Three rows of about equal width, tie in the middle row
    set rows {{} {} {}}
    set widths {0.0 0.0 0.0}
    foreach member $members {
        lassign $member kind master n width
        set row 0
        foreach candidate {1 2} {
            if {[lindex $widths $candidate] < [lindex $widths $row]} {
                set row $candidate
            }
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$n]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $low
            }
        }
        lset rows $row [linsert [lindex $rows $row] end [list $inst $width]]
        lset widths $row [expr {[lindex $widths $row] + $width}]
        dict incr count_by_kind $kind
        if {![regexp {_flop$} $kind]} {
            lappend spare_gates $inst
        }
    }
    set middle [lindex $rows 1]
    set half [expr {[llength $middle] / 2}]
    lset rows 1 [linsert $middle $half [list $tie $tie_width]]
    lset widths 1 [expr {[lindex $widths 1] + $tie_width}]

    # Rows below, on and above the centre's row, on the site grid
    set centre_row [expr {round(($centre_y - $core_y) / $row_height)}]
    foreach row $rows width $widths offset {-1 0 1} {
        set y [expr {$core_y + ($centre_row + $offset) * $row_height}]
        set x [expr {$core_x + round(($centre_x - $width / 2.0 - $core_x) / $site_width) * $site_width}]
        foreach item $row {
            lassign $item inst cell_width
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            set x [expr {$x + $cell_width}]
        }
    }

    dict incr count_by_region [region $centre_x $centre_y]
    incr index
}

# Supply pins are joined before dont_touch, which global_connect skips. The
# flops stay free, because the tree builder stops on a dont_touch flop.
global_connect
foreach inst $spare_gates {
    $inst setDoNotTouch 1
}

# ============================================================================
# Counts
# ============================================================================

set spares [expr {[llength $centres] * $cluster_size}]
puts [format "spares: %d clusters of %d cells and a tie cell, planned reach %.0f um" \
    [llength $centres] $cluster_size $plan_reach]
foreach {kind master count} $spare_kinds {
    puts [format "spares: kind   %-16s %-28s %5d" $kind $master [dict get $count_by_kind $kind]]
}
puts [format "spares: kind   %-16s %-28s %5d" tie $tie_master [llength $centres]]
foreach name $regions {
    set clusters [expr {[dict exists $count_by_region $name] ? [dict get $count_by_region $name] : 0}]
    puts [format "spares: region %-16s %3d clusters %5d spares" $name $clusters [expr {$clusters * $cluster_size}]]
}
dict for {name clusters} $count_by_clock {
    puts [format "spares: clock  %-45s %3d clusters" $name $clusters]
}
puts [format "spares: %d spares and %d tie cells, %.2f%% of %d logic cells" \
    $spares [llength $centres] [expr {100.0 * $spares / $logic_cells}] $logic_cells]

save_stage spares
