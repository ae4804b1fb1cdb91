# ----------------------------------------------------------------------------
# clock_report.tcl  Insertion delay and skew of each clock domain
# ----------------------------------------------------------------------------

set corner ss_100C_1v60
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
  set corner $::env(CLOCK_CORNER)
}

proc stop_with {message} {
  puts "clocks: $::corner fail: $message"
  exit 1
}

# ============================================================================
# Limits
# ============================================================================

#                       insertion  skew (ns)
set limits {
  clk_sample            3.5        0.6
  clk_out               3.0        0.6
  clk_ring              3.0        0.6
}

# ============================================================================
# Inputs
# ============================================================================

if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
  stop_with "unknown corner $corner"
}

if {![info exists ::env(CLOCK_DB)] || $::env(CLOCK_DB) eq ""} {
  stop_with "CLOCK_DB names no database"
}
set database $::env(CLOCK_DB)

# Kit paths and the SRAM view as the flow sets them
set root [file normalize [file join [file dirname [info script]] .. ..]]
if {[catch {source [file join $root flow settings.tcl]} message]} {
  stop_with "cannot read the flow settings: $message"
}
set cell_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
set wire_model   $kit_platform/setRC.tcl
set constraints  $root/constraints/tonopah_src_func.sdc

if {[info exists ::env(CLOCK_SRAM_LIB)] && $::env(CLOCK_SRAM_LIB) ne ""} {
  set sram_lib $::env(CLOCK_SRAM_LIB)
}

# A '%' in CLOCK_SPEF stands for the corner name
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef [string map [list % $corner] $::env(CLOCK_SPEF)]
}

foreach file [list $database $cell_liberty $sram_lib $constraints $wire_model {*}$spef] {
  if {![file readable $file]} {
    stop_with "cannot read $file"
  }
}

# ============================================================================
# Timing setup
# ============================================================================

if {[catch {
  read_db $database
  read_liberty $cell_liberty
  read_liberty $sram_lib
  read_sdc $constraints
  source $wire_model
  set_propagated_clock [all_clocks]

  # The limits bound the tree's own latency. The on-chip variation derates
  # of the constraints belong to the timing checks and are removed here.
  unset_timing_derate
} message]} {
  stop_with "tool error: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop_with "$database holds no design"
}

# Parasitics source
proc has_route_guides {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getGuides]] > 0} {
      return 1
    }
  }
  return 0
}

if {[catch {
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
  } elseif {[has_route_guides $block]} {
    estimate_parasitics -global_routing
    set parasitics "global route, kit wire model"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate, kit wire model"
  }
} message]} {
  stop_with "tool error: $message"
}

# Drivers whose nets the parasitics leave out in whole or in part. A SPEF
# node whose net shares its name with an instance is read as a pin and lost,
# so every tree net is checked. Names are compared without escapes.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^ (\S+)$} $line -> pin]} {
      dict set drivers [string map {\\ {}} $pin] 1
    }
  }
  return $drivers
}

if {[catch {set unannotated [unannotated_drivers]} message]} {
  stop_with "tool error: $message"
}

# ============================================================================
# Cell classes
# ============================================================================

# buffer, inverter, gate (integrated clock gate) or other, by master
set cell_classes [dict create]

proc cell_class {master} {
  global cell_classes
  set name [$master getName]
  if {![dict exists $cell_classes $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set class other
    if {$cell ne "" && ![$master isBlock]} {
      if {[get_property $cell is_buffer]} {
        set class buffer
      } elseif {[get_property $cell is_inverter]} {
        set class inverter
      } elseif {[string match *dlclkp* $name]} {
        set class gate
      }
    }
    dict set cell_classes $name $class
  }
  dict get $cell_classes $name
}

# ============================================================================
# Clock networks
# ============================================================================

# Database pin names keep the escape before a bracket and timing names do
# not, so pins are matched by their database objects, never by name.
set timing_pins [dict create]
foreach pin [concat [all_registers -clock_pins] \
               [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ *dlclkp*" *] \
                  -filter "direction == input"]] {
  dict set timing_pins [lindex [sta::sta_to_db_pin $pin] 0] $pin
}

proc pin_name {iterm} {
  get_full_name [dict get $::timing_pins $iterm]
}

proc arrival {iterm} {
  if {![dict exists $::timing_pins $iterm]} {
    return ""
  }
  get_property [dict get $::timing_pins $iterm] arrival_max_rise
}

# Walk from the port through buffers, inverters and clock gates. Each input
# pin reached keeps the buffers since the port or the last gate, the
# inverters and the gates above it. The names of the tree nets' drivers
# come back with it.
proc trace_tree {port} {
  set reached [dict create]
  set drivers [list [$port getName]]
  set pending [list [list [$port getNet] 0 0 0]]
  set visited [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net depth inversions gates
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1

    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      dict set reached $iterm [list $depth $inversions $gates]
      set instance [$iterm getInst]
      switch [cell_class [$instance getMaster]] {
        buffer   { set next [list [expr {$depth + 1}] $inversions $gates] }
        inverter { set next [list [expr {$depth + 1}] [expr {$inversions + 1}] $gates] }
        gate     { set next [list 0 $inversions [expr {$gates + 1}]] }
        default  { continue }
      }
      foreach output [$instance getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] {*}$next]
          lappend drivers "[$instance getName]/[[$output getMTerm] getName]"
        }
      }
    }
  }
  list $reached $drivers
}

set results {}
set failures {}

foreach {clock insertion_limit skew_limit} $limits {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    lappend failures "$clock not defined"
    continue
  }
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "$clock has no port net"
    continue
  }
  lassign [trace_tree $bterm] reached tree_drivers
  set bare_nets 0
  foreach driver $tree_drivers {
    if {[dict exists $unannotated [string map {\\ {}} $driver]]} {
      incr bare_nets
    }
  }
  if {$bare_nets > 0} {
    lappend failures "$clock has $bare_nets of [llength $tree_drivers] tree nets without full parasitics"
  }

  # Sinks: register and SRAM clock pins that the timer clocks from this
  # port, and clock gates below the root gate
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set sinks $iterm sram
    } else {
      dict set sinks $iterm register
    }
  }
  set root_gates {}
  dict for {iterm position} $reached {
    if {[cell_class [[$iterm getInst] getMaster]] ne "gate"} {
      continue
    }
    if {[lindex $position 2] == 0} {
      lappend root_gates $iterm
    } else {
      dict set sinks $iterm gate
    }
  }
  if {[dict size $sinks] == 0} {
    lappend failures "$clock has no sinks"
    continue
  }

  # Latency of the port's rising edge
  set port_arrival [get_property [sta::get_port_pin [get_ports $clock]] arrival_max_rise]
  set counts [dict create register 0 gate 0 sram 0]
  set unreached 0
  set unbuffered 0
  set inverted 0
  set unmeasured 0
  set arrivals {}
  set sram_arrivals {}
  dict for {iterm kind} $sinks {
    dict incr counts $kind
    if {![dict exists $reached $iterm]} {
      incr unreached
      continue
    }
    lassign [dict get $reached $iterm] depth inversions
    if {$depth == 0} {
      incr unbuffered
    }
    if {$inversions % 2 != 0 || [string match *_N [[$iterm getMTerm] getName]]} {
      incr inverted
      continue
    }
    set time [arrival $iterm]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      incr unmeasured
      continue
    }
    set time [expr {$time - $port_arrival}]
    lappend arrivals [list $time $iterm]
    if {$kind eq "sram"} {
      lappend sram_arrivals $time
    }
  }

  set total [dict size $sinks]
  if {$unreached > 0} {
    lappend failures "$clock has $unreached of $total sinks that the walk from its port does not reach"
  }
  if {$unbuffered > 0} {
    lappend failures "$clock has no built tree, $unbuffered of $total sinks are reached without a clock buffer"
  }
  if {$inverted > 0} {
    lappend failures "$clock has $inverted sinks on an inverted or falling edge, which are not measured"
  }
  if {$unmeasured > 0} {
    lappend failures "$clock has $unmeasured sinks without an arrival"
  }
  if {[llength $arrivals] == 0} {
    lappend failures "$clock has no arrival measured"
    continue
  }

  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]

  set verdict pass
  if {[llength $arrivals] != $total} {
    set verdict fail
  }
  if {$unbuffered > 0} {
    set verdict fail
  }
  if {$latest > $insertion_limit} {
    set verdict fail
    lappend failures [format "%s insertion delay %.3f ns above %.1f ns" $clock $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    set verdict fail
    lappend failures [format "%s skew %.3f ns above %.1f ns" $clock $skew $skew_limit]
  }

  # Arrivals at and near the SRAM clock pins rest on the SRAM's typical view
  set basis ""
  if {[llength $sram_arrivals] > 0} {
    set basis estimate
  }

  set root_arrivals {}
  foreach gate $root_gates {
    lappend root_arrivals [pin_name $gate] [expr {[arrival $gate] - $port_arrival}]
  }

  lappend results [dict create clock $clock counts $counts earliest $earliest mean $mean latest $latest \
                     skew $skew insertion_limit $insertion_limit skew_limit $skew_limit verdict $verdict \
                     basis $basis earliest_pin [pin_name $earliest_pin] latest_pin [pin_name $latest_pin] \
                     sram_arrivals $sram_arrivals root_arrivals $root_arrivals]
}

# ============================================================================
# Report
# ============================================================================

puts "clocks: $corner database $database"
puts "clocks: $corner parasitics $parasitics, no derate"
puts [format "clocks: %-13s %-10s %9s %5s %4s %7s %7s %7s %5s %6s %5s  %s" \
        corner clock registers gates sram min mean max limit skew limit result]
foreach result $results {
  dict with result {
    set text $verdict
    if {$basis ne ""} {
      append text ", $basis"
    }
    puts [format "clocks: %-13s %-10s %9d %5d %4d %7.3f %7.3f %7.3f %5.2f %6.3f %5.2f  %s" \
            $corner $clock [dict get $counts register] [dict get $counts gate] [dict get $counts sram] \
            $earliest $mean $latest $insertion_limit $skew $skew_limit $text]
  }
}
foreach result $results {
  dict with result {
    puts "clocks: $corner $clock latest $latest_pin, earliest $earliest_pin"
    if {[llength $sram_arrivals] > 0} {
      puts [format "clocks: %s %s SRAM clock pins %.3f to %.3f ns, estimate on the typical SRAM view" \
              $corner $clock [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
    }
    foreach {gate time} $root_arrivals {
      puts [format "clocks: %s %s root gate %s at %.3f ns" $corner $clock $gate $time]
    }
  }
}

if {[llength $results] != [llength $limits] / 3} {
  lappend failures "[expr {[llength $limits] / 3 - [llength $results]}] clocks not measured"
}
if {[llength $failures] > 0} {
  stop_with [join $failures "; "]
}
puts "clocks: $corner pass"
exit 0
