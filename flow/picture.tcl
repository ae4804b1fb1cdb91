# ----------------------------------------------------------------------------
# picture.tcl  Layout picture and spare cluster centres
# ----------------------------------------------------------------------------

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_box [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

save_image -area $die_box -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)

# ============================================================================
# Cluster centres
# ============================================================================

set sums {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    dict lappend sums $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set channel [open $::env(PICTURE_SPARES) w]
puts $channel "die $die_box"
dict for {cluster points} $sums {
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $points] / 2}]
    puts $channel [format "cluster %s %.2f %.2f" $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
close $channel
puts "picture: [dict size $sums] spare clusters"
