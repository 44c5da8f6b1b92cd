// ============================================================================
// bdm_rotator.v : predecessor rotation and branch metrics
// ============================================================================

module bdm_rotator #(
    parameter STEP_UP   = 1,
    parameter STEP_HOLD = 1,
    parameter STEP_DOWN = 1,
    // Pipeline splits that spend the loop cycles left over when ACS_UNITS is
    // below 4: SPLIT_ROTATE registers the rotation as two partial sums,
    // SPLIT_STEP registers the resolved stepped sample ahead of its metric.
    parameter SPLIT_ROTATE = 0,
    parameter SPLIT_STEP   = 0
) (
    input  wire        clk,
    input  wire [3:0]  state,
    input  wire [9:5]  fine_phase,
    input  wire [17:0] booth_i,
    input  wire [17:0] booth_q,
    input  wire [23:0] offset_i,
    input  wire [23:0] offset_q,
    output wire [30:0] up_branch,
    output wire [30:0] hold_branch,
    output wire [30:0] down_branch
);

// ============================================================================
// S1 predecessor angle
// ============================================================================

// The coarse angle is a whole number of table steps, so only the fine phase
// is rounded to the table, which needs its top five bits.
wire [4:0] fine_steps = {fine_phase[9], fine_phase[9:6]} + {4'd0, fine_phase[5]};

reg [9:0] angle;

always @(posedge clk) begin
    angle <= {2'b00, state, 4'b0000} + {{5{fine_steps[4]}}, fine_steps};
end

// ============================================================================
// S2 table lookup
// ============================================================================

wire [11:0] cosine;
wire [11:0] sine;

bdm_sincos u_sincos (
    .clk    (clk),
    .index  (angle),
    .cosine (cosine),
    .sine   (sine)
);

// ============================================================================
// S3 complex rotation
// ============================================================================

// Partial product of one radix-4 digit {negative, double, single}, with its
// sign bit inverted so that the rows need no sign extension.
function [12:0] partial;
    input [2:0]  digit;
    input [11:0] factor;
    reg   [12:0] magnitude;
    begin
        magnitude = digit[0] ? {factor[11], factor} : (digit[1] ? {factor, 1'b0} : 13'd0);
        partial   = (magnitude ^ {13{digit[2]}}) ^ 13'h1000;
    end
endfunction

// Rows of digits times factor, shifted into place
function [23:0] rows;
    input [17:0] digits;
    input [11:0] factor;
    input [2:0]  index;
    begin
        rows = {11'd0, partial(digits[3*index +: 3], factor)} << (2 * index);
    end
endfunction

// -y_i * S takes the digits of y_i with their signs flipped.
wire [17:0] negated_i = booth_i ^ 18'b100100100100100100;

// The offsets carry everything that depends on the symbol alone: the +1 of
// each negated row, the inverted row signs and the rounding term. Bits below
// 11 only round.
wire [23:0] rows_i [0:12];
wire [23:0] rows_q [0:12];

genvar row;
generate
    for (row = 0; row < 6; row = row + 1) begin : products
        assign rows_i[row]     = rows(booth_i, cosine, row[2:0]);
        assign rows_i[row + 6] = rows(booth_q, sine, row[2:0]);
        assign rows_q[row]     = rows(booth_q, cosine, row[2:0]);
        assign rows_q[row + 6] = rows(negated_i, sine, row[2:0]);
    end
endgenerate

assign rows_i[12] = offset_i;
assign rows_q[12] = offset_q;

/* verilator lint_off UNUSEDSIGNAL */
wire [23:0] rotate_i;
wire [23:0] rotate_q;
/* verilator lint_on UNUSEDSIGNAL */

generate
    if (SPLIT_ROTATE != 0) begin : rotate_split
        // S3a reduces the thirteen rows to a carry-save pair, S3b adds the
        // pair. Only the carry-propagate add waits for the second cycle.
        reg [47:0] pair_i;
        reg [47:0] pair_q;

        always @(posedge clk) begin
            pair_i <= reduce13(rows_i[0], rows_i[1], rows_i[2], rows_i[3], rows_i[4], rows_i[5], rows_i[6],
                               rows_i[7], rows_i[8], rows_i[9], rows_i[10], rows_i[11], rows_i[12]);
            pair_q <= reduce13(rows_q[0], rows_q[1], rows_q[2], rows_q[3], rows_q[4], rows_q[5], rows_q[6],
                               rows_q[7], rows_q[8], rows_q[9], rows_q[10], rows_q[11], rows_q[12]);
        end

        assign rotate_i = pair_i[47:24] + pair_i[23:0];
        assign rotate_q = pair_q[47:24] + pair_q[23:0];
    end else begin : rotate_whole
        assign rotate_i = rows_i[0] + rows_i[1] + rows_i[2] + rows_i[3] + rows_i[4] + rows_i[5] + rows_i[6]
                        + rows_i[7] + rows_i[8] + rows_i[9] + rows_i[10] + rows_i[11] + rows_i[12];
        assign rotate_q = rows_q[0] + rows_q[1] + rows_q[2] + rows_q[3] + rows_q[4] + rows_q[5] + rows_q[6]
                        + rows_q[7] + rows_q[8] + rows_q[9] + rows_q[10] + rows_q[11] + rows_q[12];
    end
endgenerate

// The rotated sample fits 13 bits, because the table amplitude is below 2^11.
reg [12:0] u_i;
reg [12:0] u_q;

always @(posedge clk) begin
    u_i <= rotate_i[23:11];
    u_q <= rotate_q[23:11];
end

// ============================================================================
// S4 branch metrics
// ============================================================================

// Metric, error and decision of a resolved sample
function [30:0] branch;
    input [13:0] z_i;
    input [13:0] z_q;
    reg          negative_i;
    reg          negative_q;
    reg   [13:0] metric;
    reg   [14:0] error;
    begin
        negative_i = z_i[13];
        negative_q = z_q[13];
        metric = (z_i ^ {14{negative_i}}) + (z_q ^ {14{negative_q}}) + {13'd0, negative_i} + {13'd0, negative_q};
        error  = ({z_q[13], z_q} ^ {15{negative_i}}) + ({z_i[13], z_i} ^ {15{~negative_q}}) + {14'd0, negative_i} + {14'd0, ~negative_q};
        branch = {metric, error, negative_q, negative_i ^ negative_q};
    end
endfunction

// Carry-save adder
function [47:0] compress;
    input [23:0] a;
    input [23:0] b;
    input [23:0] c;
    reg   [22:0] carry;
    begin
        carry    = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
        compress = {a ^ b ^ c, carry, 1'b0};
    end
endfunction

// 1019 a + 100 b + 512 (or - 100 b) as a carry-save pair. The terms
// -4a and -a (and -64b, -32b, -4b) enter inverted, and their +1 corrections
// ride in the empty low bits of the first and last rows with the rounding.
// Thirteen rows to a carry-save pair in five levels of 3:2 compressors,
// modulo 2^24
function [47:0] reduce13;
    input [23:0] a0, a1, a2, a3, a4, a5, a6, a7, a8, a9, a10, a11, a12;
    reg   [47:0] b0, b1, b2, b3;
    reg   [47:0] c0, c1, c2;
    reg   [47:0] d0, d1;
    reg   [47:0] e0;
    begin
        b0 = compress(a0, a1, a2);
        b1 = compress(a3, a4, a5);
        b2 = compress(a6, a7, a8);
        b3 = compress(a9, a10, a11);
        c0 = compress(b0[47:24], b0[23:0], b1[47:24]);
        c1 = compress(b1[23:0], b2[47:24], b2[23:0]);
        c2 = compress(b3[47:24], b3[23:0], a12);
        d0 = compress(c0[47:24], c0[23:0], c1[47:24]);
        d1 = compress(c1[23:0], c2[47:24], c2[23:0]);
        e0 = compress(d0[47:24], d0[23:0], d1[47:24]);
        reduce13 = compress(e0[47:24], e0[23:0], d1[23:0]);
    end
endfunction

function [47:0] step_rows;
    input [12:0] a;
    input [12:0] b;
    input        add_b;
    reg   [23:0] wide_a;
    reg   [23:0] wide_b;
    reg   [23:0] row1;
    reg   [23:0] row2;
    reg   [23:0] row3;
    reg   [23:0] row4;
    reg   [23:0] row5;
    reg   [23:0] row6;
    reg   [47:0] level1;
    reg   [47:0] level2;
    reg   [47:0] level3;
    begin
        wide_a = {{11{a[12]}}, a};
        wide_b = {{11{b[12]}}, b};
        row1   = {a[12], a, 10'd512} | {14'd0, (add_b ? 10'd0 : 10'd5)};
        row2   = ~(wide_a << 2);
        row3   = ~wide_a;
        row4   = add_b ? (wide_b << 6) : ~(wide_b << 6);
        row5   = add_b ? (wide_b << 5) : ~(wide_b << 5);
        row6   = add_b ? ((wide_b << 2) | 24'd2) : ~(wide_b << 2);
        level1 = compress(row1, row2, row3);
        level2 = compress(row4, row5, row6);
        level3 = compress(level1[47:24], level1[23:0], level2[47:24]);
        step_rows = compress(level3[47:24], level3[23:0], level2[23:0]);
    end
endfunction

// ----------------------------------------------------------------------------
// Stepped branch from carry-save z
// ----------------------------------------------------------------------------

// z = (P + Q) >>> 10 is never resolved. The four sums +-z_i +-z_q are formed
// beside the sign carries, which then pick the metric and the error.
function [30:0] stepped;
    input [47:0] real_rows;
    input [47:0] imag_rows;
    reg   [23:0] p_i;
    reg   [23:0] q_i;
    reg   [23:0] p_q;
    reg   [23:0] q_q;
    reg          into_i;
    reg          into_q;
    reg          out_i;
    reg          out_q;
    reg   [14:0] high_p_i;
    reg   [14:0] high_q_i;
    reg   [14:0] high_p_q;
    reg   [14:0] high_q_q;
    reg          carry_i;
    reg          carry_q;
    reg          negative_i;
    reg          negative_q;
    reg          top_fix;
    reg   [14:0] sum;
    reg   [14:0] difference;
    reg   [14:0] negated_sum;
    reg   [14:0] negated_difference;
    reg   [13:0] metric;
    reg   [14:0] error;
    begin
        p_i = real_rows[47:24];
        q_i = real_rows[23:0];
        p_q = imag_rows[47:24];
        q_q = imag_rows[23:0];

        // Sign carries. A carry leaves P + Q over n bits exactly when P > ~Q.
        carry_i    = p_i[9:0] > ~q_i[9:0];
        carry_q    = p_q[9:0] > ~q_q[9:0];
        into_i     = p_i[22:0] > ~q_i[22:0];
        into_q     = p_q[22:0] > ~q_q[22:0];
        negative_i = p_i[23] ^ q_i[23] ^ into_i;
        negative_q = p_q[23] ^ q_q[23] ^ into_q;
        out_i      = (p_i[23] & q_i[23]) | (into_i & (p_i[23] ^ q_i[23]));
        out_q      = (p_q[23] & q_q[23]) | (into_q & (p_q[23] ^ q_q[23]));

        // Sign extension of the 14-bit z to 15 bits lands on bit 14 only.
        top_fix = out_i ^ negative_i ^ out_q ^ negative_q;

        // Four sums
        high_p_i = {1'b0, p_i[23:10]};
        high_q_i = {1'b0, q_i[23:10]};
        high_p_q = {1'b0, p_q[23:10]};
        high_q_q = {1'b0, q_q[23:10]};

        sum                = high_p_i + high_q_i + high_p_q + high_q_q + {14'd0, carry_i} + {14'd0, carry_q};
        difference         = high_p_q + high_q_q + ~high_p_i + ~high_q_i + {14'd0, carry_q} + {14'd0, ~carry_i} + 15'd1;
        negated_sum        = ~high_p_i + ~high_q_i + ~high_p_q + ~high_q_q + {14'd0, ~carry_i} + {14'd0, ~carry_q} + 15'd2;
        negated_difference = high_p_i + high_q_i + ~high_p_q + ~high_q_q + {14'd0, carry_i} + {14'd0, ~carry_q} + 15'd1;

        // Selection by the signs
        metric = ({14{~negative_i & ~negative_q}} & sum[13:0])
               | ({14{negative_i & ~negative_q}} & difference[13:0])
               | ({14{~negative_i & negative_q}} & negated_difference[13:0])
               | ({14{negative_i & negative_q}} & negated_sum[13:0]);
        error  = ({15{~negative_i & ~negative_q}} & difference)
               | ({15{negative_i & ~negative_q}} & negated_sum)
               | ({15{~negative_i & negative_q}} & sum)
               | ({15{negative_i & negative_q}} & negated_difference);

        stepped = {metric, error[14] ^ top_fix, error[13:0], negative_q, negative_i ^ negative_q};
    end
endfunction

// ----------------------------------------------------------------------------
// Stepped branch in two cycles
// ----------------------------------------------------------------------------

// With SPLIT_STEP, the first cycle resolves r = (P + Q) >> 10 of each part
// to 15 bits (bit 14 the carry out, bit 13 the sign of z), and the second
// forms the four sums from r alone. The result equals stepped() bit for bit:
// the high halves and the low carry of stepped() add up to r modulo 2^15.
function [14:0] resolved;
    input [47:0] rows_pq;
    reg   [24:0] total;
    begin
        total    = {1'b0, rows_pq[47:24]} + {1'b0, rows_pq[23:0]};
        resolved = total[24:10];
    end
endfunction

function [30:0] stepped_resolved;
    input [14:0] r_i;
    input [14:0] r_q;
    reg          negative_i;
    reg          negative_q;
    reg          top_fix;
    reg   [14:0] sum;
    reg   [14:0] difference;
    reg   [14:0] negated_sum;
    reg   [14:0] negated_difference;
    reg   [13:0] metric;
    reg   [14:0] error;
    begin
        negative_i = r_i[13];
        negative_q = r_q[13];
        top_fix    = r_i[14] ^ r_i[13] ^ r_q[14] ^ r_q[13];

        sum                = r_i + r_q;
        difference         = r_q - r_i;
        negated_sum        = 15'd0 - r_i - r_q;
        negated_difference = r_i - r_q;

        metric = ({14{~negative_i & ~negative_q}} & sum[13:0])
               | ({14{negative_i & ~negative_q}} & difference[13:0])
               | ({14{~negative_i & negative_q}} & negated_difference[13:0])
               | ({14{negative_i & negative_q}} & negated_sum[13:0]);
        error  = ({15{~negative_i & ~negative_q}} & difference)
               | ({15{negative_i & ~negative_q}} & negated_sum)
               | ({15{~negative_i & negative_q}} & sum)
               | ({15{negative_i & negative_q}} & negated_difference);

        stepped_resolved = {metric, error[14] ^ top_fix, error[13:0], negative_q, negative_i ^ negative_q};
    end
endfunction

generate
    if (STEP_UP != 0) begin : up
        reg [30:0] result;

        if (SPLIT_STEP != 0) begin : split
            reg [14:0] r_i;
            reg [14:0] r_q;

            always @(posedge clk) begin
                r_i    <= resolved(step_rows(u_i, u_q, 1'b1));
                r_q    <= resolved(step_rows(u_q, u_i, 1'b0));
                result <= stepped_resolved(r_i, r_q);
            end
        end else begin : whole
            always @(posedge clk) begin
                result <= stepped(step_rows(u_i, u_q, 1'b1), step_rows(u_q, u_i, 1'b0));
            end
        end

        assign up_branch = result;
    end else begin : no_up
        assign up_branch = 31'd0;
    end

    if (STEP_HOLD != 0) begin : hold
        reg [30:0] result;

        if (SPLIT_STEP != 0) begin : split
            // The hold branch needs no step, only the same cycle count.
            reg [12:0] held_i;
            reg [12:0] held_q;

            always @(posedge clk) begin
                held_i <= u_i;
                held_q <= u_q;
                result <= branch({held_i[12], held_i}, {held_q[12], held_q});
            end
        end else begin : whole
            always @(posedge clk) begin
                result <= branch({u_i[12], u_i}, {u_q[12], u_q});
            end
        end

        assign hold_branch = result;
    end else begin : no_hold
        assign hold_branch = 31'd0;
    end

    if (STEP_DOWN != 0) begin : down
        reg [30:0] result;

        if (SPLIT_STEP != 0) begin : split
            reg [14:0] r_i;
            reg [14:0] r_q;

            always @(posedge clk) begin
                r_i    <= resolved(step_rows(u_i, u_q, 1'b0));
                r_q    <= resolved(step_rows(u_q, u_i, 1'b1));
                result <= stepped_resolved(r_i, r_q);
            end
        end else begin : whole
            always @(posedge clk) begin
                result <= stepped(step_rows(u_i, u_q, 1'b0), step_rows(u_q, u_i, 1'b1));
            end
        end

        assign down_branch = result;
    end else begin : no_down
        assign down_branch = 31'd0;
    end
endgenerate

endmodule
