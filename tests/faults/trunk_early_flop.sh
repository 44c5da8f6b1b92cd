# deliberate test bug: the trellis flop nearest the trellis gate is clocked from the clk_core root
# ============================================================================
# trunk_early_flop.sh : bad input for trunk_report.tcl
# ============================================================================

set -u
database=${1:-build/natoma_bdm/cts.odb}
work=${CHECK_WORK:-build/natoma_bdm/checks/faults/trunk}
mkdir -p "$work"

FAULT_SOURCE=$database FAULT_OUTPUT=$work/damaged.odb \
    openroad -exit -no_init -threads 1 tests/faults/trunk_early_flop.tcl > "$work/damage.log" 2>&1 \
    || { echo "fault not applied, see $work/damage.log"; exit 0; }

THREADS=4 TRUNK_DB=$work/damaged.odb TRUNK_MODE=func TRUNK_REPORT=$work/trunk_func.txt \
    openroad -exit -no_init scripts/trunk_report.tcl 2>&1 | grep -E '^(CHECK|FAIL)'
exit "${PIPESTATUS[0]}"
