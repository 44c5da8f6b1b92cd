# deliberate test bug: both reset synchronizer stages clear asynchronously on the pin, as before
# ============================================================================
# reset_domains_async_clear.sh : bad input for check_reset_domains.py
# ============================================================================

set -u
work=${CHECK_WORK:-build/natoma_bdm/checks/faults/reset_domains}
mkdir -p "$work"

cat > "$work/bdm_reset_sync.v" <<'VERILOG'
module bdm_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

reg stage1_q;
reg stage2_q;

always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
        stage1_q <= 1'b0;
        stage2_q <= 1'b0;
    end else begin
        stage1_q <= 1'b1;
        stage2_q <= stage1_q;
    end
end

assign rst_out_n = scan_mode ? rst_in_n : stage2_q;

endmodule
VERILOG

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
    | sed "s|rtl/bdm_reset_sync.v|$work/bdm_reset_sync.v|")
case "$files" in
    *"$work/bdm_reset_sync.v"*) ;;
    *) echo "fault not applied"; exit 0 ;;
esac

CHECK_WORK=$work/run python3 scripts/check_reset_domains.py $files
