// ============================================================================
// bdm_traceback.v : backward and forward passes over the history
// ============================================================================

module bdm_traceback (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         trace_start,
    input  wire [1:0]   trace_buffer,
    input  wire [9:0]   trace_length,
    input  wire [7:0]   trace_tag,
    input  wire [3:0]   trace_best_state,
    output reg          trace_done,
    output reg          tracer_busy,

    output reg          tracer_en,
    output reg          tracer_write,
    output wire [1:0]   tracer_buffer,
    output reg  [8:0]   tracer_symbol,
    output wire [63:0]  tracer_wdata,
    input  wire [63:0]  tracer_rdata,

    output reg          free_request,
    output wire [1:0]   free_buffer,
    output reg          free_part,

    output reg          tracer_rd_en,
    output wire [8:0]   tracer_rd_addr,
    input  wire [191:0] buffer_words,

    output wire         fifo_write,
    output wire [25:0]  fifo_data,
    input  wire         fifo_full,

    input  wire         fec_reset_n
);

localparam [2:0] IDLE     = 3'd0;
localparam [2:0] BACKWARD = 3'd1;
localparam [2:0] WAIT     = 3'd2;
localparam [2:0] FORWARD  = 3'd3;
localparam [2:0] RELEASE  = 3'd4;

localparam [1:0] STEP_UP   = 2'b01;
localparam [1:0] STEP_DOWN = 2'b11;

// ----------------------------------------------------------------------------
// Decoder reset
// ----------------------------------------------------------------------------

// The decoder reset steers the passes two clk_core edges after the write side clears.
wire fec_ready;

bdm_sync #(
    .WIDTH (1)
) u_fec_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fec_reset_n),
    .q     (fec_ready)
);

// ----------------------------------------------------------------------------
// Burst registers
// ----------------------------------------------------------------------------

reg [2:0] state;
reg [1:0] buffer;
reg [9:0] length;
reg [7:0] tag;
reg       part0_pending;
reg       part1_pending;

reg [9:0] reads_left;
reg [8:0] read_symbol;
reg [8:0] process_symbol;
reg [1:0] phase;
reg [3:0] path_state;
reg [1:0] turns;

wire [8:0] last_symbol = trace_length[8:0] - 9'd1;

assign tracer_buffer  = buffer;
assign free_buffer    = buffer;
assign tracer_rd_addr = tracer_symbol;

// ----------------------------------------------------------------------------
// Read pipeline
// ----------------------------------------------------------------------------

// A read registered on the port in cycle t gives tracer_rdata and the sample in cycle t + 3.
reg [2:0] read_pipe;
reg [1:0] half_pipe;

wire processing = read_pipe[2];

// ----------------------------------------------------------------------------
// Backward pass
// ----------------------------------------------------------------------------

wire [3:0] nibble         = tracer_rdata[4*path_state +: 4];
wire [1:0] backward_dcode = nibble[3:2];

reg [3:0] backward_previous;

always @(*) begin
    case (backward_dcode)
        STEP_UP:   backward_previous = path_state - 4'd1;
        STEP_DOWN: backward_previous = path_state + 4'd1;
        default:   backward_previous = path_state;
    endcase
end

// Two words per four cycles: read k, read k-1, then write back the pair read before them.
reg [7:0] decided0;
reg [7:0] decided1;
reg [8:0] decided_addr0;
reg [8:0] decided_addr1;
reg       decided_pending0;
reg       decided_pending1;
reg [7:0] decided_wdata;

// Only the decided byte is needed later, so the rest of the word is cleared.
assign tracer_wdata = {56'd0, decided_wdata};

// The first read leaves in the trace_start cycle, which counts as phase 0.
wire trace_open      = (state == IDLE) & trace_start;
wire backward_read   = (state == BACKWARD) & ~phase[1] & (reads_left != 10'd0);
wire backward_write0 = (state == BACKWARD) & (phase == 2'd2) & decided_pending0;
wire backward_write1 = (state == BACKWARD) & (phase == 2'd3) & decided_pending1;
wire backward_store  = (state == BACKWARD) & processing;

wire read_on_port = tracer_en & ~tracer_write;

// The pass ends in the cycle that issues its last write, so the first forward
// read reaches the port right behind it.
wire writes_left = (decided_pending0 & ~backward_write0) | (decided_pending1 & ~backward_write1);

wire backward_finished = (reads_left == 10'd0) & ~read_on_port & (read_pipe == 3'd0) & ~writes_left;

// ----------------------------------------------------------------------------
// Forward pass
// ----------------------------------------------------------------------------

wire dropping      = (state == FORWARD) & ~fec_ready;
wire forward_read  = (state == FORWARD) & fec_ready & ~fifo_full & (reads_left != 10'd0);
wire forward_store = (state == FORWARD) & fec_ready & processing;

wire [3:0] forward_state    = tracer_rdata[7:4];
wire [1:0] forward_dcode    = tracer_rdata[3:2];
wire [1:0] forward_decision = tracer_rdata[1:0];

// A step from state 15 up to 0, or from 0 down to 15, is a quarter turn of the data.
wire cross_up   = (forward_state == 4'd0)  & (forward_dcode == STEP_UP);
wire cross_down = (forward_state == 4'd15) & (forward_dcode == STEP_DOWN);

wire [1:0] forward_hard = forward_decision - turns;
wire [1:0] turns_next   = turns + {cross_down, cross_up | cross_down};

wire forward_last      = ({1'b0, process_symbol} == length - 10'd1);
wire forward_part0_end = (process_symbol == 9'd255) & ~forward_last;

// Selected sample, registered in cycle t + 2
reg  [23:0] sample;
wire [47:0] buffer_word = buffer_words[48*buffer +: 48];

always @(posedge clk) begin
    if (read_pipe[1] && (state == FORWARD))
        sample <= half_pipe[1] ? buffer_word[47:24] : buffer_word[23:0];
end

wire [6:0] soft_i;
wire [6:0] soft_q;

bdm_out_rotate u_out_rotate (
    .clk      (clk),
    .index    ({turns_next, forward_state, 4'd0}),
    .sample_i (sample[11:0]),
    .sample_q (sample[23:12]),
    .soft_i   (soft_i),
    .soft_q   (soft_q)
);

// Beat flags wait for the two rotation stages.
reg [1:0] beat_valid;
reg [1:0] beat_last;
reg [1:0] beat_part0_end;
reg [1:0] beat_hard_a;
reg [1:0] beat_hard;

assign fifo_data = {1'b0, tag, beat_last[1], beat_hard, soft_q, soft_i};

wire beat_end   = beat_valid[1] & beat_last[1] & ~dropping;
wire free_part0 = beat_valid[1] & beat_part0_end[1] & ~dropping;

// With the last beat only one part is still held: part 0 of a short burst, or part 1.
wire end_part1 = beat_end & part1_pending;
wire end_part0 = beat_end & ~part1_pending;

// ----------------------------------------------------------------------------
// Release of the macros after a drop
// ----------------------------------------------------------------------------

wire release_part0 = (state == RELEASE) & part0_pending;
wire release_part1 = (state == RELEASE) & ~part0_pending & part1_pending;
wire release_done  = (state == RELEASE) & ~part0_pending & ~part1_pending;

// ----------------------------------------------------------------------------
// Sequencing
// ----------------------------------------------------------------------------

reg [2:0] state_next;

always @(*) begin
    state_next = state;
    case (state)
        IDLE:     if (trace_start)         state_next = BACKWARD;
        BACKWARD: if (backward_finished)   state_next = fec_ready ? FORWARD : WAIT;
        WAIT:     if (fec_ready)           state_next = FORWARD;
        FORWARD:  if (beat_end)            state_next = IDLE;
                  else if (dropping)       state_next = RELEASE;
        RELEASE:  if (release_done)        state_next = IDLE;
        default:                           state_next = IDLE;
    endcase
end

wire enter_forward = (state != FORWARD) & (state_next == FORWARD);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state         <= IDLE;
        tracer_busy   <= 1'b0;
        trace_done    <= 1'b0;
        part0_pending <= 1'b0;
        part1_pending <= 1'b0;
        free_request  <= 1'b0;
        free_part     <= 1'b0;
    end else begin
        state        <= state_next;
        tracer_busy  <= (state_next != IDLE);
        trace_done   <= beat_end | release_done;
        free_request <= free_part0 | end_part0 | end_part1 | release_part0 | release_part1;
        free_part    <= end_part1 | release_part1;

        if (trace_open) begin
            part0_pending <= 1'b1;
            part1_pending <= (trace_length > 10'd256);
        end else begin
            if (free_part0 | end_part0 | release_part0)
                part0_pending <= 1'b0;
            if (end_part1 | release_part1)
                part1_pending <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (trace_open) begin
        buffer <= trace_buffer;
        length <= trace_length;
        tag    <= trace_tag;
    end
end

// ----------------------------------------------------------------------------
// Counters and path state
// ----------------------------------------------------------------------------

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        reads_left     <= 10'd0;
        read_symbol    <= 9'd0;
        process_symbol <= 9'd0;
        phase          <= 2'd0;
        path_state     <= 4'd0;
        turns          <= 2'd0;
    end else begin
        if (trace_open) begin
            reads_left     <= trace_length - 10'd1;
            read_symbol    <= last_symbol - 9'd1;
            process_symbol <= last_symbol;
            phase          <= 2'd1;
            path_state     <= trace_best_state;
        end else if (enter_forward) begin
            reads_left     <= length;
            read_symbol    <= 9'd0;
            process_symbol <= 9'd0;
            turns          <= 2'd0;
        end else begin
            if (state == BACKWARD)
                phase <= phase + 2'd1;

            if (backward_read) begin
                reads_left  <= reads_left - 10'd1;
                read_symbol <= read_symbol - 9'd1;
            end
            if (forward_read) begin
                reads_left  <= reads_left - 10'd1;
                read_symbol <= read_symbol + 9'd1;
            end

            if (backward_store) begin
                process_symbol <= process_symbol - 9'd1;
                path_state     <= backward_previous;
            end
            if (forward_store) begin
                process_symbol <= process_symbol + 9'd1;
                turns          <= turns_next;
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Decided words of the backward pass
// ----------------------------------------------------------------------------

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        decided_pending0 <= 1'b0;
        decided_pending1 <= 1'b0;
    end else begin
        if (backward_store && !phase[0])
            decided_pending0 <= 1'b1;
        else if (backward_write0)
            decided_pending0 <= 1'b0;

        if (backward_store && phase[0])
            decided_pending1 <= 1'b1;
        else if (backward_write1)
            decided_pending1 <= 1'b0;
    end
end

always @(posedge clk) begin
    if (backward_store && !phase[0]) begin
        decided0      <= {path_state, nibble};
        decided_addr0 <= process_symbol;
    end
    if (backward_store && phase[0]) begin
        decided1      <= {path_state, nibble};
        decided_addr1 <= process_symbol;
    end
end

// ----------------------------------------------------------------------------
// Tracer and buffer ports
// ----------------------------------------------------------------------------

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        tracer_en     <= 1'b0;
        tracer_write  <= 1'b0;
        tracer_rd_en  <= 1'b0;
        tracer_symbol <= 9'd0;
        decided_wdata <= 8'd0;
        read_pipe     <= 3'd0;
        half_pipe     <= 2'd0;
    end else begin
        tracer_en    <= trace_open | backward_read | backward_write0 | backward_write1 | forward_read;
        tracer_write <= backward_write0 | backward_write1;
        tracer_rd_en <= forward_read;

        if (trace_open)
            tracer_symbol <= last_symbol;
        else if (backward_read | forward_read)
            tracer_symbol <= read_symbol;
        else if (backward_write0)
            tracer_symbol <= decided_addr0;
        else if (backward_write1)
            tracer_symbol <= decided_addr1;

        if (backward_write0)
            decided_wdata <= decided0;
        else if (backward_write1)
            decided_wdata <= decided1;

        // A drop discards the reads in flight.
        read_pipe <= {read_pipe[1:0], read_on_port} & {3{~dropping}};
        half_pipe <= {half_pipe[0], tracer_symbol[0]};
    end
end

// ----------------------------------------------------------------------------
// Output beats
// ----------------------------------------------------------------------------

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        beat_valid <= 2'b00;
    else
        beat_valid <= {beat_valid[0], forward_store} & {2{~dropping}};
end

// A beat still in the pipe when a drop is seen meets a FIFO that is already in reset.
assign fifo_write = beat_valid[1];

always @(posedge clk) begin
    beat_last      <= {beat_last[0], forward_last};
    beat_part0_end <= {beat_part0_end[0], forward_part0_end};
    beat_hard_a    <= forward_hard;
    beat_hard      <= beat_hard_a;
end

endmodule
