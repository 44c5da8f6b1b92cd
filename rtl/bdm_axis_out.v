// ============================================================================
// bdm_axis_out.v : decoder stream port and closing beat
// ============================================================================

module bdm_axis_out (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [25:0] fifo_rd_data,
    input  wire        fifo_empty,
    output wire        fifo_rd_en,

    input  wire        core_reset_n,

    output reg  [15:0] m_axis_tdata,
    output reg  [8:0]  m_axis_tuser,
    output reg         m_axis_tlast,
    output reg         m_axis_tvalid,
    input  wire        m_axis_tready
);

// ----------------------------------------------------------------------------
// Core reset
// ----------------------------------------------------------------------------

// The closing beat follows the read side's clear by two more clk_fec edges.
wire core_ready;

bdm_sync #(
    .WIDTH (1)
) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_n),
    .q     (core_ready)
);

// ----------------------------------------------------------------------------
// Burst tracking
// ----------------------------------------------------------------------------

reg       burst_open;
reg [7:0] burst_tag;
reg       close_pending;

wire       accepted   = m_axis_tvalid & m_axis_tready;
wire       port_free  = ~m_axis_tvalid | m_axis_tready;
wire       open_after = accepted ? ~m_axis_tlast : burst_open;
wire [7:0] close_tag  = accepted ? m_axis_tuser[7:0] : burst_tag;

// The closing beat waits for a presented beat to be accepted and goes ahead of new FIFO data.
wire send_close = close_pending & port_free & open_after;

// The pop follows tready in the same cycle, so one beat per cycle needs no skid register.
assign fifo_rd_en = port_free & ~fifo_empty & ~close_pending;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        burst_open    <= 1'b0;
        burst_tag     <= 8'd0;
        close_pending <= 1'b0;
    end else begin
        burst_open    <= open_after;
        close_pending <= ~core_ready | (close_pending & ~port_free);
        if (accepted)
            burst_tag <= m_axis_tuser[7:0];
    end
end

// ----------------------------------------------------------------------------
// Port registers
// ----------------------------------------------------------------------------

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        m_axis_tvalid <= 1'b0;
        m_axis_tdata  <= 16'd0;
        m_axis_tuser  <= 9'd0;
        m_axis_tlast  <= 1'b0;
    end else if (port_free) begin
        m_axis_tvalid <= send_close | fifo_rd_en;
        if (send_close) begin
            m_axis_tdata <= 16'd0;
            m_axis_tuser <= {1'b1, close_tag};
            m_axis_tlast <= 1'b1;
        end else if (fifo_rd_en) begin
            m_axis_tdata <= fifo_rd_data[15:0];
            m_axis_tuser <= fifo_rd_data[25:17];
            m_axis_tlast <= fifo_rd_data[16];
        end
    end
end

endmodule
