# ============================================================================
# global_route.tcl : global route, repair, antennas and fill
# ============================================================================

source flow/load.tcl
source flow/repair.tcl
load_stage cts
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

set_dont_use $place_dont_use
limit_slew

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Metal2 is crowded by cell pins and macro pins, so it gets the largest
# capacity cut. Signals may also take TopMetal1 between the supply straps,
# since no lower layer runs vertically over the SRAM columns: the history
# nets had to pass around the column's west edge and overflowed there (run
# route-1, 585 overflows after 50 iterations on Metal2 to Metal5). TopMetal2
# carries nothing.
set route_top TopMetal1

# The read registers sit in the channels now, so their nets run along them on
# Metal3 past the straps' via stacks. At 0.50 two channel gcells beside a
# strap stayed one track short (run route-4, 50 iterations).
set route_adjust(Metal3) 0.45

set_routing_layers -signal ${signal_layer_min}-${route_top} -clock ${signal_layer_min}-${route_top}
foreach layer [array names route_adjust] {
    set_global_routing_layer_adjustment $layer $route_adjust($layer)
}
set_global_routing_layer_adjustment $route_top 0.15
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt

# Repairs at global route change cells and nets, so the router updates its
# guides for them incrementally before the detailed route reads them. Setup
# is not repaired here: at this size one pass of the setup repair inside the
# incremental route ran for over 20 minutes without a result (run route-2),
# and setup reads about 0.6 ns worse on these estimates than once extracted.
# What setup misses remain is repaired on the routed block.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations 5
if {[check_antennas] > 0} {
    save_stage global_route_antenna
    error "antenna ratio broken after the repair, database written to global_route_antenna.odb"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Filler goes in before detailed routing, without decap cells. The antenna
# repair has legalized its diodes already, and no cell moves after it, so
# that the router's guides still fit.
filler_placement $fill_cells
global_connect
save_stage global_route
