# deliberate test bug: the cells with Yosys names lose their activity, as in a trace without them
# ============================================================================
# idle_sparse.sh : bad input for idle_ratio.sh
# ============================================================================

set -u
database=${1:-build/natoma_bdm/final.odb}
spef=${2:-build/natoma_bdm/final.spef}
source_work=${3:-build/natoma_bdm/checks/idle}
work=${CHECK_WORK:-build/natoma_bdm/checks/faults/idle_sparse}
rm -rf "$work"
mkdir -p "$work"

[ -f "$source_work/workload.saif" ] && [ -f "$source_work/idle.saif" ] && [ -f "$source_work/window.txt" ] \
    || { echo "fault not applied, run the idle check first"; exit 0; }

# Every instance whose name starts with an underscore is dropped whole.
for name in workload idle; do
    awk '{ opens = gsub(/\(/, "("); closes = gsub(/\)/, ")") }
         skip { depth += opens - closes; if (depth <= 0) skip = 0; next }
         /^ *\(INSTANCE _/ { skip = 1; depth = opens - closes; next }
         { print }' "$source_work/$name.saif" > "$work/$name.saif"
done
cp "$source_work/window.txt" "$work/window.txt"

CHECK_WORK=$work IDLE_REUSE=1 scripts/idle_ratio.sh "$database" "$spef"
