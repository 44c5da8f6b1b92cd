# ============================================================================
# eco_antenna.tcl : antenna rounds and filler after the ECO's route
# ============================================================================

source flow/load.tcl
source flow/repair.tcl
source flow/channels.tcl
source flow/clock_eco.tcl
set_thread_count 8
load_stage eco_routed
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal ${signal_layer_min}-TopMetal1 -clock ${signal_layer_min}-TopMetal1
proc route_in_detail {} {
    global report_dir
    detailed_route \
        -output_drc $report_dir/eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes go in and the router completes the nets around them, as in the
# route stage. On run route-4's ECO database, diode placement stopped the tool
# with a segmentation fault in this session and in the ECO's; that database
# had lost cells to the constant-net edits, which synthesis no longer leaves.
# With ANTENNA_JUMPERS_ONLY set (the Makefile's fallback after such a stop)
# the rounds use jumpers only. Nets that stay over the ratio are reported,
# and sign-off's antenna check judges them.
set jumpers_only [expr {[info exists ::env(ANTENNA_JUMPERS_ONLY)] && $::env(ANTENNA_JUMPERS_ONLY) eq "1"}]
renumber_diodes
unfence_channels
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    if {$jumpers_only} {
        repair_antennas -iterations 1 -ratio_margin 10 -jumper_only
    } else {
        repair_antennas -iterations 1 -ratio_margin 10
    }
    route_in_detail
    incr rounds
}
fence_channels
set left [check_antennas]
if {$left > 0} {
    puts "eco_antenna: $left nets over the antenna ratio after $rounds rounds (jumpers only: $jumpers_only)"
} else {
    puts "eco_antenna: clean after $rounds rounds (jumpers only: $jumpers_only)"
}

# ----------------------------------------------------------------------------
# Filler and database
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
save_stage eco
