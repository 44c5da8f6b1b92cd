# ============================================================================
# eco_antenna.tcl : antenna rounds and filler after the ECO's route
# ============================================================================

source flow/load.tcl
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
repair_routed_antennas route_in_detail eco

# ----------------------------------------------------------------------------
# Filler and database
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
save_stage eco
