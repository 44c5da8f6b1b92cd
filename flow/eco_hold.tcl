# ============================================================================
# eco_hold.tcl : hold after the last clock edit, on its own extraction
# ============================================================================

# The ECO fix stage trims clock pins after the ECO's hold repair, so its
# edits had no hold figure of their own: run route-10 signed off at +0.029 ns
# on buffers[0]'s SRAM address, whose clock the trim had moved later. This
# stage reads the trimmed block with its extraction, repairs hold on data
# paths only, routes the repair and extracts it again. No clock cell or clock
# net is edited here. One pass per mode, each a session of its own, as in the
# ECO stage.
source flow/load.tcl
source flow/repair.tcl
source flow/channels.tcl
set_thread_count 8

set hold_pass [expr {[info exists ::env(HOLD_PASS)] ? $::env(HOLD_PASS) : "func"}]
switch -- $hold_pass {
    func {
        set hold_input  eco_fix
        set hold_output eco_hold_func
        set hold_sdc    $sdc_func
    }
    scan_shift {
        set hold_input  eco_hold_func
        set hold_output eco_hold
        set hold_sdc    $sdc_scan_shift
    }
    default {
        error "eco_hold: unknown pass '$hold_pass'"
    }
}
puts "eco_hold: pass $hold_pass, $hold_input to $hold_output"

read_db $build_dir/$hold_input.odb
set_kit_rc
set ::clock_tree_built 1
read_sdc $hold_sdc
if {$hold_pass eq "func"} {
    unset_case_analysis [get_ports scan_en]
}
set_dont_use $place_dont_use
limit_slew

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold on the extraction
# ----------------------------------------------------------------------------
foreach corner $corners {
    read_spef -corner $corner $build_dir/${hold_input}_$corner.spef
}

proc hold_figures {} {
    global corners
    set figures {}
    foreach corner $corners {
        lappend figures $corner [format %.3f [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]]
    }
    return $figures
}

set report [open $report_dir/${hold_output}.txt w]
set before [hold_figures]
puts "eco_hold: $hold_pass hold before repair (ns): $before"
puts $report "mode $hold_pass before $before"
set worst [tcl::mathfunc::min {*}[dict values $before]]

proc copy_extraction {} {
    global corners build_dir hold_input hold_output
    foreach corner [concat typ $corners] {
        file copy -force $build_dir/${hold_input}_$corner.spef $build_dir/${hold_output}_$corner.spef
    }
}

if {$worst >= $hold_margin} {
    puts "eco_hold: no endpoint within the margin of $hold_margin ns, database and extraction kept"
    puts $report "mode $hold_pass after $before"
    close $report
    save_stage $hold_output
    copy_extraction
    exit
}

# ----------------------------------------------------------------------------
# Pins and cells before the repair
# ----------------------------------------------------------------------------
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins [list [$inst getName] [[$term getMTerm] getName] \
            [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# New nets take estimates, every other net keeps its extraction.
remove_fillers
set_routing_layers -signal ${signal_layer_min}-TopMetal1 -clock ${signal_layer_min}-TopMetal1
foreach layer [array names route_adjust] {
    set_global_routing_layer_adjustment $layer $route_adjust($layer)
}
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -start_incremental

estimate_parasitics -placement
suppress_message STA 1648
suppress_message STA 1650
foreach corner $corners {
    read_spef -corner $corner $build_dir/${hold_input}_$corner.spef
}
unsuppress_message STA 1648
unsuppress_message STA 1650

repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] \
                                                      {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

set added 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] \
                                                    {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
puts "eco_hold: $added cells added, $moved cells resized or moved"

# A clock net whose pins changed would mean a clock edit, which this stage
# must not make.
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        if {[$net getSigType] eq "CLOCK"} {
            error "eco_hold: clock net $name changed by the hold repair"
        }
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
puts "eco_hold: wires of $changed changed nets removed"
global_route -end_incremental -congestion_report_file $report_dir/congestion_$hold_output.rpt

# ----------------------------------------------------------------------------
# Detailed route, antennas and filler
# ----------------------------------------------------------------------------
proc route_in_detail {} {
    global report_dir hold_output
    detailed_route \
        -output_drc $report_dir/${hold_output}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}
route_in_detail

unfence_channels
repair_routed_antennas route_in_detail $hold_output
fence_channels
filler_placement $fill_cells
global_connect
save_stage $hold_output

# ----------------------------------------------------------------------------
# Hold on the new extraction
# ----------------------------------------------------------------------------
extract_corners $build_dir/$hold_output
foreach corner $corners {
    read_spef -corner $corner $build_dir/${hold_output}_$corner.spef
}
set after [hold_figures]
puts "eco_hold: $hold_pass hold after repair (ns): $after"
puts $report "mode $hold_pass after $after"
close $report
report_worst_slack -max
