# ============================================================================
# timing_view.tcl : Liberty or SDC view of the routed block
# ============================================================================

# One corner per session, because with several loaded the fast view takes
# the slow clock-to-output.
source flow/settings.tcl
set_thread_count $threads

set corner $::env(CORNER)
set view   [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "liberty"}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

set spef(slow) $build_dir/final_slow.spef
set spef(typ)  $build_dir/final.spef
set spef(fast) $build_dir/final_fast.spef

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $spef($corner)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# SDC of one mode
# ----------------------------------------------------------------------------
# write_sdc gives every delay as a number and every object by name, so the
# view sources nothing. Port budgets keep their reference pin, the register
# nearest the mean clock arrival, which holds at every corner.
if {$view eq "sdc"} {
    read_sdc [set sdc_$mode]
    write_sdc -no_timestamp -digits 4 $build_dir/${design_name}_$mode.sdc
    exit
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The port drivers stay out of the model, because write_timing_model counts
# a driver's delay into every arc and the top brings its own.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $sdc_func

set library ${design_name}_$corner_cells($corner)
set liberty $build_dir/$library.lib
write_timing_model -library_name $library $liberty

# The model lists VDD and VSS as signal inputs. They are rewritten as supply
# pins, so that the top does not time or tie them.
set channel [open $liberty]
set text [read $channel]
close $channel
foreach {net type} {VDD primary_power VSS primary_ground} {
    set pin "pin\\(\"$net\"\\) \\{\[^\}\]*\\}"
    set supply "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
    if {![regsub $pin $text $supply text]} {
        error "timing_view: no $net pin in $liberty"
    }
}
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text \
    "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
