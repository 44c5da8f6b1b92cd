// ============================================================================
// bdm_reset_sync.v : reset synchronizer with scan bypass
// ============================================================================

module bdm_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

// Assert and release in step with the clock
// The pin is sampled like any other asynchronous input, so that the reset net
// changes only just after an edge and every register that samples logic
// behind it sees a timed change. The clock runs for the whole reset.
reg stage1_q;
reg stage2_q;

always @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
end

// The pin drives the resets directly in scan so that the scan flops are controllable.
assign rst_out_n = scan_mode ? rst_in_n : stage2_q;

endmodule
