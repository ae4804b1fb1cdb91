# ----------------------------------------------------------------------------
# clock_report.tcl  Insertion delay and skew of each clock domain
# ----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] .. ..]]

proc stop_with {message} {
  puts "CLOCKS FAIL: $message"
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

if {![info exists ::env(CLOCK_DB)] || $::env(CLOCK_DB) eq ""} {
  stop_with "CLOCK_DB names no database"
}
set database $::env(CLOCK_DB)

set corner ss_100C_1v60
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
  set corner $::env(CLOCK_CORNER)
}
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
  stop_with "unknown corner $corner"
}

if {![info exists ::env(PDK_ROOT)]} {
  stop_with "PDK_ROOT is not set"
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

# The flow's run-time copy of the SRAM Liberty is preferred when present
set sram_liberty $root/build/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lib
if {![file exists $sram_liberty]} {
  set sram_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
}
if {[info exists ::env(CLOCK_SRAM_LIB)] && $::env(CLOCK_SRAM_LIB) ne ""} {
  set sram_liberty $::env(CLOCK_SRAM_LIB)
}

set constraints $root/constraints/tonopah_src_func.sdc
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
  set constraints $::env(CLOCK_SDC)
}

foreach file [list $database $cell_liberty $sram_liberty $constraints] {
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
  read_liberty $sram_liberty
  read_sdc $constraints
  set_propagated_clock [all_clocks]

  # Without SPEF the wires are estimated from placement. The tree's upper
  # levels run on met3 and met4, so met3 stands for the clock wires.
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF"
  } else {
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
} message]} {
  stop_with "tool error: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop_with "$database holds no design"
}

# ============================================================================
# Clock networks
# ============================================================================

# Every register instance, so that a trace never runs through one
set registers [dict create]
foreach instance [all_registers -cells] {
  dict set registers [get_full_name $instance] 1
}

set buffer_masters [dict create]
set results {}
set failures {}

foreach {clock insertion_limit skew_limit} $limits {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    lappend failures "$clock not defined"
    continue
  }

  # Sinks: register clock pins and the SRAM clk0 and clk1 pins
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] -1
  }
  if {[dict size $sinks] == 0} {
    lappend failures "$clock has no sinks"
    continue
  }

  # Trace from the port, counting the buffers and inverters passed since the
  # last other cell (the root gate). An ideal clock reaches its sinks with
  # none.
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "$clock has no port net"
    continue
  }
  set pending [list [list [$bterm getNet] 0]]
  set visited [dict create]
  set buffers [dict create]

  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net depth
    set pending [lrange $pending 0 end-1]
    set net_name [$net getName]
    if {[dict exists $visited $net_name]} {
      continue
    }
    dict set visited $net_name 1

    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set instance [$iterm getInst]
      set pin_name "[$instance getName]/[[$iterm getMTerm] getName]"

      if {[dict exists $sinks $pin_name]} {
        dict set sinks $pin_name $depth
        continue
      }
      if {[dict exists $registers [$instance getName]] || [[$instance getMaster] isBlock]} {
        continue
      }

      set master [[$instance getMaster] getName]
      if {![dict exists $buffer_masters $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set is_buffer 0
        if {$cell ne ""} {
          set is_buffer [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        }
        dict set buffer_masters $master $is_buffer
      }

      if {[dict get $buffer_masters $master]} {
        set next_depth [expr {$depth + 1}]
        dict set buffers [$instance getName] 1
      } else {
        set next_depth 0
      }
      foreach output [$instance getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next_depth]
        }
      }
    }
  }

  # Arrivals of the rising edge at every sink
  set unreached 0
  set unbuffered 0
  set latest -1e30
  set earliest 1e30
  set latest_pin ""
  set earliest_pin ""
  dict for {pin depth} $sinks {
    if {$depth < 0} {
      incr unreached
      continue
    }
    if {$depth == 0} {
      incr unbuffered
    }
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend failures "$clock arrival at $pin reads '$arrival'"
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $pin
    }
  }

  if {$unreached > 0} {
    lappend failures "$clock has $unreached sinks that the trace from its port did not reach"
    continue
  }
  if {$unbuffered > 0} {
    lappend failures "$clock has no built tree, $unbuffered of [dict size $sinks] sinks are reached without a clock buffer"
  }
  if {$latest_pin eq ""} {
    lappend failures "$clock has no arrival measured"
    continue
  }

  set skew [expr {$latest - $earliest}]
  set verdict pass
  if {$latest > $insertion_limit} {
    set verdict fail
    lappend failures [format "%s insertion delay %.3f ns above %.1f ns" $clock $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    set verdict fail
    lappend failures [format "%s skew %.3f ns above %.1f ns" $clock $skew $skew_limit]
  }
  if {$unbuffered > 0} {
    set verdict fail
  }
  lappend results [list $clock [dict size $sinks] [dict size $buffers] $latest $insertion_limit $skew $skew_limit \
                     $verdict $latest_pin $earliest_pin]
}

# ============================================================================
# Report
# ============================================================================

puts "clocks: database $database, corner $corner, parasitics $parasitics"
puts [format "clocks: %-10s  %5s  %7s  %9s  %5s  %6s  %5s  %s" \
        clock sinks buffers insertion limit skew limit result]
foreach result $results {
  lassign $result clock sinks buffers latest insertion_limit skew skew_limit verdict latest_pin earliest_pin
  puts [format "clocks: %-10s  %5d  %7d  %9.3f  %5.2f  %6.3f  %5.2f  %s" \
          $clock $sinks $buffers $latest $insertion_limit $skew $skew_limit $verdict]
  puts "clocks:   latest at $latest_pin, earliest at $earliest_pin"
}

set summary {}
foreach result $results {
  lassign $result clock sinks buffers latest insertion_limit skew
  lappend summary [format "%s %.2f/%.2f ns" $clock $latest $skew]
}

if {[llength $failures] > 0 || [llength $results] != [expr {[llength $limits] / 3}]} {
  foreach failure $failures {
    puts "clocks: $failure"
  }
  stop_with "[join $failures {; }] ($corner)"
}
puts "CLOCKS PASS: [join $summary {, }] insertion/skew at $corner"
exit 0
