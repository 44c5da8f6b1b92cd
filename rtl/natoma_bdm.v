// ============================================================================
// natoma_bdm.v : burst demodulator top level
// ============================================================================

module natoma_bdm #(
    parameter ACS_UNITS = 2
) (
    // clocks and resets
    input  wire        clk_core,
    input  wire        clk_cfg,
    input  wire        clk_fec,
    input  wire        scan_clk,
    input  wire        rst_core_n,
    input  wire        rst_cfg_n,
    input  wire        rst_fec_n,

    // test
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    // channelizer stream
    input  wire [31:0] s_axis_tdata,
    input  wire [7:0]  s_axis_tuser,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    // decoder stream
    output wire [15:0] m_axis_tdata,
    output wire [8:0]  m_axis_tuser,
    output wire        m_axis_tlast,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,

    // register interface
    input  wire [7:0]  s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [7:0]  s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready
);

    // ------------------------------------------------------------------------
    // Clock selection
    // ------------------------------------------------------------------------

    wire core_clk;
    wire cfg_clk;
    wire fec_clk;

    bdm_clock_mux u_mux_core (
        .clk_func  (clk_core),
        .clk_scan  (scan_clk),
        .select    (scan_mode),
        .clk_out   (core_clk)
    );

    bdm_clock_mux u_mux_cfg (
        .clk_func  (clk_cfg),
        .clk_scan  (scan_clk),
        .select    (scan_mode),
        .clk_out   (cfg_clk)
    );

    bdm_clock_mux u_mux_fec (
        .clk_func  (clk_fec),
        .clk_scan  (scan_clk),
        .select    (scan_mode),
        .clk_out   (fec_clk)
    );

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire cfg_rst_n;
    wire fec_rst_n;
    wire core_rst_fec_n;
    wire fec_rst_core_n;

    bdm_reset_sync u_rsync_core (
        .clk       (core_clk),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    bdm_reset_sync u_rsync_cfg (
        .clk       (cfg_clk),
        .rst_in_n  (rst_cfg_n),
        .scan_mode (scan_mode),
        .rst_out_n (cfg_rst_n)
    );

    bdm_reset_sync u_rsync_fec (
        .clk       (fec_clk),
        .rst_in_n  (rst_fec_n),
        .scan_mode (scan_mode),
        .rst_out_n (fec_rst_n)
    );

    // core reset seen by the decoder side of the FIFO
    bdm_reset_sync u_rsync_core_fec (
        .clk       (fec_clk),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_fec_n)
    );

    // decoder reset seen by the core side of the FIFO
    bdm_reset_sync u_rsync_fec_core (
        .clk       (core_clk),
        .rst_in_n  (rst_fec_n),
        .scan_mode (scan_mode),
        .rst_out_n (fec_rst_core_n)
    );

    // Both sides of the FIFO clear on either reset, so neither side replays or skips words.
    wire fifo_wr_rst_n = core_rst_n & fec_rst_core_n;
    wire fifo_rd_rst_n = fec_rst_n & core_rst_fec_n;

    // ------------------------------------------------------------------------
    // Regional clock gates
    // ------------------------------------------------------------------------

    wire [3:0] gate_enable_next;
    wire       input_clk;
    wire       buffers_clk;
    wire       trellis_clk;
    wire       output_clk;

    bdm_clock_gate u_gate_input (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .enable_next (gate_enable_next[0]),
        .test_enable (scan_en),
        .clk_gated   (input_clk)
    );

    bdm_clock_gate u_gate_buffers (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .enable_next (gate_enable_next[1]),
        .test_enable (scan_en),
        .clk_gated   (buffers_clk)
    );

    bdm_clock_gate u_gate_trellis (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .enable_next (gate_enable_next[2]),
        .test_enable (scan_en),
        .clk_gated   (trellis_clk)
    );

    bdm_clock_gate u_gate_output (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .enable_next (gate_enable_next[3]),
        .test_enable (scan_en),
        .clk_gated   (output_clk)
    );

    // ------------------------------------------------------------------------
    // Input port and framing
    // ------------------------------------------------------------------------

    wire        buffer_ready;
    wire        burst_start;
    wire [7:0]  burst_tag;
    wire [23:0] burst_freq;
    wire        symbol_valid;
    wire [11:0] symbol_i;
    wire [11:0] symbol_q;
    wire        symbol_last;
    wire        event_burst;
    wire        event_symbol;
    wire        event_drop;
    wire        event_cut;
    wire        event_stray;
    wire        event_stall;
    wire        input_active;

    bdm_axis_in u_axis_in (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .buffer_ready  (buffer_ready),
        .burst_start   (burst_start),
        .burst_tag     (burst_tag),
        .burst_freq    (burst_freq),
        .symbol_valid  (symbol_valid),
        .symbol_i      (symbol_i),
        .symbol_q      (symbol_q),
        .symbol_last   (symbol_last),
        .event_burst   (event_burst),
        .event_symbol  (event_symbol),
        .event_drop    (event_drop),
        .event_cut     (event_cut),
        .event_stray   (event_stray),
        .event_stall   (event_stall),
        .input_active  (input_active)
    );

    // ------------------------------------------------------------------------
    // Carrier derotation
    // ------------------------------------------------------------------------

    wire        nco_valid;
    wire [11:0] nco_i;
    wire [11:0] nco_q;
    wire        nco_last;
    wire        nco_busy;

    bdm_nco u_nco (
        .clk          (input_clk),
        .rst_n        (core_rst_n),
        .burst_start  (burst_start),
        .burst_freq   (burst_freq),
        .symbol_valid (symbol_valid),
        .symbol_i     (symbol_i),
        .symbol_q     (symbol_q),
        .symbol_last  (symbol_last),
        .nco_valid    (nco_valid),
        .nco_i        (nco_i),
        .nco_q        (nco_q),
        .nco_last     (nco_last),
        .nco_busy     (nco_busy)
    );

    // ------------------------------------------------------------------------
    // Burst buffers
    // ------------------------------------------------------------------------

    wire [2:0]   loop_gain;
    wire [9:0]   step_cost;
    wire [3:0]   fill_select;
    wire [3:0]   fill_done;
    wire [31:0]  meta_tag;
    wire [39:0]  meta_length;
    wire [11:0]  meta_gain;
    wire [39:0]  meta_step_cost;
    wire [7:0]   reader_select;
    wire [191:0] buffer_words;
    wire         slot0_rd_en;
    wire [8:0]   slot0_rd_addr;
    wire         slot1_rd_en;
    wire [8:0]   slot1_rd_addr;
    wire         tracer_rd_en;
    wire [8:0]   tracer_rd_addr;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : buffers
            bdm_burst_buffer #(
                .INDEX (b)
            ) u_buffer (
                .clk            (buffers_clk),
                .rst_n          (core_rst_n),
                .fill_select    (fill_select[b]),
                .burst_start    (burst_start),
                .burst_tag      (burst_tag),
                .burst_freq     (burst_freq),
                .gain           (loop_gain),
                .step_cost      (step_cost),
                .nco_valid      (nco_valid),
                .nco_i          (nco_i),
                .nco_q          (nco_q),
                .nco_last       (nco_last),
                .fill_done      (fill_done[b]),
                .meta_tag       (meta_tag[8*b +: 8]),
                .meta_length    (meta_length[10*b +: 10]),
                .meta_gain      (meta_gain[3*b +: 3]),
                .meta_step_cost (meta_step_cost[10*b +: 10]),
                .reader_select  (reader_select[2*b +: 2]),
                .slot0_rd_en    (slot0_rd_en),
                .slot0_rd_addr  (slot0_rd_addr),
                .slot1_rd_en    (slot1_rd_en),
                .slot1_rd_addr  (slot1_rd_addr),
                .tracer_rd_en   (tracer_rd_en),
                .tracer_rd_addr (tracer_rd_addr),
                .rd_word        (buffer_words[48*b +: 48])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Burst scheduler
    // ------------------------------------------------------------------------

    wire [1:0]  slot_start;
    wire [3:0]  slot_buffer;
    wire [19:0] slot_length;
    wire [5:0]  slot_gain;
    wire [19:0] slot_step_cost;
    wire [1:0]  slot_done;
    wire [7:0]  slot_best_state;
    wire        trace_start;
    wire [1:0]  trace_buffer;
    wire [9:0]  trace_length;
    wire [7:0]  trace_tag;
    wire [3:0]  trace_best_state;
    wire        trace_done;
    wire        trellis_busy;
    wire        tracer_busy;

    bdm_scheduler u_scheduler (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .burst_start      (burst_start),
        .fill_done        (fill_done),
        .meta_length      (meta_length),
        .meta_gain        (meta_gain),
        .meta_step_cost   (meta_step_cost),
        .meta_tag         (meta_tag),
        .buffer_ready     (buffer_ready),
        .fill_select      (fill_select),
        .reader_select    (reader_select),
        .slot_start       (slot_start),
        .slot_buffer      (slot_buffer),
        .slot_length      (slot_length),
        .slot_gain        (slot_gain),
        .slot_step_cost   (slot_step_cost),
        .slot_done        (slot_done),
        .slot_best_state  (slot_best_state),
        .trace_start      (trace_start),
        .trace_buffer     (trace_buffer),
        .trace_length     (trace_length),
        .trace_tag        (trace_tag),
        .trace_best_state (trace_best_state),
        .trace_done       (trace_done),
        .input_active     (input_active),
        .nco_busy         (nco_busy),
        .trellis_busy     (trellis_busy),
        .tracer_busy      (tracer_busy),
        .gate_enable_next (gate_enable_next)
    );

    // ------------------------------------------------------------------------
    // Trellis engine
    // ------------------------------------------------------------------------

    wire [1:0]             alloc_request;
    wire [3:0]             alloc_buffer;
    wire [1:0]             alloc_part;
    wire [1:0]             alloc_grant;
    wire                   history_valid;
    wire [1:0]             history_buffer;
    wire [8:0]             history_symbol;
    wire [2:0]             history_group;
    wire [4*ACS_UNITS-1:0] history_nibbles;

    bdm_trellis #(
        .ACS_UNITS (ACS_UNITS)
    ) u_trellis (
        .clk             (trellis_clk),
        .rst_n           (core_rst_n),
        .slot_start      (slot_start),
        .slot_buffer     (slot_buffer),
        .slot_length     (slot_length),
        .slot_gain       (slot_gain),
        .slot_step_cost  (slot_step_cost),
        .slot_done       (slot_done),
        .slot_best_state (slot_best_state),
        .slot0_rd_en     (slot0_rd_en),
        .slot0_rd_addr   (slot0_rd_addr),
        .slot1_rd_en     (slot1_rd_en),
        .slot1_rd_addr   (slot1_rd_addr),
        .buffer_words    (buffer_words),
        .alloc_request   (alloc_request),
        .alloc_buffer    (alloc_buffer),
        .alloc_part      (alloc_part),
        .alloc_grant     (alloc_grant),
        .history_valid   (history_valid),
        .history_buffer  (history_buffer),
        .history_symbol  (history_symbol),
        .history_group   (history_group),
        .history_nibbles (history_nibbles),
        .trellis_busy    (trellis_busy)
    );

    // ------------------------------------------------------------------------
    // Survivor history
    // ------------------------------------------------------------------------

    wire        tracer_en;
    wire        tracer_write;
    wire [1:0]  tracer_buffer;
    wire [8:0]  tracer_symbol;
    wire [63:0] tracer_wdata;
    wire [63:0] tracer_rdata;
    wire        free_request;
    wire [1:0]  free_buffer;
    wire        free_part;
    wire        history_busy;

    bdm_history #(
        .ACS_UNITS (ACS_UNITS)
    ) u_history (
        .clk             (output_clk),
        .rst_n           (core_rst_n),
        .alloc_request   (alloc_request),
        .alloc_buffer    (alloc_buffer),
        .alloc_part      (alloc_part),
        .alloc_grant     (alloc_grant),
        .history_valid   (history_valid),
        .history_buffer  (history_buffer),
        .history_symbol  (history_symbol),
        .history_group   (history_group),
        .history_nibbles (history_nibbles),
        .tracer_en       (tracer_en),
        .tracer_write    (tracer_write),
        .tracer_buffer   (tracer_buffer),
        .tracer_symbol   (tracer_symbol),
        .tracer_wdata    (tracer_wdata),
        .tracer_rdata    (tracer_rdata),
        .free_request    (free_request),
        .free_buffer     (free_buffer),
        .free_part       (free_part),
        .history_busy    (history_busy)
    );

    // ------------------------------------------------------------------------
    // Traceback and output rotation
    // ------------------------------------------------------------------------

    wire        fifo_write;
    wire [25:0] fifo_wr_data;
    wire        fifo_full;

    bdm_traceback u_traceback (
        .clk              (output_clk),
        .rst_n            (core_rst_n),
        .trace_start      (trace_start),
        .trace_buffer     (trace_buffer),
        .trace_length     (trace_length),
        .trace_tag        (trace_tag),
        .trace_best_state (trace_best_state),
        .trace_done       (trace_done),
        .tracer_busy      (tracer_busy),
        .tracer_en        (tracer_en),
        .tracer_write     (tracer_write),
        .tracer_buffer    (tracer_buffer),
        .tracer_symbol    (tracer_symbol),
        .tracer_wdata     (tracer_wdata),
        .tracer_rdata     (tracer_rdata),
        .free_request     (free_request),
        .free_buffer      (free_buffer),
        .free_part        (free_part),
        .tracer_rd_en     (tracer_rd_en),
        .tracer_rd_addr   (tracer_rd_addr),
        .buffer_words     (buffer_words),
        .fifo_write       (fifo_write),
        .fifo_data        (fifo_wr_data),
        .fifo_full        (fifo_full),
        .fec_reset_n      (fec_rst_core_n)
    );

    // ------------------------------------------------------------------------
    // Output FIFO and decoder port
    // ------------------------------------------------------------------------

    wire        fifo_rd_en;
    wire [25:0] fifo_rd_data;
    wire        fifo_empty;

    bdm_out_fifo u_out_fifo (
        .wr_clk   (output_clk),
        .wr_rst_n (fifo_wr_rst_n),
        .wr_en    (fifo_write),
        .wr_data  (fifo_wr_data),
        .wr_full  (fifo_full),
        .rd_clk   (fec_clk),
        .rd_rst_n (fifo_rd_rst_n),
        .rd_en    (fifo_rd_en),
        .rd_data  (fifo_rd_data),
        .rd_empty (fifo_empty)
    );

    bdm_axis_out u_axis_out (
        .clk           (fec_clk),
        .rst_n         (fec_rst_n),
        .fifo_rd_data  (fifo_rd_data),
        .fifo_empty    (fifo_empty),
        .fifo_rd_en    (fifo_rd_en),
        .core_reset_n  (core_rst_fec_n),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    // ------------------------------------------------------------------------
    // Event counters and registers
    // ------------------------------------------------------------------------

    wire [31:0] count_bursts;
    wire [31:0] count_symbols;
    wire [31:0] count_drops;
    wire [31:0] count_cuts;
    wire [31:0] count_strays;
    wire [31:0] count_stalls;

    bdm_counters u_counters (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .event_burst   (event_burst),
        .event_symbol  (event_symbol),
        .event_drop    (event_drop),
        .event_cut     (event_cut),
        .event_stray   (event_stray),
        .event_stall   (event_stall),
        .count_bursts  (count_bursts),
        .count_symbols (count_symbols),
        .count_drops   (count_drops),
        .count_cuts    (count_cuts),
        .count_strays  (count_strays),
        .count_stalls  (count_stalls)
    );

    bdm_regs u_regs (
        .clk            (cfg_clk),
        .rst_n          (cfg_rst_n),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .count_bursts   (count_bursts),
        .count_symbols  (count_symbols),
        .count_drops    (count_drops),
        .count_cuts     (count_cuts),
        .count_strays   (count_strays),
        .count_stalls   (count_stalls),
        .loop_gain      (loop_gain),
        .step_cost      (step_cost)
    );

    // Scan chains are stitched by the flow, which replaces this tie.
    assign scan_out = 8'b0;

endmodule
