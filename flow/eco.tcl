# ============================================================================
# eco.tcl : constant nets, design rules and timing on the routed block
# ============================================================================

source flow/load.tcl
source flow/repair.tcl
load_stage route
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_dont_use $place_dont_use
limit_slew

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Instance names
# ----------------------------------------------------------------------------
# Verilog keeps instance and net names in one namespace, and trees built
# before commit 416f6a4 named their buffers after their nets.
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_buf"
        incr renamed
    }
}
puts "eco: $renamed instances renamed apart from their nets"

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The extraction is written out and read back for each corner, so that both
# corners are timed on it.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco_before.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# The filler leaves room for the repair and comes back before the route.
remove_fillers

# ----------------------------------------------------------------------------
# Constant nets
# ----------------------------------------------------------------------------
# Synthesis left inverters and buffers on tie cells, whose outputs run across
# the core as constants that the design repair does not buffer (run route-2:
# 320 pins over the slew limit, the worst at 4.8 ns on a 0.69 pF net). Every
# load of such a net gets a tie cell of the output's value beside it, and the
# inverter, its tie and the antenna diodes on the net go.
set tie_of(0) [list [$db findMaster [lindex $tie_low 0]] [lindex $tie_low 1]]
set tie_of(1) [list [$db findMaster [lindex $tie_high 0]] [lindex $tie_high 1]]
set constant_cells 0
set new_ties 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(inv|buf)_} $master -> kind]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
        continue
    }
    set source ""
    foreach term [$input getITerms] {
        if {[$term isOutputSignal]} {
            set source [$term getInst]
        }
    }
    if {$source eq "" || [llength [$input getBTerms]] > 0} {
        continue
    }
    switch [[$source getMaster] getName] \
        [lindex $tie_low 0]  { set value 0 } \
        [lindex $tie_high 0] { set value 1 } \
        default              { continue }
    if {$kind eq "inv"} {
        set value [expr {1 - $value}]
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
        continue
    }
    lassign $tie_of($value) tie_master tie_pin
    foreach term [$output getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set load [$term getInst]
        if {[[$load getMaster] getName] eq "sg13g2_antennanp"} {
            odb::dbInst_destroy $load
            continue
        }
        set tie [odb::dbInst_create $block $tie_master "constant_tie_$new_ties"]
        $tie setLocation {*}[$load getLocation]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block "constant_net_$new_ties"]
        $term disconnect
        $term connect $net
        [$tie findITerm $tie_pin] connect $net
        incr new_ties
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[llength [$input getITerms]] == 1} {
        odb::dbInst_destroy $source
        odb::dbNet_destroy $input
    }
    incr constant_cells
}
puts "eco: $constant_cells constant inverters and buffers replaced by $new_ties tie cells"
global_connect

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build_dir/eco_before.spef
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0 -repair_tns 20
remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Every signal and clock wire is removed and routed again from fresh guides.
# Keeping the wires of untouched nets left the router with segments it
# refused (DRT-1010, non-orthogonal wires at moved pins) on this block.
set wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "eco: $wires wires removed"

# The incremental router stopped inside the setup repair on this database
# (GRT-0703, a pin that no segment reached), so the guides are made afresh.
set_routing_layers -signal ${signal_layer_min}-TopMetal1 -clock ${signal_layer_min}-TopMetal1
foreach layer [array names route_adjust] {
    set_global_routing_layer_adjustment $layer $route_adjust($layer)
}
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_eco.rpt
repair_antennas -iterations 5
check_antennas
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
proc route_in_detail {} {
    global report_dir
    detailed_route \
        -output_drc $report_dir/eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}

route_in_detail

# The new route broke the antenna rule on 21 nets (run eco-1), so diodes go in
# and the router repairs around them, as after the first detailed route.
set rounds 0
while {[check_antennas] && $rounds < 5} {
    remove_fillers
    repair_antennas
    filler_placement $fill_cells
    global_connect
    route_in_detail
    incr rounds
}
check_antennas

save_stage eco
