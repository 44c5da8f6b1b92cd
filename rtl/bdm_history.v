// ============================================================================
// bdm_history.v : survivor history macros and their allocation
// ============================================================================

module bdm_history #(
    parameter ACS_UNITS = 2
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire [1:0]             alloc_request,
    input  wire [3:0]             alloc_buffer,
    input  wire [1:0]             alloc_part,
    output reg  [1:0]             alloc_grant,

    input  wire                   history_valid,
    input  wire [1:0]             history_buffer,
    input  wire [8:0]             history_symbol,
    input  wire [2:0]             history_group,
    input  wire [4*ACS_UNITS-1:0] history_nibbles,

    input  wire                   tracer_en,
    input  wire                   tracer_write,
    input  wire [1:0]             tracer_buffer,
    input  wire [8:0]             tracer_symbol,
    input  wire [63:0]            tracer_wdata,
    output reg  [63:0]            tracer_rdata,

    input  wire                   free_request,
    input  wire [1:0]             free_buffer,
    input  wire                   free_part,

    output reg                    history_busy
);

localparam GROUPS        = (16 + ACS_UNITS - 1) / ACS_UNITS;
localparam GROUP_BITS    = 4 * ACS_UNITS;
localparam ASSEMBLY_BITS = GROUP_BITS * (GROUPS - 1);
localparam MACROS        = 6;

localparam [2:0] LAST_GROUP = GROUPS[2:0] - 3'd1;

integer m;

// ----------------------------------------------------------------------------
// Macro map and free list
// ----------------------------------------------------------------------------

// One entry per (buffer, part), indexed {buffer, part}
reg [2:0] macro_map [0:7];
reg [5:0] macro_busy;

reg       first_found;
reg [2:0] first_free;
reg       second_found;
reg [2:0] second_free;

always @(*) begin
    first_found = 1'b0;
    first_free  = 3'd0;
    for (m = MACROS - 1; m >= 0; m = m - 1) begin
        if (!macro_busy[m]) begin
            first_found = 1'b1;
            first_free  = m[2:0];
        end
    end

    second_found = 1'b0;
    second_free  = 3'd0;
    for (m = MACROS - 1; m >= 0; m = m - 1) begin
        if (!macro_busy[m] && (m[2:0] != first_free)) begin
            second_found = 1'b1;
            second_free  = m[2:0];
        end
    end
end

// Slot 0 takes the lowest free macro and slot 1 the next one. A request is
// ignored in the cycle that presents its grant, since the slot drops it only then.
wire       serve0 = alloc_request[0] & ~alloc_grant[0] & first_found;
wire       serve1 = alloc_request[1] & ~alloc_grant[1] & (serve0 ? second_found : first_found);
wire [2:0] macro1 = serve0 ? second_free : first_free;

wire [2:0] freed_macro = macro_map[{free_buffer, free_part}];

reg [5:0] macro_busy_next;

always @(*) begin
    macro_busy_next = macro_busy;
    for (m = 0; m < MACROS; m = m + 1) begin
        if (free_request && (freed_macro == m[2:0]))
            macro_busy_next[m] = 1'b0;
        if (serve0 && (first_free == m[2:0]))
            macro_busy_next[m] = 1'b1;
        if (serve1 && (macro1 == m[2:0]))
            macro_busy_next[m] = 1'b1;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        macro_busy  <= 6'd0;
        alloc_grant <= 2'b00;
    end else begin
        macro_busy  <= macro_busy_next;
        alloc_grant <= {serve1, serve0};
    end
end

always @(posedge clk) begin
    if (serve0)
        macro_map[{alloc_buffer[1:0], alloc_part[0]}] <= first_free;
    if (serve1)
        macro_map[{alloc_buffer[3:2], alloc_part[1]}] <= macro1;
end

// ----------------------------------------------------------------------------
// Word assembly
// ----------------------------------------------------------------------------

wire last_group = (history_group == LAST_GROUP);

reg [ASSEMBLY_BITS-1:0] assembly;

always @(posedge clk) begin
    for (m = 0; m < GROUPS - 1; m = m + 1) begin
        if (history_valid && (history_group == m[2:0]))
            assembly[m*GROUP_BITS +: GROUP_BITS] <= history_nibbles;
    end
end

// The last group goes straight into the write register with the others.
// With three units it also carries two nibbles past state 15, which are dropped.
/* verilator lint_off UNUSEDSIGNAL */
wire [GROUP_BITS*GROUPS-1:0] full_word  = {history_nibbles, assembly};
/* verilator lint_on UNUSEDSIGNAL */
wire [2:0]                   word_macro = macro_map[{history_buffer, history_symbol[8]}];

reg [5:0]  write_select;
reg [7:0]  write_addr;
reg [63:0] write_data;
reg        assembling;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_select <= 6'd0;
        assembling   <= 1'b0;
        history_busy <= 1'b0;
    end else begin
        for (m = 0; m < MACROS; m = m + 1)
            write_select[m] <= history_valid & last_group & (word_macro == m[2:0]);
        if (history_valid)
            assembling <= ~last_group;
        history_busy <= history_valid | assembling;
    end
end

always @(posedge clk) begin
    if (history_valid && last_group) begin
        write_addr <= history_symbol[7:0];
        write_data <= full_word[63:0];
    end
end

// ----------------------------------------------------------------------------
// Tracer access
// ----------------------------------------------------------------------------

wire [2:0] tracer_macro = macro_map[{tracer_buffer, tracer_symbol[8]}];

reg [5:0] tracer_select;

always @(*) begin
    for (m = 0; m < MACROS; m = m + 1)
        tracer_select[m] = tracer_en & (tracer_macro == m[2:0]);
end

// Read data comes out of the wrapper two cycles after the request.
reg [5:0] read_select;
reg [5:0] read_return;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        read_select <= 6'd0;
        read_return <= 6'd0;
    end else begin
        read_select <= tracer_select & {MACROS{~tracer_write}};
        read_return <= read_select;
    end
end

// ----------------------------------------------------------------------------
// Macros
// ----------------------------------------------------------------------------

wire [64*MACROS-1:0] bank_rdata;

genvar g;
generate
    for (g = 0; g < MACROS; g = g + 1) begin : banks
        // The writer and the tracer never share a macro, so the writer simply has priority.
        wire        bank_enable = write_select[g] | tracer_select[g];
        wire        bank_write  = write_select[g] | tracer_write;
        wire [7:0]  bank_addr   = write_select[g] ? write_addr : tracer_symbol[7:0];
        wire [63:0] bank_wdata  = write_select[g] ? write_data : tracer_wdata;

        bdm_sram_256x64 u_sram (
            .clk    (clk),
            .enable (bank_enable),
            .write  (bank_write),
            .addr   (bank_addr),
            .wdata  (bank_wdata),
            .rdata  (bank_rdata[64*g +: 64])
        );
    end
endgenerate

// Read selection
reg [63:0] selected_rdata;

always @(*) begin
    selected_rdata = 64'd0;
    for (m = 0; m < MACROS; m = m + 1)
        selected_rdata = selected_rdata | (bank_rdata[64*m +: 64] & {64{read_return[m]}});
end

always @(posedge clk) begin
    if (read_return != 6'd0)
        tracer_rdata <= selected_rdata;
end

endmodule
