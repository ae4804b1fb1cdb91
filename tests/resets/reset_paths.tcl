# ----------------------------------------------------------------------------
# reset_paths.tcl  Reset paths through asynchronous set and clear arcs
# ----------------------------------------------------------------------------

set corner ss_100C_1v60
if {[info exists ::env(RESET_CORNER)] && $::env(RESET_CORNER) ne ""} {
  set corner $::env(RESET_CORNER)
}

proc stop_with {message} {
  puts "resets: $::corner fail: $message"
  exit 1
}

# ============================================================================
# Bounds
# ============================================================================

# Each bound ends on the D pin of a synchronizer's first flop. The slack is
# the constraints' own, and their max_delay may not exceed the limit.
#   bound              port          first flops                                        limit (ns)
set bounds {
  read_reset_seen    rst_sample_n  u_fifo/u_read_reset/u_pending_sync/chain?0?*        16.000
  write_reset_seen   rst_out_n     u_fifo/u_write_reset/u_pending_sync/chain?0?*       12.121
  discard_count      rst_sample_n  u_ring_regs/g_count_sync*u_discard_sync/chain?0?*   12.121
  overflow_count     rst_sample_n  u_ring_regs/g_count_sync*u_overflow_sync/chain?0?*  12.121
  count_reset        rst_sample_n  u_ring_regs/u_count_reset_sync/chain?0?*            12.121
  sample_command     rst_ring_n    u_smp_ctrl/g_command?u_request_sync/chain?0?*       6.0605
  output_command     rst_ring_n    u_out_ctrl/g_command?u_request_sync/chain?0?*       8.000
}

# ============================================================================
# Inputs
# ============================================================================

if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
  stop_with "unknown corner $corner"
}

if {![info exists ::env(RESET_DB)] || $::env(RESET_DB) eq ""} {
  stop_with "RESET_DB names no database"
}
set database $::env(RESET_DB)

set root [file normalize [file join [file dirname [info script]] .. ..]]
if {[catch {source [file join $root flow settings.tcl]} message]} {
  stop_with "cannot read the flow settings: $message"
}
set cell_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
set wire_model   $kit_platform/setRC.tcl

set constraints $root/constraints/tonopah_src_func.sdc
if {[info exists ::env(RESET_SDC)] && $::env(RESET_SDC) ne ""} {
  set constraints $::env(RESET_SDC)
}

# The bounds through the set and clear arcs, read after the functional mode
set arc_constraints $root/constraints/tonopah_src_reset_arcs.sdc
if {[info exists ::env(RESET_ARCS_SDC)] && $::env(RESET_ARCS_SDC) ne ""} {
  set arc_constraints $::env(RESET_ARCS_SDC)
}

# A '%' in RESET_SPEF stands for the corner name
set spef ""
if {[info exists ::env(RESET_SPEF)] && $::env(RESET_SPEF) ne ""} {
  set spef [string map [list % $corner] $::env(RESET_SPEF)]
}

# RESET_ASYNC_ARCS=0 leaves the arcs as the timer has them by default, and
# every bound must then fail
set async_arcs 1
if {[info exists ::env(RESET_ASYNC_ARCS)] && $::env(RESET_ASYNC_ARCS) ne ""} {
  set async_arcs $::env(RESET_ASYNC_ARCS)
}

foreach file [list $database $cell_liberty $sram_lib $constraints $arc_constraints $wire_model {*}$spef] {
  if {![file readable $file]} {
    stop_with "cannot read $file"
  }
}

# ============================================================================
# Timing setup
# ============================================================================

# The constraints' derates stay in, as in sign-off. Functional mode holds
# test_mode low, so every reset path runs through its synchronizer's flops
# and not through the scan bypass.
if {[catch {
  read_db $database
  read_liberty $cell_liberty
  read_liberty $sram_lib
  read_sdc $constraints
  read_sdc $arc_constraints
  source $wire_model
  sta::set_preset_clr_arcs_enabled $async_arcs
} message]} {
  stop_with "tool error: $message"
}

if {[sta::preset_clr_arcs_enabled] != $async_arcs} {
  stop_with "asynchronous set and clear arcs not set to $async_arcs"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop_with "$database holds no design"
}

# Parasitics source
# Clocks are propagated only with a SPEF, which only a routed database has.
# Ahead of the tree, each clock is one unbuffered net, and its slew at the
# flops gave setup times of several nanoseconds.
if {[catch {
  if {$spef ne ""} {
    read_spef $spef
    set_propagated_clock [all_clocks]
    set parasitics "SPEF [file tail $spef], propagated clocks"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate, kit wire model, ideal clocks"
  }
} message]} {
  stop_with "tool error: $message"
}

# Drivers whose nets the SPEF leaves out, by name without escapes
set unannotated [dict create]
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^ (\S+)$} $line -> pin]} {
      dict set unannotated [string map {\\ {}} $pin] 1
    }
  }
}

# ============================================================================
# Path reports
# ============================================================================

set labels {
  {^clock \S+ \((rise|fall) edge\)$}
  {^clock network delay \((propagated|ideal)\)$}
  {^input external delay$}
  {^max_delay$}
  {^clock reconvergence pessimism$}
  {^library setup time$}
  {^clock uncertainty$}
}

# Paths of one report as dicts of start, end, group, start time, arrival,
# limit, slack and the cell pins passed. An empty list means no path. Any
# line of another shape is an error.
proc parse_paths {text port} {
  set paths {}
  set path {}
  set section head
  set previous ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\s*Delay\s+Time\s+Description$} $line]} {
      continue
    }
    if {[regexp {^No paths found\.$} $line]} {
      continue
    }
    if {[regexp {^Startpoint: (\S+)( \([^)]+\))?$} $line -> start]} {
      if {[dict size $path] > 0} {
        lappend paths $path
      }
      set path [dict create start $start drivers {} limit ""]
      set section launch
      set previous start
      continue
    }
    if {[dict size $path] == 0} {
      error "line outside a path: $line"
    }

    # Long names push the kind of start or end point to the next line
    if {[regexp {^\s+\([^)]+\)$} $line] && $previous in {start end}} {
      set previous ""
      continue
    }
    set previous ""

    if {[regexp {^Endpoint: (\S+)( \([^)]+\))?$} $line -> end]} {
      dict set path end $end
      set previous end
    } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
      dict set path group $group
    } elseif {[regexp {^Path Type: max$} $line]} {
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+data arrival time$} $line -> time]} {
      if {$section eq "launch"} {
        dict set path arrival $time
      }
      set section capture
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+data required time$} $line -> time]} {
      dict set path required $time
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> time]} {
      dict set path slack $time
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^] )?(\S+) \(([^)]+)\)$} $line -> delay time pin cell]} {
      if {$section ne "launch"} {
        error "pin after the arrival: $line"
      }
      if {$cell ne "in" && $cell ne "out"} {
        dict lappend path drivers $pin
      } elseif {$pin ne $port} {
        error "path through port $pin"
      }
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^] )?(.+)$} $line -> delay time label]} {
      set known 0
      foreach pattern $::labels {
        if {[regexp $pattern $label]} {
          set known 1
        }
      }
      if {!$known} {
        error "unknown line: $line"
      }
      if {$label eq "max_delay"} {
        dict set path limit $delay
      } elseif {$label eq "input external delay"} {
        dict set path start_time $time
      }
    } else {
      error "unknown line: $line"
    }
  }
  if {[dict size $path] > 0} {
    lappend paths $path
  }
  foreach path $paths {
    foreach key {end group start_time arrival required slack} {
      if {![dict exists $path $key]} {
        error "path from [dict get $path start] without $key"
      }
    }
  }
  return $paths
}

# ============================================================================
# Bounds
# ============================================================================

set failures {}
set lines {}

foreach {bound port cells limit} $bounds {
  set result ""
  set endpoint "-"
  set delay "-"
  set required "-"
  set slack "-"

  set flops [get_cells -quiet $cells]
  set pins [get_pins -quiet -of_objects $flops -filter "direction == input && name == D"]
  if {[llength [get_ports -quiet $port]] == 0} {
    set result "no port $port"
  } elseif {[llength $flops] == 0} {
    set result "no cell matches $cells"
  } elseif {[llength $pins] != [llength $flops]} {
    set result "[llength $pins] D pins on [llength $flops] cells of $cells"
  }

  if {$result eq ""} {
    if {[catch {
      sta::redirect_string_begin
      report_checks -path_delay max -from [get_ports $port] -to $pins -digits 3 -format full
      set text [sta::redirect_string_end]
      puts $text
      set paths [parse_paths $text $port]
    } message]} {
      catch {sta::redirect_string_end}
      set result "report not read, $message"
    }
  }

  if {$result eq "" && [llength $paths] == 0} {
    set result "no paths found"
  }

  if {$result eq ""} {
    set worst [lindex [lsort -real -index 1 [lmap path $paths {list $path [dict get $path slack]}]] 0 0]
    set endpoint [dict get $worst end]
    set delay [format %.3f [expr {[dict get $worst arrival] - [dict get $worst start_time]}]]
    set slack [format %.3f [dict get $worst slack]]
    set bound_limit [dict get $worst limit]

    set bare 0
    foreach driver [dict get $worst drivers] {
      if {[dict exists $unannotated [string map {\\ {}} $driver]]} {
        incr bare
      }
    }

    if {$bound_limit eq ""} {
      set result "no max_delay on the path, group [dict get $worst group]"
    } else {
      set required [format %.3f $bound_limit]
      if {$bound_limit > $limit + 0.001} {
        set result [format "max_delay %.3f ns above %.3f ns" $bound_limit $limit]
      } elseif {$slack < 0} {
        set result "negative slack"
      } elseif {$bare > 0} {
        set result "$bare drivers on the path without parasitics"
      }
    }
  }

  if {$result eq ""} {
    set verdict pass
  } else {
    set verdict "fail, $result"
    lappend failures "$bound $result"
  }
  lappend lines [format "resets: %s %-16s %-12s delay %6s  limit %6s  slack %6s  %s  %s" \
                   $corner $bound $port $delay $required $slack $endpoint $verdict]
}

# ============================================================================
# Report
# ============================================================================

puts "resets: $corner database $database"
puts "resets: $corner constraints $constraints"
puts "resets: $corner parasitics $parasitics, asynchronous arcs [expr {$async_arcs ? {enabled} : {disabled}}]"
foreach line $lines {
  puts $line
}

if {[llength $failures] > 0} {
  stop_with [join $failures "; "]
}
puts "resets: $corner pass"
exit 0
