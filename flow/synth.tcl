# ============================================================================
# synth.tcl : Yosys synthesis to the slow-corner cells
# ============================================================================

yosys -import
source flow/settings.tcl

set slow_libs   [corner_libs slow]
set cell_lib    [lindex $slow_libs 0]
set netlist     $build_dir/synth.v

set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
foreach lib $slow_libs {
    read_liberty -lib $lib
}

if {[info exists ::env(RTL_FILES)] && [string trim $::env(RTL_FILES)] ne ""} {
    set rtl_files $::env(RTL_FILES)
} else {
    set rtl_files [lsort [glob rtl/*.v]]
}
set include_args {}
if {[info exists ::env(RTL_INCLUDES)]} {
    foreach dir $::env(RTL_INCLUDES) {
        lappend include_args -I$dir
    }
}
read_verilog {*}$include_args {*}$rtl_files
hierarchy -check -top $design_name

# ----------------------------------------------------------------------------
# Generic synthesis, hierarchy kept
# ----------------------------------------------------------------------------
synth -top $design_name -run :fine
synth -top $design_name -noabc -run fine:check
opt_clean -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# Each flop is named after the register it holds, so that the scan step,
# the constraints and the clock plan can find it.
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_DLATCH*}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
# A delay-oriented script maps the logic without buffering, and fanout
# buffers are left to the placement repair.
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

abc -liberty $cell_lib {*}$dont_use_args -constr $constraint_file -D $synth_period_ps \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ----------------------------------------------------------------------------
# Count by unit, then flatten
# ----------------------------------------------------------------------------
tee -q -o $report_dir/synth_hierarchy.txt stat -liberty $cell_lib -top $design_name

# Each unit is counted as a top of its own on a copy of the design, because
# stat fails on -top with any module but the real top.
design -save mapped

# The last cell line of the report is the total, submodules included.
proc unit_total {module lib} {
    design -load mapped
    hierarchy -top $module
    set text [tee -q -s result.string stat -liberty $lib -top $module]
    set total {0 0}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\d+)\s+(\S+)\s+cells$} $line -> count area]} {
            set total [list $count $area]
        }
    }
    return $total
}

set unit_modules {}
set units [tee -q -s result.string select -list $design_name/c:*]
foreach unit [lsort -dictionary [split [string trim $units] "\n"]] {
    set instance [string range $unit [string length $design_name/] end]
    if {[string index $instance 0] eq "\$"} {
        continue
    }
    set pattern [string map {[ \\[ ] \\]} $unit]
    set module [lindex [split [tee -q -s result.string select -list $pattern %M] "\n"] 0]
    lappend unit_modules $instance $module
}

set handle [open $report_dir/synth_units.txt w]
puts $handle [format "%-28s %-22s %8s %12s" Instance Module Cells "Area (um2)"]
foreach {instance module} $unit_modules {
    lassign [unit_total $module $cell_lib] count area
    regsub {^\$paramod\\([^\\]+)\\.*$} [string trimleft $module "\\"] {\1} type
    puts $handle [format "%-28s %-22s %8d %12.0f" $instance $type $count $area]
}
close $handle
design -load mapped

# Ports stay vectors, so that every netlist binds to the RTL's testbench.
flatten
opt_clean -purge
splitnets
opt_clean -purge

tee -q -o $report_dir/synth_check.txt check -assert -mapped
tee -q -o $report_dir/synth_stat.txt stat -liberty $cell_lib

write_verilog -noattr -noexpr -nohex -nodec $netlist
