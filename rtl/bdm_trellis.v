// ============================================================================
// bdm_trellis.v : survivor loop with two interleaved burst slots
// ============================================================================

module bdm_trellis #(
    parameter ACS_UNITS = 2
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire [1:0]             slot_start,
    input  wire [3:0]             slot_buffer,
    input  wire [19:0]            slot_length,
    input  wire [5:0]             slot_gain,
    input  wire [19:0]            slot_step_cost,
    output reg  [1:0]             slot_done,
    output reg  [7:0]             slot_best_state,

    output wire                   slot0_rd_en,
    output wire [8:0]             slot0_rd_addr,
    output wire                   slot1_rd_en,
    output wire [8:0]             slot1_rd_addr,
    input  wire [191:0]           buffer_words,

    output reg  [1:0]             alloc_request,
    output wire [3:0]             alloc_buffer,
    output reg  [1:0]             alloc_part,
    input  wire [1:0]             alloc_grant,

    output reg                    history_valid,
    output reg  [1:0]             history_buffer,
    output reg  [8:0]             history_symbol,
    output reg  [2:0]             history_group,
    output reg  [4*ACS_UNITS-1:0] history_nibbles,

    output reg                    trellis_busy
);

localparam UNITS       = ACS_UNITS;
localparam STATES      = 16;
localparam GROUPS      = (STATES + UNITS - 1) / UNITS;
localparam FRAME       = 2 * GROUPS;
localparam PHASE_WIDTH = (FRAME > 8) ? 4 : 3;
localparam WINDOW      = UNITS + 2;
localparam STATE_WIDTH  = 30;
localparam BRANCH_WIDTH = 31;

// A bank must not be rewritten before its last read in the step, nor after
// the first read of its next step, so the write stage sits at cycle G or G + 1.
localparam LATENCY     = (GROUPS > 5) ? GROUPS : 5;

// The loop needs five stages. Cycles beyond five (one at N = 3, three at
// N = 2) split the longest stages, in this order: the add-compare-select,
// the rotation, the step. N = 1 is outside the accepted range.
localparam EXTRA        = LATENCY - 5;
localparam SPLIT_ACS    = (EXTRA >= 1) ? 1 : 0;
localparam SPLIT_ROTATE = (EXTRA >= 2) ? 1 : 0;
localparam SPLIT_STEP   = (EXTRA >= 3) ? 1 : 0;

// Cycles that the path metrics wait beside the rotators for the split stages
// ahead of the add-compare-select
localparam STATE_DELAY  = SPLIT_ROTATE + SPLIT_STEP;

localparam [31:0] FRAME_VALUE  = FRAME;
localparam [31:0] GROUPS_VALUE = GROUPS;
localparam [31:0] UNITS_VALUE  = UNITS;

localparam [PHASE_WIDTH-1:0] LAST_PHASE   = FRAME_VALUE[PHASE_WIDTH-1:0] - 1'b1;
localparam [PHASE_WIDTH-1:0] HALF_PHASE   = GROUPS_VALUE[PHASE_WIDTH-1:0];
localparam [2:0]             LAST_GROUP   = GROUPS_VALUE[2:0] - 1'b1;
localparam [3:0]             GROUP_STATES = UNITS_VALUE[3:0];

// Stage ages in cycles after S1. The charge stage registers the path
// metrics less the step cost, one cycle ahead of the add-compare-select.
localparam [31:0] CHARGE_AGE = 3 + STATE_DELAY;
localparam [31:0] WRITE_AGE  = LATENCY - 1;
localparam [31:0] SEARCH_AGE = LATENCY;

integer slot;
integer i;
integer k;

// ============================================================================
// Frame phase
// ============================================================================

// Slot 0 enters S1 in phases 0 to G - 1, slot 1 in phases G to 2G - 1.
reg [PHASE_WIDTH-1:0] phase;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        phase <= {PHASE_WIDTH{1'b0}};
    else if (phase == LAST_PHASE)
        phase <= {PHASE_WIDTH{1'b0}};
    else
        phase <= phase + 1'b1;
end

// Phase at which the work now in a stage entered S1
function [PHASE_WIDTH-1:0] entry_phase;
    input [PHASE_WIDTH-1:0] now;
    input [PHASE_WIDTH-1:0] age;
    begin
        if (now >= age)
            entry_phase = now - age;
        else
            entry_phase = now + LAST_PHASE + 1'b1 - age;
    end
endfunction

function phase_slot;
    input [PHASE_WIDTH-1:0] entry;
    begin
        phase_slot = (entry >= HALF_PHASE);
    end
endfunction

// Groups per slot fit three bits, so the offset within a slot is taken
// modulo 8.
localparam [2:0] SLOT_OFFSET = GROUPS_VALUE[2:0];

function [2:0] phase_group;
    input [PHASE_WIDTH-1:0] entry;
    begin
        phase_group = entry[2:0] - (phase_slot(entry) ? SLOT_OFFSET : 3'd0);
    end
endfunction

localparam [PHASE_WIDTH-1:0] FETCH_0  = LAST_PHASE - 1'b1;
localparam [PHASE_WIDTH-1:0] LAUNCH_1 = HALF_PHASE - 1'b1;
localparam [PHASE_WIDTH-1:0] FETCH_1  = LAUNCH_1 - 1'b1;
localparam [PHASE_WIDTH-1:0] LOAD_0   = {{(PHASE_WIDTH-1){1'b0}}, 1'b1};
localparam [PHASE_WIDTH-1:0] LOAD_1   = HALF_PHASE + 1'b1;

wire [1:0] fetch_time  = {phase == FETCH_1, phase == FETCH_0};
wire [1:0] launch_time = {phase == LAUNCH_1, phase == LAST_PHASE};
wire [1:0] load_time   = {phase == LOAD_1, phase == LOAD_0};

// ============================================================================
// Slot control
// ============================================================================

reg [1:0]  active;
reg [19:0] position;
reg [17:0] step_symbol;
reg [3:0]  granted;
reg [1:0]  read_enable;
reg [17:0] read_address;

reg [1:0] part_ready;
reg [1:0] launch;
reg [1:0] finish;

always @(*) begin
    for (slot = 0; slot < 2; slot = slot + 1) begin
        part_ready[slot] = granted[2*slot + position[10*slot+8]] | (alloc_grant[slot] & (alloc_part[slot] == position[10*slot+8]));
        launch[slot]     = launch_time[slot] & read_enable[slot] & part_ready[slot];
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        active        <= 2'b00;
        position      <= 20'd0;
        step_symbol   <= 18'd0;
        granted       <= 4'd0;
        read_enable   <= 2'b00;
        read_address  <= 18'd0;
        alloc_request <= 2'b00;
        alloc_part    <= 2'b00;
    end else begin
        for (slot = 0; slot < 2; slot = slot + 1) begin

            // Fetch of the next step's symbol
            read_enable[slot] <= fetch_time[slot] & active[slot] & (position[10*slot +: 10] != slot_length[10*slot +: 10]);
            if (fetch_time[slot])
                read_address[9*slot +: 9] <= position[10*slot +: 9];

            // History macros
            if (alloc_grant[slot]) begin
                alloc_request[slot]                <= 1'b0;
                granted[2*slot + alloc_part[slot]] <= 1'b1;
            end

            // Step launch
            if (launch[slot]) begin
                position[10*slot +: 10]  <= position[10*slot +: 10] + 10'd1;
                step_symbol[9*slot +: 9] <= position[10*slot +: 9];
            end

            // The second macro is asked for one step ahead, so that a prompt grant costs no frame.
            if (launch[slot] && (position[10*slot +: 10] == 10'd255) && (slot_length[10*slot +: 10] > 10'd256)) begin
                alloc_request[slot] <= 1'b1;
                alloc_part[slot]    <= 1'b1;
            end

            // Burst start and end
            if (finish[slot])
                active[slot] <= 1'b0;
            if (slot_start[slot]) begin
                active[slot]            <= 1'b1;
                position[10*slot +: 10] <= 10'd0;
                granted[2*slot +: 2]    <= 2'b00;
                alloc_request[slot]     <= 1'b1;
                alloc_part[slot]        <= 1'b0;
            end
        end
    end
end

assign slot0_rd_en   = read_enable[0];
assign slot0_rd_addr = read_address[8:0];
assign slot1_rd_en   = read_enable[1];
assign slot1_rd_addr = read_address[17:9];
assign alloc_buffer  = slot_buffer;

// ============================================================================
// Symbol register
// ============================================================================

// Radix-4 digits {negative, double, single} of a 12-bit sample
function [17:0] booth;
    input [11:0] value;
    reg   [12:0] bits;
    integer      digit;
    begin
        bits = {value, 1'b0};
        for (digit = 0; digit < 6; digit = digit + 1) begin
            booth[3*digit]     = bits[2*digit+1] ^ bits[2*digit];
            booth[3*digit + 1] = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit]) | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
            booth[3*digit + 2] = bits[2*digit+2];
        end
    end
endfunction

// Bits that the negative digits of a sample add at the weights of their
// rows, from the sign bit of each digit (bits 11, 9, ..., 1 of the sample)
function [23:0] negates;
    input [5:0] signs;
    begin
        negates = {13'd0, signs[5], 1'b0, signs[4], 1'b0, signs[3], 1'b0, signs[2], 1'b0, signs[1], 1'b0, signs[0]};
    end
endfunction

// The rotators invert the sign bit of each of their twelve partial products,
// which adds 2 * (2^12 + 2^14 + ... + 2^22). The offset takes it back out
// with the rounding term 1024 and the negate bits of both samples.
localparam [23:0] ROTATE_BIAS = 24'h000400 - 24'hAAA000;

// One register serves both slots: each slot's symbol is loaded just before
// its first S3 cycle and held through its last. It is kept as multiplier
// digits and offsets, which every rotator shares.
wire        load_slot   = load_time[1];
wire [1:0]  load_buffer = load_slot ? slot_buffer[3:2] : slot_buffer[1:0];
wire        load_half   = load_slot ? read_address[9] : read_address[0];
wire [47:0] load_word   = buffer_words[48*load_buffer +: 48];
wire [23:0] load_symbol = load_half ? load_word[47:24] : load_word[23:0];

wire [5:0] signs_i = {load_symbol[11], load_symbol[9], load_symbol[7], load_symbol[5], load_symbol[3], load_symbol[1]};
wire [5:0] signs_q = {load_symbol[23], load_symbol[21], load_symbol[19], load_symbol[17], load_symbol[15], load_symbol[13]};

reg [17:0] symbol_i;
reg [17:0] symbol_q;
reg [23:0] offset_i;
reg [23:0] offset_q;

// The second rotator output takes -y_i, the digits of y_i with their signs flipped.
always @(posedge clk) begin
    if (load_time != 2'b00) begin
        symbol_i <= booth(load_symbol[11:0]);
        symbol_q <= booth(load_symbol[23:12]);
        offset_i <= ROTATE_BIAS + negates(signs_i) + negates(signs_q);
        offset_q <= ROTATE_BIAS + negates(signs_q) + negates(~signs_i);
    end
end

// ============================================================================
// S1 window read
// ============================================================================

reg s1_valid;
reg s1_first;
reg s1_last;

reg first_next;

always @(*) begin
    first_next = s1_first;
    for (slot = 0; slot < 2; slot = slot + 1) begin
        if (launch_time[slot])
            first_next = (position[10*slot +: 10] == 10'd0);
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        s1_valid <= 1'b0;
        s1_first <= 1'b0;
        s1_last  <= 1'b0;
    end else begin
        s1_first <= first_next;
        for (slot = 0; slot < 2; slot = slot + 1) begin
            if (launch_time[slot]) begin
                s1_valid <= launch[slot];
                s1_last  <= (position[10*slot +: 10] + 10'd1 == slot_length[10*slot +: 10]);
            end
        end
    end
end

// Bank and group of the next read, one-hot by frame phase. The select stays
// empty at the first symbol of a burst, so every predecessor reads as zero.
wire [PHASE_WIDTH-1:0] phase_next = (phase == LAST_PHASE) ? {PHASE_WIDTH{1'b0}} : phase + 1'b1;

reg [FRAME-1:0] read_select;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        read_select <= {FRAME{1'b0}};
    else
        read_select <= first_next ? {FRAME{1'b0}} : ({{(FRAME-1){1'b0}}, 1'b1} << phase_next);
end

wire [2:0] read_group = phase_group(phase);

wire [WINDOW*STATE_WIDTH-1:0] window;

// ============================================================================
// Valid and last flags, S2 to the search stage
// ============================================================================

reg [LATENCY-1:0] valid_pipe;
reg [LATENCY-1:0] last_pipe;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        valid_pipe <= {LATENCY{1'b0}};
        last_pipe  <= {LATENCY{1'b0}};
    end else begin
        valid_pipe <= {valid_pipe[LATENCY-2:0], s1_valid};
        last_pipe  <= {last_pipe[LATENCY-2:0], s1_last};
    end
end

// ============================================================================
// Rotators and predecessor pipeline
// ============================================================================

localparam [31:0] COST_AGE = CHARGE_AGE - 1;

wire charge_slot = phase_slot(entry_phase(phase, CHARGE_AGE[PHASE_WIDTH-1:0]));
wire cost_slot   = phase_slot(entry_phase(phase, COST_AGE[PHASE_WIDTH-1:0]));

// The step cost is picked a cycle early, since the frame phase fans out
// across the whole loop. A slot's cost holds for its whole burst.
reg [9:0] charge_cost;

always @(posedge clk) begin
    charge_cost <= cost_slot ? slot_step_cost[19:10] : slot_step_cost[9:0];
end

wire [17:0] charge_step_cost = {8'd0, charge_cost};

reg [2:0] gain;

always @(posedge clk) begin
    gain <= charge_slot ? slot_gain[5:3] : slot_gain[2:0];
end

// Unit u takes the up branch of window entry u, the hold branch of entry
// u + 1 and the down branch of entry u + 2.
wire [UNITS*BRANCH_WIDTH-1:0] up_branches;
wire [UNITS*BRANCH_WIDTH-1:0] hold_branches;
wire [UNITS*BRANCH_WIDTH-1:0] down_branches;
wire [UNITS*18-1:0]           up_bases;
wire [UNITS*18-1:0]           hold_bases;
wire [UNITS*18-1:0]           down_bases;
wire [WINDOW*10-1:0]          fine_phases;

wire [3:0] group_first = {1'b0, read_group} * GROUP_STATES;

genvar w;
genvar d;
generate
    for (w = 0; w < WINDOW; w = w + 1) begin : rotators
        localparam [31:0] ENTRY_VALUE  = (w + STATES - 1) % STATES;
        localparam [3:0]  ENTRY_OFFSET = ENTRY_VALUE[3:0];

        wire [3:0] coarse = group_first + ENTRY_OFFSET;

        // The edge entries feed only one or two branches, and their other
        // outputs are tied off inside the rotator.
        /* verilator lint_off UNUSEDSIGNAL */
        wire [BRANCH_WIDTH-1:0] up_branch;
        wire [BRANCH_WIDTH-1:0] hold_branch;
        wire [BRANCH_WIDTH-1:0] down_branch;
        /* verilator lint_on UNUSEDSIGNAL */

        bdm_rotator #(
            .STEP_UP      (w < UNITS),
            .STEP_HOLD    (w >= 1 && w <= UNITS),
            .STEP_DOWN    (w >= 2),
            .SPLIT_ROTATE (SPLIT_ROTATE),
            .SPLIT_STEP   (SPLIT_STEP)
        ) u_rotator (
            .clk         (clk),
            .state       (coarse),
            .fine_phase  (window[w*STATE_WIDTH+7 +: 5]),
            .booth_i     (symbol_i),
            .booth_q     (symbol_q),
            .offset_i    (offset_i),
            .offset_q    (offset_q),
            .up_branch   (up_branch),
            .hold_branch (hold_branch),
            .down_branch (down_branch)
        );

        // Path metric, fine phase and wrap wait beside the rotator.
        reg [STATE_WIDTH-1:0] s2_state;
        reg [STATE_WIDTH-1:0] s3_state;
        reg [STATE_WIDTH-1:0] s4_state;
        wire [STATE_WIDTH-1:0] charge_state;
        reg [9:0]             s5_phase;

        always @(posedge clk) begin
            s2_state <= window[w*STATE_WIDTH +: STATE_WIDTH];
            s3_state <= s2_state;
            s4_state <= s3_state;
        end

        if (STATE_DELAY == 0) begin : state_now
            assign charge_state = s4_state;
        end else begin : state_wait
            // Stage d holds the state d + 1 cycles after S4.
            reg [STATE_DELAY*STATE_WIDTH-1:0] waiting;

            always @(posedge clk) begin
                waiting[0 +: STATE_WIDTH] <= s4_state;
            end

            for (d = 1; d < STATE_DELAY; d = d + 1) begin : stages
                always @(posedge clk) begin
                    waiting[d*STATE_WIDTH +: STATE_WIDTH] <= waiting[(d-1)*STATE_WIDTH +: STATE_WIDTH];
                end
            end

            assign charge_state = waiting[(STATE_DELAY-1)*STATE_WIDTH +: STATE_WIDTH];
        end

        always @(posedge clk) begin
            s5_phase <= charge_state[11:2];
        end

        assign fine_phases[w*10 +: 10] = s5_phase;

        // The step cost is charged one cycle ahead of the add-compare-select,
        // one base per branch that this entry feeds, so that stage adds only
        // the branch metric.
        wire [17:0] path    = charge_state[29:12];
        wire [1:0]  wrap    = charge_state[1:0];
        wire [17:0] charged = path - charge_step_cost;

        if (w < UNITS) begin : up
            reg [17:0] base;

            always @(posedge clk) begin
                base <= (wrap != 2'b01) ? charged : path;
            end

            assign up_bases[w*18 +: 18]                        = base;
            assign up_branches[w*BRANCH_WIDTH +: BRANCH_WIDTH] = up_branch;
        end

        if (w >= 1 && w <= UNITS) begin : hold
            reg [17:0] base;

            always @(posedge clk) begin
                base <= (wrap != 2'b00) ? charged : path;
            end

            assign hold_bases[(w-1)*18 +: 18]                        = base;
            assign hold_branches[(w-1)*BRANCH_WIDTH +: BRANCH_WIDTH] = hold_branch;
        end

        if (w >= 2) begin : down
            reg [17:0] base;

            always @(posedge clk) begin
                base <= (wrap != 2'b11) ? charged : path;
            end

            assign down_bases[(w-2)*18 +: 18]                        = base;
            assign down_branches[(w-2)*BRANCH_WIDTH +: BRANCH_WIDTH] = down_branch;
        end
    end
endgenerate

// ============================================================================
// S5 add-compare-select
// ============================================================================

wire [UNITS*STATE_WIDTH-1:0] acs_states;
wire [4*UNITS-1:0]           acs_nibbles;

genvar u;
generate
    for (u = 0; u < UNITS; u = u + 1) begin : units
        bdm_acs #(
            .SPLIT       (SPLIT_ACS)
        ) u_acs (
            .clk         (clk),
            .hold_base   (hold_bases[u*18 +: 18]),
            .up_base     (up_bases[u*18 +: 18]),
            .down_base   (down_bases[u*18 +: 18]),
            .hold_phase  (fine_phases[(u+1)*10 +: 10]),
            .up_phase    (fine_phases[u*10 +: 10]),
            .down_phase  (fine_phases[(u+2)*10 +: 10]),
            .hold_branch (hold_branches[u*BRANCH_WIDTH +: BRANCH_WIDTH]),
            .up_branch   (up_branches[u*BRANCH_WIDTH +: BRANCH_WIDTH]),
            .down_branch (down_branches[u*BRANCH_WIDTH +: BRANCH_WIDTH]),
            .gain        (gain),
            .state       (acs_states[u*STATE_WIDTH +: STATE_WIDTH]),
            .nibble      (acs_nibbles[4*u +: 4])
        );
    end
endgenerate

// ============================================================================
// State write and history output
// ============================================================================

wire [UNITS*STATE_WIDTH-1:0] write_states  = acs_states;
wire [4*UNITS-1:0]           write_nibbles = acs_nibbles;

wire                   write_valid = valid_pipe[LATENCY-2];
wire [PHASE_WIDTH-1:0] write_entry = entry_phase(phase, WRITE_AGE[PHASE_WIDTH-1:0]);
wire                   write_slot  = phase_slot(write_entry);
wire [2:0]             write_group = phase_group(write_entry);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        history_valid  <= 1'b0;
        history_buffer <= 2'd0;
        history_symbol <= 9'd0;
        history_group  <= 3'd0;
    end else begin
        history_valid  <= write_valid;
        history_buffer <= write_slot ? slot_buffer[3:2] : slot_buffer[1:0];
        history_symbol <= write_slot ? step_symbol[17:9] : step_symbol[8:0];
        history_group  <= write_group;
    end
end

always @(posedge clk) begin
    history_nibbles <= write_nibbles;
end

// ============================================================================
// Final state search
// ============================================================================

wire                   search_valid = valid_pipe[LATENCY-1] & last_pipe[LATENCY-1];
wire [PHASE_WIDTH-1:0] search_entry = entry_phase(phase, SEARCH_AGE[PHASE_WIDTH-1:0]);
wire                   search_slot  = phase_slot(search_entry);
wire [2:0]             search_group = phase_group(search_entry);

wire [UNITS*18-1:0] search_metrics;

// The search reads the group that the write stage stored one cycle before.
reg [FRAME-1:0] search_select;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        search_select <= {FRAME{1'b0}};
    else
        search_select <= {{(FRAME-1){1'b0}}, 1'b1} << write_entry;
end

bdm_state_file #(
    .UNITS  (UNITS),
    .GROUPS (GROUPS)
) u_state_file (
    .clk            (clk),
    .read_select    (read_select),
    .window         (window),
    .write_enable   (write_valid),
    .write_bank     (write_slot),
    .write_group    (write_group),
    .write_data     (write_states),
    .search_select  (search_select),
    .search_metrics (search_metrics)
);

reg [17:0] best_metric;
reg [3:0]  best_state;

// Candidate 0 is the best of the earlier groups, candidates 1 to N the group just written.
reg [(UNITS+1)*18-1:0] candidate_metric;
reg [(UNITS+1)*4-1:0]  candidate_state;
reg [UNITS:0]          candidate_valid;
reg [UNITS:0]          winner;
reg [17:0]             difference;
reg [17:0]             chosen_metric;
reg [3:0]              chosen_state;
reg [4:0]              candidate_number;

// Live path metrics stay within 2^17 of each other, so the modulo compare
// orders them totally, and the lowest-numbered maximum found here with all
// pairs compared at once is the state where the sequential search ends.
always @(*) begin
    candidate_metric     = {search_metrics, best_metric};
    candidate_state      = {(UNITS+1)*4{1'b0}};
    candidate_state[3:0] = best_state;
    candidate_valid[0]   = (search_group != 3'd0);
    for (i = 0; i < UNITS; i = i + 1) begin
        candidate_number              = {2'b00, search_group} * GROUP_STATES + i[4:0];
        candidate_state[4*(i+1) +: 4] = candidate_number[3:0];
        candidate_valid[i+1]          = ~candidate_number[4];
    end

    for (k = 0; k <= UNITS; k = k + 1) begin
        winner[k] = candidate_valid[k];
        for (i = 0; i <= UNITS; i = i + 1) begin
            if (i < k) begin
                difference = candidate_metric[18*k +: 18] - candidate_metric[18*i +: 18];
                winner[k]  = winner[k] & (~candidate_valid[i] | (~difference[17] & (difference != 18'd0)));
            end
            if (i > k) begin
                difference = candidate_metric[18*i +: 18] - candidate_metric[18*k +: 18];
                winner[k]  = winner[k] & (~candidate_valid[i] | ~(~difference[17] & (difference != 18'd0)));
            end
        end
    end

    chosen_metric = 18'd0;
    chosen_state  = 4'd0;
    for (k = 0; k <= UNITS; k = k + 1) begin
        chosen_metric = chosen_metric | (candidate_metric[18*k +: 18] & {18{winner[k]}});
        chosen_state  = chosen_state | (candidate_state[4*k +: 4] & {4{winner[k]}});
    end

    for (slot = 0; slot < 2; slot = slot + 1)
        finish[slot] = search_valid & (search_slot == slot[0]) & (search_group == LAST_GROUP);
end

always @(posedge clk) begin
    if (search_valid) begin
        best_metric <= chosen_metric;
        best_state  <= chosen_state;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        slot_done       <= 2'b00;
        slot_best_state <= 8'd0;
        trellis_busy    <= 1'b0;
    end else begin
        slot_done    <= finish;
        trellis_busy <= (active != 2'b00) | (slot_start != 2'b00);
        for (slot = 0; slot < 2; slot = slot + 1) begin
            if (finish[slot])
                slot_best_state[4*slot +: 4] <= chosen_state;
        end
    end
end

endmodule
