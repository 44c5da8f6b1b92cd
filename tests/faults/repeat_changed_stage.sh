# deliberate test bug: one stage's checksum is changed in a copy of a build's digest
# ============================================================================
# repeat_changed_stage.sh : bad input for compare_digests.sh
# ============================================================================

set -u
digest=${1:-build/natoma_bdm/reports/stage_digest.txt}
work=${CHECK_WORK:-build/natoma_bdm/checks/faults/repeat}
mkdir -p "$work"

awk '$1 == "cts" && $2 == "def" { $3 = "0" substr($3, 2) } { print }' "$digest" > "$work/stage_digest.txt"
cmp -s "$digest" "$work/stage_digest.txt" && { echo "fault not applied"; exit 0; }

scripts/compare_digests.sh "$digest" "$work/stage_digest.txt"
