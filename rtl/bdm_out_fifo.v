// ============================================================================
// bdm_out_fifo.v : asynchronous output FIFO to the decoder clock
// ============================================================================

module bdm_out_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire        wr_en,
    input  wire [25:0] wr_data,
    output wire        wr_full,

    input  wire        rd_clk,
    input  wire        rd_rst_n,
    input  wire        rd_en,
    output wire [25:0] rd_data,
    output reg         rd_empty
);

// Full is raised with six entries still free, for the six beats that the
// forward pass can have in flight behind it. The flag is left unregistered
// so that the pass can keep the decoder busy at 0.75 beats per cycle.
localparam [4:0] FULL_LEVEL = 5'd11;

// ----------------------------------------------------------------------------
// Storage
// ----------------------------------------------------------------------------

reg [25:0] entries [0:15];

reg [4:0] write_bin;
reg [4:0] read_bin;

always @(posedge wr_clk) begin
    if (wr_en)
        entries[write_bin[3:0]] <= wr_data;
end

assign rd_data = entries[read_bin[3:0]];

// ----------------------------------------------------------------------------
// Write side
// ----------------------------------------------------------------------------

reg  [4:0] write_gray;
wire [4:0] read_gray_seen;
wire [4:0] write_bin_next  = write_bin + {4'd0, wr_en};
wire [4:0] write_gray_next = write_bin_next ^ {1'b0, write_bin_next[4:1]};

reg [4:0] read_bin_seen;

always @(*) begin
    read_bin_seen[4] = read_gray_seen[4];
    read_bin_seen[3] = read_bin_seen[4] ^ read_gray_seen[3];
    read_bin_seen[2] = read_bin_seen[3] ^ read_gray_seen[2];
    read_bin_seen[1] = read_bin_seen[2] ^ read_gray_seen[1];
    read_bin_seen[0] = read_bin_seen[1] ^ read_gray_seen[0];
end

wire [4:0] write_level = write_bin_next - read_bin_seen;

// The write side keeps its asynchronous clear, because its gated clock stops
// during a core reset. The traceback, which rst_fec_n does not clear, samples
// full, so full is held low by the reset net itself while the clear acts
// through clear arcs that timing does not cover.
always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
        write_bin  <= 5'd0;
        write_gray <= 5'd0;
    end else begin
        write_bin  <= write_bin_next;
        write_gray <= write_gray_next;
    end
end

assign wr_full = wr_rst_n & (write_level >= FULL_LEVEL);

// ----------------------------------------------------------------------------
// Read side
// ----------------------------------------------------------------------------

reg  [4:0] read_gray;
wire [4:0] write_gray_seen;
wire [4:0] read_bin_next  = read_bin + {4'd0, rd_en};
wire [4:0] read_gray_next = read_bin_next ^ {1'b0, read_bin_next[4:1]};

// The read side clears synchronously on its free-running clock, so that the
// decoder port registers, which rst_core_n does not clear, see its pointer and
// empty flag change over timed paths. The clear also masks the write
// synchronizer's asynchronous clear at empty.
always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
        read_bin  <= 5'd0;
        read_gray <= 5'd0;
        rd_empty  <= 1'b1;
    end else begin
        read_bin  <= read_bin_next;
        read_gray <= read_gray_next;
        rd_empty  <= (read_gray_next == write_gray_seen);
    end
end

// ----------------------------------------------------------------------------
// Pointer crossings
// ----------------------------------------------------------------------------

bdm_sync #(
    .WIDTH (5)
) u_read_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
);

bdm_sync #(
    .WIDTH (5)
) u_write_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
);

endmodule
