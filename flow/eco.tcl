# ============================================================================
# eco.tcl : timing repair on the routed block
# ============================================================================

source flow/load.tcl
source flow/repair.tcl
load_stage route
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_dont_use $place_dont_use
limit_slew

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Cells and nets before the repair
# ----------------------------------------------------------------------------
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $states
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        set terms {}
        foreach term [$net getITerms] {
            lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

remove_fillers
set cells_before [cell_states $block]
set pins_before  [net_pins $block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0 -repair_tns 20
remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Every net whose pins changed, or whose cells moved or were resized, loses
# its wires and is routed again.
set cells_after [cell_states $block]
set pins_after  [net_pins $block]
set touched {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend touched $name
    }
}
dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
        continue
    }
    foreach term [[$block findInst $name] getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK}} {
            lappend touched [[$term getNet] getName]
        }
    }
}
set touched [lsort -unique $touched]
set wires 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "eco: [llength $touched] nets touched, $wires wires removed"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
set_routing_layers -signal ${signal_layer_min}-TopMetal1 -clock ${signal_layer_min}-TopMetal1
detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
filler_placement $fill_cells
global_connect
check_antennas

save_stage eco
