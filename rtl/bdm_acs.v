// ============================================================================
// bdm_acs.v : three-way add-compare-select with phase update
// ============================================================================

module bdm_acs #(
    // With SPLIT, the candidates, compares and phase updates are registered
    // and the select and wrap follow in the next cycle.
    parameter SPLIT = 0
) (
    input  wire        clk,
    input  wire [17:0] hold_base,
    input  wire [17:0] up_base,
    input  wire [17:0] down_base,
    input  wire [9:0]  hold_phase,
    input  wire [9:0]  up_phase,
    input  wire [9:0]  down_phase,
    input  wire [30:0] hold_branch,
    input  wire [30:0] up_branch,
    input  wire [30:0] down_branch,
    input  wire [2:0]  gain,
    output wire [29:0] state,
    output wire [3:0]  nibble
);

localparam [1:0] HOLD = 2'b00;
localparam [1:0] UP   = 2'b01;
localparam [1:0] DOWN = 2'b11;

// ----------------------------------------------------------------------------
// Branch fields
// ----------------------------------------------------------------------------

wire [17:0] hold_metric = {4'd0, hold_branch[30:17]};
wire [17:0] up_metric   = {4'd0, up_branch[30:17]};
wire [17:0] down_metric = {4'd0, down_branch[30:17]};

wire [14:0] hold_error = hold_branch[16:2];
wire [14:0] up_error   = up_branch[16:2];
wire [14:0] down_error = down_branch[16:2];

// ----------------------------------------------------------------------------
// Candidates and compare
// ----------------------------------------------------------------------------

wire [17:0] hold_candidate = hold_base + hold_metric;
wire [17:0] up_candidate   = up_base + up_metric;
wire [17:0] down_candidate = down_base + down_metric;

/* verilator lint_off UNUSEDSIGNAL */
// A difference is strictly positive as a signed 18-bit value exactly when
// neither it nor the difference less one has the sign bit set. Both are
// sums of four terms, so only carries are needed and no zero test follows.
wire [17:0] up_over_hold        = up_base + up_metric + ~hold_base + ~hold_metric + 18'd2;
wire [17:0] up_over_hold_less   = up_base + up_metric + ~hold_base + ~hold_metric + 18'd1;
wire [17:0] down_over_hold      = down_base + down_metric + ~hold_base + ~hold_metric + 18'd2;
wire [17:0] down_over_hold_less = down_base + down_metric + ~hold_base + ~hold_metric + 18'd1;
wire [17:0] down_over_up        = down_base + down_metric + ~up_base + ~up_metric + 18'd2;
wire [17:0] down_over_up_less   = down_base + down_metric + ~up_base + ~up_metric + 18'd1;
/* verilator lint_on UNUSEDSIGNAL */

wire early_up_beats_hold   = ~up_over_hold[17] & ~up_over_hold_less[17];
wire early_down_beats_hold = ~down_over_hold[17] & ~down_over_hold_less[17];
wire early_down_beats_up   = ~down_over_up[17] & ~down_over_up_less[17];

// ----------------------------------------------------------------------------
// Fine phase per branch
// ----------------------------------------------------------------------------

function [10:0] next_phase;
    input [9:0]  phase;
    input [14:0] error;
    input [2:0]  shift;
    reg   [14:0] scaled;
    reg   [9:0]  correction;
    begin
        scaled = $signed(error) >>> shift;
        if (!scaled[14] && (scaled[13:9] != 5'd0))
            correction = 10'd511;
        else if (scaled[14] && ((scaled[13:9] != 5'h1F) || (scaled[8:0] == 9'd0)))
            correction = 10'h201;
        else
            correction = scaled[9:0];
        next_phase = {phase[9], phase} + {correction[9], correction};
    end
endfunction

wire [10:0] early_hold_next = next_phase(hold_phase, hold_error, gain);
wire [10:0] early_up_next   = next_phase(up_phase, up_error, gain);
wire [10:0] early_down_next = next_phase(down_phase, down_error, gain);

// ----------------------------------------------------------------------------
// Optional register between the adds and the select
// ----------------------------------------------------------------------------

wire [17:0] hold_total;
wire [17:0] up_total;
wire [17:0] down_total;
wire        up_beats_hold;
wire        down_beats_hold;
wire        down_beats_up;
wire [10:0] hold_next;
wire [10:0] up_next;
wire [10:0] down_next;
wire [1:0]  hold_decision;
wire [1:0]  up_decision;
wire [1:0]  down_decision;

generate
    if (SPLIT != 0) begin : split
        reg [17:0] hold_total_q;
        reg [17:0] up_total_q;
        reg [17:0] down_total_q;
        reg [2:0]  beats_q;
        reg [10:0] hold_next_q;
        reg [10:0] up_next_q;
        reg [10:0] down_next_q;
        reg [5:0]  decisions_q;

        always @(posedge clk) begin
            hold_total_q <= hold_candidate;
            up_total_q   <= up_candidate;
            down_total_q <= down_candidate;
            beats_q      <= {early_down_beats_up, early_down_beats_hold, early_up_beats_hold};
            hold_next_q  <= early_hold_next;
            up_next_q    <= early_up_next;
            down_next_q  <= early_down_next;
            decisions_q  <= {down_branch[1:0], up_branch[1:0], hold_branch[1:0]};
        end

        assign hold_total      = hold_total_q;
        assign up_total        = up_total_q;
        assign down_total      = down_total_q;
        assign up_beats_hold   = beats_q[0];
        assign down_beats_hold = beats_q[1];
        assign down_beats_up   = beats_q[2];
        assign hold_next       = hold_next_q;
        assign up_next         = up_next_q;
        assign down_next       = down_next_q;
        assign hold_decision   = decisions_q[1:0];
        assign up_decision     = decisions_q[3:2];
        assign down_decision   = decisions_q[5:4];
    end else begin : whole
        assign hold_total      = hold_candidate;
        assign up_total        = up_candidate;
        assign down_total      = down_candidate;
        assign up_beats_hold   = early_up_beats_hold;
        assign down_beats_hold = early_down_beats_hold;
        assign down_beats_up   = early_down_beats_up;
        assign hold_next       = early_hold_next;
        assign up_next         = early_up_next;
        assign down_next       = early_down_next;
        assign hold_decision   = hold_branch[1:0];
        assign up_decision     = up_branch[1:0];
        assign down_decision   = down_branch[1:0];
    end
endgenerate

// Up against hold first, then down against the winner
wire take_down = up_beats_hold ? down_beats_up : down_beats_hold;
wire take_up   = up_beats_hold & ~take_down;
wire take_hold = ~up_beats_hold & ~take_down;

// ----------------------------------------------------------------------------
// Select and wrap
// ----------------------------------------------------------------------------

// The selection is an AND-OR so that synthesis keeps the three phase adders
// ahead of the compare instead of sharing one adder behind it.
wire [17:0] metric = ({18{take_hold}} & hold_total)
                   | ({18{take_up}} & up_total)
                   | ({18{take_down}} & down_total);

wire [10:0] phase = ({11{take_hold}} & hold_next)
                  | ({11{take_up}} & up_next)
                  | ({11{take_down}} & down_next);

wire [1:0] decision = ({2{take_hold}} & hold_decision)
                    | ({2{take_up}} & up_decision)
                    | ({2{take_down}} & down_decision);

wire [1:0] step = take_down ? DOWN : (take_up ? UP : HOLD);

// Bits [10:9] of the sum give the wrap directly: 01 is over the top, 10 under the bottom.
wire [1:0] wrap = {phase[10] & ~phase[9], phase[10] ^ phase[9]};

assign state  = {metric, phase[9:0], wrap};
assign nibble = {step, decision};

endmodule
