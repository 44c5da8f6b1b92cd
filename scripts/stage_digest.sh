#!/bin/sh
# ============================================================================
# stage_digest.sh : checksums of every stage database of a build
# ============================================================================
set -eu

build="$1"
out="$2"
work="${out%.txt}.work"
stages="${DIGEST_STAGES:-floorplan scan pdn global_place place cts global_route route}"

rm -rf "$work"
mkdir -p "$work"
: > "$out.new"

sha256sum "$build/synth.v" | awk '{print "synth netlist " $1}' >> "$out.new"
for stage in $stages; do
    if [ ! -f "$build/$stage.odb" ]; then
        echo "stage_digest: $build/$stage.odb missing" >&2
        exit 1
    fi
    DIGEST_DB="$build/$stage.odb" DIGEST_WORK="$work" \
        openroad -exit -no_init -threads 1 -log "$work/$stage.log" scripts/stage_digest.tcl > /dev/null 2>&1 || {
        echo "stage_digest: $stage could not be written, see $work/$stage.log" >&2
        exit 1
    }
    for kind in design.def v; do
        if [ ! -s "$work/$stage.$kind" ]; then
            echo "stage_digest: $stage.$kind empty" >&2
            exit 1
        fi
    done
    sha256sum "$work/$stage.design.def" | awk -v s="$stage" '{print s " def " $1}' >> "$out.new"
    sha256sum "$work/$stage.v" | awk -v s="$stage" '{print s " netlist " $1}' >> "$out.new"
done
mv "$out.new" "$out"
rm -rf "$work"
cat "$out"
