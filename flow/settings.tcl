# ============================================================================
# settings.tcl : kit views, corners and flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and checkpoints
# ----------------------------------------------------------------------------
set design_name  natoma_bdm
set build_dir    build/natoma_bdm
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir $::env(FLOW_BUILD_DIR)
}
set report_dir   $build_dir/reports
file mkdir $report_dir

if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
} else {
    set threads 8
}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2
set stdcell_dir  $kit_dir/libs.ref/sg13g2_stdcell
set sram_dir     $kit_dir/libs.ref/sg13g2_sram
set tech_lef     $stdcell_dir/lef/sg13g2_tech.lef
set stdcell_lef  $stdcell_dir/lef/sg13g2_stdcell.lef
set stdcell_gds  $stdcell_dir/gds/sg13g2_stdcell.gds
set rcx_rules    $kit_dir/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set layer_map    $kit_dir/libs.tech/klayout/tech/sg13g2.lyt

set buffer_macro   RM_IHPSG13_1P_256x48_c2_bm_bist
set history_macro  RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_macros    [list $buffer_macro $history_macro]

# Corners
# The fast SRAM view is characterized at -55 C, the cells at -40 C.
set corners            {slow fast}
set corner_cells(slow) slow_1p08V_125C
set corner_sram(slow)  slow_1p08V_125C
set corner_cells(fast) fast_1p32V_m40C
set corner_sram(fast)  fast_1p32V_m55C
set corner_cells(typ)  typ_1p20V_25C
set corner_sram(typ)   typ_1p20V_25C

proc corner_libs {corner} {
    global stdcell_dir sram_dir sram_macros corner_cells corner_sram
    set libs [list $stdcell_dir/lib/sg13g2_stdcell_$corner_cells($corner).lib]
    foreach macro $sram_macros {
        lappend libs $sram_dir/lib/${macro}_$corner_sram($corner).lib
    }
    return $libs
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set sdc_func        constraints/natoma_bdm_func.sdc
set sdc_scan_shift  constraints/natoma_bdm_scan_shift.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_period_ps  7500
set abc_driver       sg13g2_buf_4
set abc_load_ff      6.0
set tie_high         {sg13g2_tiehi L_HI}
set tie_low          {sg13g2_tielo L_LO}

# Clock gates and muxes come only from the wrappers, and every flop is
# mapped plain so that the scan step can swap it for its twin.
set synth_dont_use {
    sg13g2_sighold
    sg13g2_decap_*
    sg13g2_fill_*
    sg13g2_antennanp
    sg13g2_dlygate4sd*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_IOPad*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is fixed at RTL freeze: 632 die steps, which is what the rule
# below (52% starting utilization, 13% for scan) gave for the ACS_UNITS = 2
# synthesis. A later netlist keeps it, and the floorplan reports the
# utilization that results, so that growth of a few cells cannot move the
# die past its area goal.
set die_steps           632
set target_utilization  0.52
set scan_area_factor    1.13
set core_margin_x       4.80
set core_margin_y       7.56
set die_step_x          3.36
set die_step_y          2.52
set channel_width       70.0
set macro_halo          4.80
set row_height          3.78
set site_width          0.48

set pin_layer_vertical    Metal2
set pin_layer_horizontal  Metal3
set signal_layer_min      Metal2
set signal_layer_max      Metal5
set supply_layer_max      TopMetal1

# Tracks on the cells' own grid
set track_pitch_x  0.48
set track_pitch_y  0.42

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains  8
set scan_lockup  sg13g2_dllrq_1
set scan_twins {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width        0.44
set stripe_width      1.80
set stripe_pitch      30.24
set stripe_offset     9.45
set strap_width       2.20

# The straps' stacked vias to the Metal1 rails block every layer below, so a
# strap at a channel mouth took the horizontal tracks that all of that
# channel's nets need (run route-3: every global-route overflow lay in the
# history mouths' column of gcells, which held a VDD strap). A pitch of
# 76.80 um puts one strap in the halo gap beside each column, at 601.04 and
# 1,330.64 um from the die's west edge, clear of the mouths' gcells.
set strap_pitch       76.80
set strap_offset      20.24

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set place_density      0.60
set setup_margin       0.05
set hold_margin        0.05
set slew_margin        20
set cap_margin         20

# Repair may size and buffer with anything but these.
set place_dont_use {
    sg13g2_sighold
    sg13g2_decap_*
    sg13g2_fill_*
    sg13g2_antennanp
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_dfrbp_2
    sg13g2_sdfbbp_1
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_buffers        {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer    sg13g2_buf_8
set cts_cluster_size   8
set cts_buf_distance   100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjust(Metal2)  0.65
set route_adjust(Metal3)  0.50
set route_adjust(Metal4)  0.15
set route_adjust(Metal5)  0.15

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
set fill_cells  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
