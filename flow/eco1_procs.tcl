# ============================================================================
# eco1_procs.tcl : shared procedures of the ECO 1 stages
# ============================================================================

# ----------------------------------------------------------------------------
# State before an edit
# ----------------------------------------------------------------------------
# Each net is described by its pins with the master, place and orientation
# of their cells. A net whose description changes is routed again.
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins [list [$inst getName] [[$term getMTerm] getName] \
            [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach term [$net getBTerms] {
        lappend pins [list [$term getName]]
    }
    return [lsort $pins]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc take_snapshot {} {
    global block pins_before nets_before cells_before
    set pins_before  [dict create]
    set nets_before  [dict create]
    set cells_before [dict create]
    foreach net [$block getNets] {
        dict set nets_before [$net getName] 1
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set pins_before [$net getName] [net_pins $net]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            dict set cells_before [$inst getName] [cell_state $inst]
        }
    }
}

proc changed_nets {} {
    global block pins_before
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            lappend found $net
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Changed nets take a placement estimate, the others keep the extraction
# named by spef_prefix. The whole estimate comes first, since the repair
# refuses to start while edits are pending in the estimator (EST-0104), and
# the extraction's warnings about nets and pins that are gone are held back.
proc estimate_changed {} {
    global corners spef_prefix
    estimate_parasitics -placement
    foreach code {1648 1650 1651} {
        suppress_message STA $code
    }
    foreach corner $corners {
        read_spef -corner $corner ${spef_prefix}_$corner.spef
    }
    foreach code {1648 1650 1651} {
        unsuppress_message STA $code
    }
    foreach net [changed_nets] {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            est::estimate_parasitic_net [get_nets [$net getName]]
        }
    }
    report_worst_slack -max
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_antenna {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# Input pins and ports on a net, antenna diodes left out.
proc live_loads {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ![is_antenna [$term getInst]]} {
            incr count
        }
    }
    return $count
}

# Cells and nets that the tools add take the ECO's prefix. Registers keep
# the names that the new netlist gives them.
proc prefix_new {registers} {
    global block cells_before nets_before
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] && ![string match eco1_* $name]
                && ![string match sg13g2_fill_* [[$inst getMaster] getName]] && [lsearch -exact $registers $name] < 0} {
            $inst rename eco1_$name
            incr renamed
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $nets_before [$net getName]] && ![string match eco1_* [$net getName]]
                && [$net getSigType] in {SIGNAL CLOCK}} {
            $net rename eco1_[$net getName]
        }
    }
    puts "eco1: $renamed new cells renamed"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Every cell of the snapshot is locked, except those released by name, so
# that only new cells move.
proc legalize_new {{released {}}} {
    global block cells_before
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]
                && [lsearch -exact $released [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Cells of the snapshot that the repair resized and that now overlap a
# neighbour, which the legalizer must then move.
proc resized_overlaps {} {
    global block cells_before
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            continue
        }
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            if {$other eq $inst || ![$other isPlaced]} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
                    && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Repair scope
# ----------------------------------------------------------------------------
# The repair may edit the given nets, the new cells and the cells of the
# snapshot on those nets, which it may resize or move behind a buffer. Every
# other cell and net is held, and so is the whole clock network. Returns the
# cells and nets that were held, for hold_release.
proc hold_outside {free_nets} {
    global block cells_before
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    set free [dict create]
    foreach net $free_nets {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $clock_nets [$net getName]]} {
            dict set free [$net getName] 1
        }
    }
    set held_cells {}
    set held_nets {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set touched 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[dict exists $free [$net getName]]} {
                set touched 1
            }
            if {[$term isOutputSignal] && [dict exists $clock_nets [$net getName]]} {
                set touched 0
                break
            }
        }
        if {!$touched} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $free [$net getName]]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    puts "eco1: [llength $held_cells] cells and [llength $held_nets] nets held, [dict size $free] nets free"
    return [list $held_cells $held_nets]
}

proc hold_release {held} {
    lassign $held cells nets
    foreach inst $cells {
        $inst setDoNotTouch 0
    }
    foreach net $nets {
        $net setDoNotTouch 0
    }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
proc start_incremental_route {} {
    global signal_layer_min route_adjust
    set_routing_layers -signal ${signal_layer_min}-TopMetal1 -clock ${signal_layer_min}-TopMetal1
    foreach layer [array names route_adjust] {
        set_global_routing_layer_adjustment $layer $route_adjust($layer)
    }
    set_global_routing_layer_adjustment TopMetal1 0.15
    global_route -start_incremental
}

# Changed nets lose their wires and are laid again with the new ones.
# Returns the counts of nets rerouted and nets new.
proc finish_incremental_route {tag} {
    global report_dir
    set rerouted 0
    set routed_new 0
    foreach net [changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        } else {
            incr routed_new
        }
    }
    puts "eco1: wires of $rerouted changed nets removed, $routed_new new nets"
    global_route -end_incremental -congestion_report_file $report_dir/congestion_$tag.rpt
    return [list $rerouted $routed_new]
}

proc route_in_detail {} {
    global report_dir route_tag
    detailed_route \
        -output_drc $report_dir/${route_tag}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
# Design rule violators of the timer as {pin kind}, for the kinds given.
proc rule_violators {kinds} {
    set found {}
    foreach kind $kinds {
        sta::redirect_string_begin
        report_check_types -$kind -violators
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin]} {
                lappend found [list $pin $kind]
            }
        }
    }
    return $found
}

proc report_slack {tag} {
    global corners
    foreach corner $corners {
        puts [format "eco1: %s, %s corner, setup %.3f ns, hold %.3f ns" $tag $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    report_tns
}
