# ============================================================================
# route.tcl : detailed route
# ============================================================================

source flow/load.tcl
load_stage global_route
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal ${signal_layer_min}-TopMetal1 -clock ${signal_layer_min}-TopMetal1
proc route_in_detail {} {
    global report_dir
    detailed_route \
        -output_drc $report_dir/route_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}

route_in_detail
save_stage route

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Long wires that the detailed route adds can break the antenna rules again
# (29 nets on run route-2). Diodes go in and the router repairs around them,
# up to five times, with the filler out of their way meanwhile.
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
save_stage route
