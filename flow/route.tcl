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
detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

check_antennas
report_route_wire_length -summary

save_stage route
