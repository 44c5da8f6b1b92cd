#!/bin/bash
# ============================================================================
# idle_ratio.sh : idle against sustained standard-cell power
# ============================================================================

set -u
database=${1:-build/natoma_bdm/final.odb}
spef=${2:-build/natoma_bdm/final.spef}
work=${CHECK_WORK:-build/natoma_bdm/checks/idle}
bench=${IDLE_BENCH:-tb/natoma_bdm_tb.sv}
limit=${CHECK_TIMEOUT:-3600}
threads=${THREADS:-4}
scope=power_top/bench/dut/u_netlist
ratio_limit=15.0
annotation_limit=95.0

fail() {
    echo "CHECK idle_ratio FAIL $1"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$database" ] || fail "missing $database"
[ -f "$bench" ] || fail "missing $bench"
[ "$spef" = "-" ] || [ -f "$spef" ] || fail "missing $spef"
for tool in openroad yosys verilator python3 timeout; do
    command -v $tool >/dev/null || fail "no $tool"
done

run() {
    local name=$1
    shift
    timeout "$limit" "$work/obj/power_sim" "$@" "+activity=$work/$name.saif" > "$work/$name.log" 2>&1 \
        || fail "simulation $name failed, see $work/$name.log"
    grep -q 'BENCH FAIL' "$work/$name.log" && fail "testbench failed in $name, see $work/$name.log"
    [ -s "$work/$name.saif" ] || fail "no activity from $name"
}

simulate() {
    rm -rf "$work"
    mkdir -p "$work"

    # Netlist of the database
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$work/layout.v" > "$work/write_netlist.tcl"
    timeout "$limit" openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "netlist not written, see $work/write_netlist.log"
    python3 scripts/gate_sim_setup.py "$work/layout.v" "$work" || fail "gate_sim_setup failed"
    python3 scripts/idle_ratio.py rename "$work/natoma_bdm_netlist.v" || fail "netlist names not prefixed"

    # Cell models and wrapper
    # Verilator takes its cell models from the typical Liberty. The clock gates
    # are written here, because Liberty gives them as state tables only.
    typical=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    yosys -q -p "read_liberty -ignore_miss_func $typical; write_verilog -noattr $work/liberty_cells.v" \
        > "$work/models.log" 2>&1 || fail "cell models not written, see $work/models.log"
    cat > "$work/clock_gates.v" <<'EOF'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
    reg enable;
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
    reg enable;
    always @(CLK or GATE)
        if (!CLK)
            enable = GATE;
    assign GCLK = CLK & enable;
endmodule
EOF

    # The testbench runs unchanged under this top, which dumps the activity of
    # the netlist and ends the idle run at either edge of its idle window.
    cat > "$work/power_top.sv" <<'EOF'
`timescale 1ns/1ps
module power_top;
    natoma_bdm_tb bench ();
    string activity = "activity.saif";
    string stop = "none";
    initial begin
        void'($value$plusargs("activity=%s", activity));
        void'($value$plusargs("stop=%s", stop));
        $dumpfile(activity);
        $dumpvars(0, bench.dut);
        if (stop == "idle_start") begin
            @(posedge bench.idle_window);
            $display("FIGURE stop_ns %0.1f", $realtime);
            $finish;
        end
        if (stop == "idle_end") begin
            @(posedge bench.idle_window);
            @(negedge bench.idle_window);
            $display("FIGURE stop_ns %0.1f", $realtime);
            $finish;
        end
    end
endmodule
EOF

    # Only the nets of the netlist are traced, and their names lost the
    # leading underscore above. Verilator's --trace-underscore, or tracing the
    # cell ports as well, stops it with an internal error (V3Localize).
    cat > "$work/trace_nets.vlt" <<'EOF'
`verilator_config
tracing_off -file "*/liberty_cells.v"
tracing_off -file "*/clock_gates.v"
tracing_off -file "*/RM_IHPSG13_*"
EOF
    srams=$(grep -v "$work" "$work/files.f" | grep sg13g2_sram)
    timeout "$limit" verilator --binary --timing --trace-saif -j "$threads" --timescale 1ns/1ps -DFUNCTIONAL \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
        --top-module power_top -Mdir "$work/obj" -o power_sim "$work/trace_nets.vlt" \
        "$work/power_top.sv" "$bench" "$work/natoma_bdm_wrapper.v" "$work/natoma_bdm_netlist.v" \
        "$work/liberty_cells.v" "$work/clock_gates.v" $srams > "$work/build.log" 2>&1 \
        || fail "verilator failed, see $work/build.log"

    # Activity
    run workload_nets +test=workload
    grep -q '^BENCH PASS' "$work/workload_nets.log" || fail "workload did not pass, see $work/workload_nets.log"
    python3 scripts/idle_ratio.py pins "$work/workload_nets.saif" "$work/natoma_bdm_netlist.v" "$scope" \
        "$work/workload.saif" || fail "no pin activity for the workload"
    run idle_start +test=idle +stop=idle_start
    run idle_end +test=idle +stop=idle_end

    # The window ends must match the figures that the testbench prints.
    start=$(awk '/^FIGURE idle_start_ns/ { print $3 }' "$work/idle_end.log")
    end=$(awk '/^FIGURE idle_end_ns/ { print $3 }' "$work/idle_end.log")
    [ -n "$start" ] && [ -n "$end" ] || fail "no idle window printed"
    grep -q "^FIGURE stop_ns $start\$" "$work/idle_start.log" || fail "idle start run stopped off $start ns"
    grep -q "^FIGURE stop_ns $end\$" "$work/idle_end.log" || fail "idle end run stopped off $end ns"
    python3 scripts/idle_ratio.py window "$work/idle_start.saif" "$work/idle_end.saif" "$work/idle_nets.saif" \
        || fail "idle window not cut"
    python3 scripts/idle_ratio.py pins "$work/idle_nets.saif" "$work/natoma_bdm_netlist.v" "$scope" \
        "$work/idle.saif" || fail "no pin activity for the idle window"
    rm "$work/idle_start.saif" "$work/idle_end.saif"
    echo "$start $end" > "$work/window.txt"
}

# IDLE_REUSE=1 judges the activity files already in the work folder again.
[ -n "${IDLE_REUSE:-}" ] || simulate

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[ "$spef" = "-" ] && spef=""
POWER_DB=$database POWER_SPEF=$spef POWER_WORKLOAD=$work/workload.saif POWER_IDLE=$work/idle.saif \
POWER_SCOPE=$scope THREADS=$threads \
    timeout "$limit" openroad -exit -no_init scripts/idle_ratio.tcl > "$work/power.log" 2>&1
status=$?
grep -q '^CHECK' "$work/power.log" && grep '^CHECK' "$work/power.log" && exit 1
[ $status -eq 0 ] || fail "power analysis failed, see $work/power.log"
line=$(grep '^POWER workload' "$work/power.log")
[ -n "$line" ] || fail "no power figures in $work/power.log"
# The run with fewer pins annotated gives the share.
read -r annotated pins <<< "$(awk '$1 == "ANNOTATION" && $5 > 0 { share = $3 / $5;
    if (count == 0 || share < low) { low = share; text = $3 " " $5 } count++ }
    END { if (count == 2) print text }' "$work/power.log")"
[ -n "$annotated" ] && [ -n "$pins" ] || fail "no annotation count for both runs in $work/power.log"
share=$(awk -v annotated="$annotated" -v pins="$pins" 'BEGIN { printf "%.2f", 100 * annotated / pins }')

read -r workload idle ratio <<< "$(echo "$line" | awk '{ print $3, $6, $9 }')"
read -r start end < "$work/window.txt" || fail "no idle window in $work"
figure="idle $idle mW, workload $workload mW, ratio $ratio % (window $start to $end ns,"
figure="$figure $annotated of $pins pins annotated, $share %)"

# A ratio from propagated activity is an estimate and is not judged.
if awk -v share="$share" -v limit="$annotation_limit" 'BEGIN { exit !(share < limit) }'; then
    echo "CHECK idle_ratio FAIL $figure, fewer than $annotation_limit % of pins annotated"
    exit 1
fi
if awk -v ratio="$ratio" -v limit="$ratio_limit" 'BEGIN { exit !(ratio <= limit) }'; then
    echo "CHECK idle_ratio PASS $figure"
else
    echo "CHECK idle_ratio FAIL $figure, limit $ratio_limit %"
    exit 1
fi
