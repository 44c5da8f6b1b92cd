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
# Diode placement stops with a segmentation fault on the ECO's database, in
# this session too (run route-4), so the rounds here use jumpers only. Nets
# that stay over the ratio are reported, and sign-off's antenna check judges
# them.
set rounds 0
while {[check_antennas] > 0 && $rounds < 2} {
    repair_antennas -iterations 1 -ratio_margin 10 -jumper_only
    route_in_detail
    incr rounds
}
set left [check_antennas]
if {$left > 0} {
    puts "eco_antenna: $left nets over the antenna ratio after $rounds jumper rounds"
} else {
    puts "eco_antenna: clean after $rounds jumper rounds"
}

# ----------------------------------------------------------------------------
# Filler and database
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
save_stage eco
