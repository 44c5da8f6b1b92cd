# ============================================================================
# load.tcl : timing views and parasitics for a stage
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# ----------------------------------------------------------------------------
# Parasitics by corner
# ----------------------------------------------------------------------------
# Sign-off extracts once with the kit's rules and scales every capacitance by
# the corner's factor below, resistance unchanged. The flow does the same in
# its estimates and its extraction, so that repair sees the maximum RC at the
# slow corner and the minimum RC at the fast one.
array set capacitance_scale {
    slow  1.12
    fast  0.88
}

# Layer values are the kit's fit for its own extraction rules, at nominal.
proc set_kit_rc {} {
    global capacitance_scale
    set layers {
        Metal1   8.54576E-03  1.0E-10
        Metal2   2.53519E-03  1.69121E-04
        Metal3   1.54329E-03  1.82832E-04
        Metal4   6.31424E-04  1.66454E-04
        Metal5   6.84051E-04  8.57431E-05
    }
    set vias {
        Via1     2.0E-3
        Via2     2.0E-3
        Via3     2.0E-3
        Via4     2.0E-3
        TopVia1  0.4E-3
    }
    set wires {
        -signal  2.07259E-03  1.73072E-04
        -clock   2.48603E-03  1.44812E-04
    }

    foreach corner [get_scenes] {
        set scale 1.0
        if {[info exists capacitance_scale($corner)]} {
            set scale $capacitance_scale($corner)
        }
        foreach {layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        foreach {via resistance} $vias {
            set_layer_rc -corner $corner -via $via -resistance $resistance
        }
        foreach {kind resistance capacitance} $wires {
            set_wire_rc -corner $corner $kind -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
    }
}

# One extraction is written as the typical corner's file and again for each
# timed corner with its capacitance unit scaled, which is exactly what
# sign-off reads, and each timed corner is annotated from its own file.
# Extraction rewrites the routed wires and drops the router's patches, so the
# database must be written before this is called.
proc extract_corners {spef_prefix} {
    global rcx_rules corners capacitance_scale
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rcx_rules
    set nominal ${spef_prefix}_typ.spef
    write_spef $nominal

    foreach corner $corners {
        set source [open $nominal r]
        set target [open ${spef_prefix}_$corner.spef w]
        fconfigure $source -translation binary
        fconfigure $target -translation binary
        set unit_found 0
        while {[gets $source line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                if {$line ne "*C_UNIT 1 PF"} {
                    error "extract_corners: unexpected capacitance unit '$line' in $nominal"
                }
                puts $target "*C_UNIT $capacitance_scale($corner) PF"
                set unit_found 1
                break
            }
            puts $target $line
        }
        if {!$unit_found} {
            error "extract_corners: no capacitance unit in $nominal"
        }
        fcopy $source $target
        close $source
        close $target
        read_spef -corner $corner ${spef_prefix}_$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------
# scan_en is left free in the flow, so that repair buffers its net, which the
# case analysis of functional mode would hide, and repairs hold on the scan
# paths as well.
proc load_stage {stage} {
    global build_dir sdc_func
    read_db $build_dir/$stage.odb
    set_kit_rc
    read_sdc $sdc_func
    unset_case_analysis [get_ports scan_en]
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
}

# ----------------------------------------------------------------------------
# Antennas on the routed block
# ----------------------------------------------------------------------------
# Wires that a detailed route adds can break the antenna rule again (29 nets
# on run route-2, 21 on run eco-1). Diodes go in and the router completes the
# nets around them, for up to five rounds. The margin also protects nets just
# under the ratio, which the next route could push over it. A block that still
# breaks the rule is written aside and the stage fails.
proc repair_routed_antennas {route_command stage} {
    global build_dir
    set rounds 0
    while {[check_antennas] > 0 && $rounds < 5} {
        repair_antennas -iterations 1 -ratio_margin 10
        $route_command
        incr rounds
    }
    if {[check_antennas] > 0} {
        write_db $build_dir/${stage}_antenna.odb
        error "antenna ratio still broken after $rounds rounds, database written to ${stage}_antenna.odb"
    }
    puts "antennas: clean after $rounds rounds of repair"
}
