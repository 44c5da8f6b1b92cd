# ============================================================================
# natoma_bdm_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the clock muxes pass the functional clocks and the reset
# synchronizers are in the path.
set_case_analysis 0 [get_ports scan_mode]

# Every clock gate follows its own enable, and every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# clk_cfg
# ----------------------------------------------------------------------------
# The chip top divides clk_cfg from the clk_core source and delivers both
# edge-aligned, so paths between them are timed as synchronous.
create_clock -name clk_cfg -period 15.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.45 [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05 [get_clocks clk_cfg]

# ----------------------------------------------------------------------------
# clk_fec
# ----------------------------------------------------------------------------
create_clock -name clk_fec -period 10.0 [get_ports clk_fec]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fec]
set_clock_uncertainty -hold  0.05 [get_clocks clk_fec]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source constraints/natoma_bdm_environment.sdc
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Channelizer stream (west, clk_core)
# ----------------------------------------------------------------------------
set channelizer [at_mean_arrival clk_core]
set channelizer_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$channelizer -max 4.9 $channelizer_inputs
set_input_delay  {*}$channelizer -min 0.0 $channelizer_inputs
set_output_delay {*}$channelizer -max 4.9 [get_ports s_axis_tready]
set_output_delay {*}$channelizer -min 0.0 [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# Decoder stream (east, clk_fec)
# ----------------------------------------------------------------------------
set decoder [at_mean_arrival clk_fec]
set_input_delay  {*}$decoder -max 4.0 [get_ports m_axis_tready]
set_input_delay  {*}$decoder -min 0.0 [get_ports m_axis_tready]
set decoder_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$decoder -max 4.0 $decoder_outputs
set_output_delay {*}$decoder -min 0.0 $decoder_outputs

# ----------------------------------------------------------------------------
# Register interface (north, clk_cfg)
# ----------------------------------------------------------------------------
set registers [at_mean_arrival clk_cfg]
set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                                s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                                 s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay  {*}$registers -max 6.75 $register_inputs
set_input_delay  {*}$registers -min 0.0  $register_inputs
set_output_delay {*}$registers -max 6.75 $register_outputs
set_output_delay {*}$registers -min 0.0  $register_outputs

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------
# The ports carry no data here but keep a budget on the clock of the flop
# behind them. Every chain starts in the clk_core tree, and the last one
# ends in the clk_fec tree.
set test_core [at_mean_arrival clk_core]
set test_fec  [at_mean_arrival clk_fec]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$test_core -max 3.75 [get_ports {scan_in*}]
set_input_delay  {*}$test_core -min 0.0  [get_ports {scan_in*}]
set_output_delay {*}$test_core -max 3.75 $core_scan_outputs
set_output_delay {*}$test_core -min 0.0  $core_scan_outputs
set_output_delay {*}$test_fec  -max 3.75 [get_ports {scan_out[7]}]
set_output_delay {*}$test_fec  -min 0.0  [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset pin is asynchronous and is sampled only by the first stage of its
# synchronizers, where it is bounded to 3 ns.
set core_reset_pins [get_pins {u_rsync_core.stage1_q_reg/D u_rsync_core_fec.stage1_q_reg/D}]
set_max_delay 3.0 -from [get_ports rst_core_n] -to $core_reset_pins
# The first stage may go metastable by design, so it has no hold check.
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_pins

# rst_fec_n is bounded the same way into both of its synchronizers.
set fec_reset_pins [get_pins {u_rsync_fec.stage1_q_reg/D u_rsync_fec_core.stage1_q_reg/D}]
set_max_delay 3.0 -from [get_ports rst_fec_n] -to $fec_reset_pins
# The first stages may go metastable by design, so they have no hold check.
set_false_path -hold -from [get_ports rst_fec_n] -to $fec_reset_pins

# rst_cfg_n is bounded the same way into its synchronizer.
set cfg_reset_pins [get_pins {u_rsync_cfg.stage1_q_reg/D}]
set_max_delay 3.0 -from [get_ports rst_cfg_n] -to $cfg_reset_pins
# The first stage may go metastable by design, so it has no hold check.
set_false_path -hold -from [get_ports rst_cfg_n] -to $cfg_reset_pins

# ----------------------------------------------------------------------------
# FIFO crossings between clk_core and clk_fec
# ----------------------------------------------------------------------------
# Each crossing is bounded by the shorter of the two periods, 7.5 ns. A Gray
# pointer changes at most once per cycle of its own clock and must never have
# two changes in flight, so each bit reaches its first sync stage within the
# shorter period, whichever side it starts from.
set write_sync [get_pins {u_out_fifo.u_write_sync.stage1_q*_reg/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to $write_sync
# The first sync stage may go metastable by design, so it has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to $write_sync

# The Gray read pointer is bounded the same way into the clk_core side.
set read_sync [get_pins {u_out_fifo.u_read_sync.stage1_q*_reg/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fec] -to $read_sync
# The first sync stage may go metastable by design, so it has no hold check.
set_false_path -hold -from [get_clocks clk_fec] -to $read_sync

# A FIFO word is written on the clk_core edge that advances the write pointer
# and is read only after that pointer has passed two clk_fec flops. With the
# pointer's bound, the word settles before the pointer can announce it.
set fifo_words [get_cells {u_out_fifo.entries*_reg}]
set_max_delay 7.5 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_fec]
# The word is stable for two clk_fec cycles before it is read, so no hold.
set_false_path -hold -from $fifo_words -to [get_clocks clk_fec]

# ----------------------------------------------------------------------------
# Scan link into the clk_fec tree
# ----------------------------------------------------------------------------
# The lockup latch that feeds the clk_fec part of the last chain holds
# clk_core data. The link moves data only in scan shift, where one clock
# drives both trees, so here it is bounded like the FIFO crossings, by the
# shorter of the two periods.
set fec_lockup [get_cells {scan_lockup_u_mux_fec_u_cell}]
set_max_delay 7.5 -ignore_clock_latency -from $fec_lockup -to [get_clocks clk_fec]
# In functional mode the link carries nothing, so it has no hold check.
set_false_path -hold -from $fec_lockup -to [get_clocks clk_fec]
