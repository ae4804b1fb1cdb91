# ----------------------------------------------------------------------------
# load.tcl  Corners, constraints and parasitics for the flow stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# Both corners take the SRAM's typical view, derated by the SDC
proc read_corners {} {
    global slow_lib fast_lib sram_lib
    define_corners slow fast
    read_liberty -corner slow $slow_lib
    read_liberty -corner slow $sram_lib
    read_liberty -corner fast $fast_lib
    read_liberty -corner fast $sram_lib
}

# Wire resistance and capacitance scale of each corner. The platform's layer
# values are nominal, while sign-off extracts with the kit's maximum rules at
# ss and its minimum rules at ff. On the routed R9 database these gave 32 to
# 40% more resistance and 2 to 14% more capacitance at ss, and 22 to 25% less
# and 1 to 9% less at ff, which cost 0.27 ns on the worst setup path.
set corner_rc_scale {
    slow  1.36  1.08
    fast  0.77  0.95
}

proc set_corner_rc {} {
    global kit_platform corner_rc_scale
    set file [open $kit_platform/setRC.tcl]
    set lines [split [read $file] "\n"]
    close $file
    foreach {corner resistance_scale capacitance_scale} $corner_rc_scale {
        set layers 0
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $line -> layer capacitance resistance]} {
                set_layer_rc -corner $corner -layer $layer -capacitance [expr {$capacitance * $capacitance_scale}] \
                    -resistance [expr {$resistance * $resistance_scale}]
                incr layers
            } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
                set_layer_rc -corner $corner -via $via -resistance $resistance
            }
        }
        if {$layers != 6} {
            error "load: $layers layers of the platform's RC values read, not 6"
        }
        set_wire_rc -corner $corner -signal -layer met1
        set_wire_rc -corner $corner -clock -layer met3
    }
}

# The flow leaves scan_en and test_mode free, so shift paths get hold repair
proc read_constraints {} {
    global project_root
    set ::test_pins_free 1
    read_sdc [file join $project_root constraints tonopah_src_func.sdc]
    set_corner_rc
}

proc open_stage {database} {
    read_db $database
    read_corners
    read_constraints

    # Probe cells and the low-power family stay out of repair
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe*_8 */sky130_fd_sc_hd__lpflow_*}]
}

# Each SRAM read net ends on its read buffer, which stays as placed, so
# repair must leave these nets alone (RSZ-3006 otherwise). Antenna repair may
# still add a diode to them, so they are freed again before it.
proc keep_read_nets {{keep 1}} {
    foreach pin [get_pins -hierarchical */u_sram/dout1*] {
        if {$keep} {
            set_dont_touch [get_nets -of_objects $pin]
        } else {
            unset_dont_touch [get_nets -of_objects $pin]
        }
    }
}

proc save_stage {name} {
    global build_dir
    write_db [file join $build_dir $name.odb]
}

# Worst setup and hold slack at each corner, to the log and to STAGE_timing.rpt
proc report_stage_timing {stage} {
    global build_dir
    set report [open [file join $build_dir ${stage}_timing.rpt] w]
    foreach {check delay} {setup max hold min} {
        foreach scene {slow fast} {
            set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
            set line [format "%s_slack_%s_ns %.3f" $check $scene [get_property [lindex $paths 0] slack]]
            puts $report $line
            puts "$stage: $line"
        }
    }
    close $report
    report_tns -digits 3
    report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
        > [file join $build_dir ${stage}_paths.rpt]
    report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
        >> [file join $build_dir ${stage}_paths.rpt]
}

# Each corner is extracted with the kit's own rules, maximum at ss and minimum
# at ff, and with via resistances, which the technology LEF leaves out. The
# platform's nominal rules read R9's worst setup path 0.27 ns short of
# sign-off. Writes PREFIX_slow.spef and PREFIX_fast.spef.
proc extract_corners {prefix} {
    global cut_resistance
    foreach {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef ${prefix}_$corner.spef
    }
}

# Extraction annotates nothing until its SPEF is read back
proc read_corner_spefs {prefix} {
    foreach corner {slow fast} {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
