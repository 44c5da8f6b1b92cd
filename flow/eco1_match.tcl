# ============================================================================
# eco1_match.tcl : nets of ECO 1's cones that the start already computes
# ============================================================================
# Writes both synthesized netlists as JSON, with the macros' pin directions,
# and runs flow/eco1_match.py on them, which finds and proves the pairs.

yosys -import
source flow/settings.tcl

set start_dir build/natoma_bdm
if {[info exists ::env(ECO1_START_DIR)]} {
    set start_dir $::env(ECO1_START_DIR)
}
set changes_file $report_dir/eco1_changes.txt
set matches_file $report_dir/eco1_matches.txt
set work_dir     $build_dir/match
file mkdir $work_dir
foreach file [list $start_dir/synth.v $build_dir/synth.v $changes_file] {
    if {![file exists $file]} {
        error "eco1_match: missing $file"
    }
}

set slow_libs [corner_libs slow]
foreach {tag netlist} [list start $start_dir/synth.v eco $build_dir/synth.v] {
    design -reset
    foreach lib $slow_libs {
        read_liberty -lib $lib
    }
    read_verilog $netlist
    write_json $work_dir/$tag.json
}

exec python3 flow/eco1_match.py $work_dir/start.json $work_dir/eco.json $changes_file \
    [lindex $slow_libs 0] $matches_file >@ stdout 2>@ stderr
