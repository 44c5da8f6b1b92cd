// ============================================================================
// bdm_axis_in.v : channelizer port registers and burst framing
// ============================================================================

module bdm_axis_in (
    input  wire        clk,
    input  wire        rst_n,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] s_axis_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]  s_axis_tuser,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,

    input  wire        buffer_ready,

    output reg         burst_start,
    output reg  [7:0]  burst_tag,
    output reg  [23:0] burst_freq,

    output reg         symbol_valid,
    output reg  [11:0] symbol_i,
    output reg  [11:0] symbol_q,
    output reg         symbol_last,

    output reg         event_burst,
    output reg         event_symbol,
    output reg         event_drop,
    output reg         event_cut,
    output reg         event_stray,
    output reg         event_stall,

    output wire        input_active
);

// ----------------------------------------------------------------------------
// Port registers
// ----------------------------------------------------------------------------

// Data is captured every cycle so that nothing but the flop sits behind the pins.
reg        port_valid;
reg        port_marker;
reg        port_last;
reg [7:0]  port_tag;
reg [27:0] port_data;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        port_valid <= 1'b0;
    else
        port_valid <= s_axis_tvalid & s_axis_tready;
end

// A cycle in which the channelizer offers a beat that is not taken.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        event_stall <= 1'b0;
    else
        event_stall <= s_axis_tvalid & ~s_axis_tready;
end

always @(posedge clk) begin
    port_marker <= s_axis_tdata[31];
    port_last   <= s_axis_tlast;
    port_tag    <= s_axis_tuser;
    port_data   <= s_axis_tdata[27:0];
end

// ----------------------------------------------------------------------------
// Framing
// ----------------------------------------------------------------------------

localparam [1:0] WAIT_FREQ = 2'd0;
localparam [1:0] IN_BURST  = 2'd1;
localparam [1:0] DISCARD   = 2'd2;

reg [1:0] state;
reg [8:0] symbol_count;

wire waiting     = (state == WAIT_FREQ);
wire open_burst  = port_valid & waiting & port_marker & ~port_last;
wire drop_burst  = port_valid & waiting & port_marker & port_last;
wire stray_beat  = port_valid & waiting & ~port_marker;
wire take_symbol = port_valid & (state == IN_BURST);
wire full_burst  = (symbol_count == 9'd511);
wire cut_burst   = take_symbol & full_burst & ~port_last;
wire end_burst   = take_symbol & (port_last | full_burst);
wire end_discard = port_valid & (state == DISCARD) & port_last;

reg [1:0] state_next;

always @(*) begin
    state_next = state;
    if (open_burst)
        state_next = IN_BURST;
    else if (cut_burst)
        state_next = DISCARD;
    else if (end_burst | end_discard)
        state_next = WAIT_FREQ;
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state        <= WAIT_FREQ;
        symbol_count <= 9'd0;
    end else begin
        state <= state_next;
        if (open_burst)
            symbol_count <= 9'd0;
        else if (take_symbol)
            symbol_count <= symbol_count + 9'd1;
    end
end

// ----------------------------------------------------------------------------
// Ready
// ----------------------------------------------------------------------------

// A burst holds its buffer claim from its frequency beat until the scheduler has seen burst_start.
reg claim;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        claim <= 1'b0;
    else
        claim <= open_burst | (claim & ~burst_start);
end

wire no_buffer  = ~buffer_ready | claim | open_burst;
wire next_waits = (state_next == WAIT_FREQ);

// Ready falls between bursts while no buffer is free, so the framing never stalls. The tlast
// accepted in this cycle is taken from the pin, because the next beat can be a frequency beat.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        s_axis_tready <= 1'b0;
    else
        s_axis_tready <= ~no_buffer | (~next_waits & ~(s_axis_tvalid & s_axis_tready & s_axis_tlast));
end

// ----------------------------------------------------------------------------
// Burst and symbol outputs
// ----------------------------------------------------------------------------

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        burst_start  <= 1'b0;
        symbol_valid <= 1'b0;
        symbol_last  <= 1'b0;
        event_burst  <= 1'b0;
        event_symbol <= 1'b0;
        event_drop   <= 1'b0;
        event_cut    <= 1'b0;
        event_stray  <= 1'b0;
    end else begin
        burst_start  <= open_burst;
        symbol_valid <= take_symbol;
        symbol_last  <= end_burst;
        event_burst  <= open_burst;
        event_symbol <= take_symbol;
        event_drop   <= drop_burst;
        event_cut    <= cut_burst;
        event_stray  <= stray_beat;
    end
end

always @(posedge clk) begin
    burst_tag  <= port_tag;
    burst_freq <= port_data[23:0];
    symbol_i   <= port_data[11:0];
    symbol_q   <= port_data[27:16];
end

// ----------------------------------------------------------------------------
// Activity for the input gate
// ----------------------------------------------------------------------------

reg active_q;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        active_q <= 1'b0;
    else
        active_q <= (state_next != WAIT_FREQ) | open_burst | take_symbol;
end

// The port register is added here rather than through the flop, to keep the pins off this path.
assign input_active = active_q | port_valid;

endmodule
