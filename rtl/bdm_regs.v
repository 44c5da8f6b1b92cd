// ============================================================================
// bdm_regs.v : AXI4-Lite register file
// ============================================================================

module bdm_regs (
    input  wire        clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_n,
    /* verilator lint_on SYNCASYNCNET */

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  s_axil_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axil_awvalid,
    output reg         s_axil_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axil_wvalid,
    output reg         s_axil_wready,
    output reg  [1:0]  s_axil_bresp,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  s_axil_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output reg  [1:0]  s_axil_rresp,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,

    input  wire [31:0] count_bursts,
    input  wire [31:0] count_symbols,
    input  wire [31:0] count_drops,
    input  wire [31:0] count_cuts,
    input  wire [31:0] count_strays,
    input  wire [31:0] count_stalls,

    output reg  [2:0]  loop_gain,
    output reg  [9:0]  step_cost
);

// ----------------------------------------------------------------------------
// Register map
// ----------------------------------------------------------------------------

localparam [5:0] WORD_ID        = 6'h00;
localparam [5:0] WORD_LOOP_GAIN = 6'h01;
localparam [5:0] WORD_STEP_COST = 6'h02;
localparam [5:0] WORD_BURSTS    = 6'h04;
localparam [5:0] WORD_SYMBOLS   = 6'h05;
localparam [5:0] WORD_DROPS     = 6'h06;
localparam [5:0] WORD_CUTS      = 6'h07;
localparam [5:0] WORD_STRAYS    = 6'h08;
localparam [5:0] WORD_STALLS    = 6'h09;

localparam [31:0] ID_VALUE        = 32'h4E42_0101;
localparam [2:0]  LOOP_GAIN_RESET = 3'd4;
localparam [9:0]  STEP_COST_RESET = 10'h140;

localparam [1:0] OKAY   = 2'b00;
localparam [1:0] SLVERR = 2'b10;

// ----------------------------------------------------------------------------
// Write channels
// ----------------------------------------------------------------------------

reg       address_held;
reg [5:0] write_word;
reg       data_held;
reg [9:0] write_data;
reg [1:0] write_strobe;

wire address_taken = s_axil_awvalid & s_axil_awready;
wire data_taken    = s_axil_wvalid & s_axil_wready;
wire write_fire    = address_held & data_held & ~s_axil_bvalid;

wire address_held_next = (address_held | address_taken) & ~write_fire;
wire data_held_next    = (data_held | data_taken) & ~write_fire;
wire response_next     = write_fire | (s_axil_bvalid & ~s_axil_bready);

wire write_gain = write_fire & (write_word == WORD_LOOP_GAIN);
wire write_cost = write_fire & (write_word == WORD_STEP_COST);

// Handshake registers clear on the reset net, so the ready outputs fall just after the edge that asserts it.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        address_held   <= 1'b0;
        data_held      <= 1'b0;
        s_axil_awready <= 1'b0;
        s_axil_wready  <= 1'b0;
        s_axil_bvalid  <= 1'b0;
        s_axil_bresp   <= OKAY;
    end else begin
        address_held   <= address_held_next;
        data_held      <= data_held_next;
        s_axil_awready <= ~address_held_next & ~response_next;
        s_axil_wready  <= ~data_held_next & ~response_next;
        s_axil_bvalid  <= response_next;
        if (write_fire)
            s_axil_bresp <= (write_gain | write_cost) ? OKAY : SLVERR;
    end
end

always @(posedge clk) begin
    if (address_taken)
        write_word <= s_axil_awaddr[7:2];
    if (data_taken) begin
        write_data   <= s_axil_wdata[9:0];
        write_strobe <= s_axil_wstrb[1:0];
    end
end

// ----------------------------------------------------------------------------
// Loop gain and step cost
// ----------------------------------------------------------------------------

// The reset is synchronous because clk_core samples these registers over a timed path.
always @(posedge clk) begin
    if (!rst_n) begin
        loop_gain <= LOOP_GAIN_RESET;
        step_cost <= STEP_COST_RESET;
    end else begin
        if (write_gain & write_strobe[0])
            loop_gain <= write_data[2:0];
        if (write_cost & write_strobe[0])
            step_cost[7:0] <= write_data[7:0];
        if (write_cost & write_strobe[1])
            step_cost[9:8] <= write_data[9:8];
    end
end

// ----------------------------------------------------------------------------
// Read channel
// ----------------------------------------------------------------------------

wire [5:0] read_word = s_axil_araddr[7:2];
wire       read_fire = s_axil_arvalid & s_axil_arready;
wire       read_next = read_fire | (s_axil_rvalid & ~s_axil_rready);

reg [31:0] read_value;
reg        read_error;

always @(*) begin
    read_error = 1'b0;
    case (read_word)
        WORD_ID:        read_value = ID_VALUE;
        WORD_LOOP_GAIN: read_value = {29'd0, loop_gain};
        WORD_STEP_COST: read_value = {22'd0, step_cost};
        WORD_BURSTS:    read_value = count_bursts;
        WORD_SYMBOLS:   read_value = count_symbols;
        WORD_DROPS:     read_value = count_drops;
        WORD_CUTS:      read_value = count_cuts;
        WORD_STRAYS:    read_value = count_strays;
        WORD_STALLS:    read_value = count_stalls;
        default: begin
            read_value = 32'd0;
            read_error = 1'b1;
        end
    endcase
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        s_axil_arready <= 1'b0;
        s_axil_rvalid  <= 1'b0;
        s_axil_rresp   <= OKAY;
        s_axil_rdata   <= 32'd0;
    end else begin
        s_axil_arready <= ~read_next;
        s_axil_rvalid  <= read_next;
        if (read_fire) begin
            s_axil_rdata <= read_value;
            s_axil_rresp <= read_error ? SLVERR : OKAY;
        end
    end
end

endmodule
