// ============================================================================
// bdm_counters.v : framing event counters
// ============================================================================

module bdm_counters (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        event_burst,
    input  wire        event_symbol,
    input  wire        event_drop,
    input  wire        event_cut,
    input  wire        event_stray,
    input  wire        event_stall,

    output reg  [31:0] count_bursts,
    output reg  [31:0] count_symbols,
    output reg  [31:0] count_drops,
    output reg  [31:0] count_cuts,
    output reg  [31:0] count_strays,
    output reg  [31:0] count_stalls
);

// The reset is synchronous because clk_cfg samples these registers over a timed path.
always @(posedge clk) begin
    if (!rst_n) begin
        count_bursts  <= 32'd0;
        count_symbols <= 32'd0;
        count_drops   <= 32'd0;
        count_cuts    <= 32'd0;
        count_strays  <= 32'd0;
        count_stalls  <= 32'd0;
    end else begin
        if (event_burst)
            count_bursts <= count_bursts + 32'd1;
        if (event_symbol)
            count_symbols <= count_symbols + 32'd1;
        if (event_drop)
            count_drops <= count_drops + 32'd1;
        if (event_cut)
            count_cuts <= count_cuts + 32'd1;
        if (event_stray)
            count_strays <= count_strays + 32'd1;
        if (event_stall)
            count_stalls <= count_stalls + 32'd1;
    end
end

endmodule
