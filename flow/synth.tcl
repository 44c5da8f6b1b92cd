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

# The mapper works on one unit at a time, so a constant that a unit receives
# on a port is carried inside before mapping. One pass is made, which leaves
# every register in place.
opt_hier
opt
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
design -save untied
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

# ----------------------------------------------------------------------------
# Flatten, then tie
# ----------------------------------------------------------------------------
# A unit used more than once with different constants (the sine and cosine
# tables) keeps inverters on its constant inputs. Tied, each drove a long
# constant net (335 slew misses in route-2), so such inverters and buffers
# are made constants before the ties go in.
design -load untied
flatten
opt_clean -purge

set constant_map $build_dir/constant_cells.v
set handle [open $constant_map w]
puts $handle {(* techmap_celltype = "sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16" *)
module constant_inverter (input A, output Y);
    parameter _TECHMAP_CONSTMSK_A_ = 1'b0;
    parameter _TECHMAP_CONSTVAL_A_ = 1'b0;
    wire _TECHMAP_FAIL_ = ~_TECHMAP_CONSTMSK_A_;
    assign Y = ~_TECHMAP_CONSTVAL_A_;
endmodule

(* techmap_celltype = "sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" *)
module constant_buffer (input A, output X);
    parameter _TECHMAP_CONSTMSK_A_ = 1'b0;
    parameter _TECHMAP_CONSTVAL_A_ = 1'b0;
    wire _TECHMAP_FAIL_ = ~_TECHMAP_CONSTMSK_A_;
    assign X = _TECHMAP_CONSTVAL_A_;
endmodule}
close $handle

# A chain of such cells is undone one level per pass.
set constant_cells -1
while {$constant_cells != 0} {
    set before [tee -q -s result.string select -count t:sg13g2_inv_* t:sg13g2_buf_*]
    techmap -map $constant_map
    opt_clean -purge
    set after [tee -q -s result.string select -count t:sg13g2_inv_* t:sg13g2_buf_*]
    set constant_cells [expr {[regexp -inline {\d+} $before] - [regexp -inline {\d+} $after]}]
    yosys log "$constant_cells inverters and buffers on constants removed"
}

# Ports stay vectors, so that every netlist binds to the RTL's testbench.
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# No inverter or buffer may be left on a tie
set tie_ports  "[lindex $tie_high 1],[lindex $tie_low 1]"
set tied_cells [list t:[lindex $tie_high 0] t:[lindex $tie_low 0] %u %x:+\[$tie_ports\] %co1 \
    t:sg13g2_inv_* t:sg13g2_buf_* %u %i]
tee -q -o $report_dir/synth_tied.txt select -count {*}$tied_cells
select -assert-none {*}$tied_cells

tee -q -o $report_dir/synth_check.txt check -assert -mapped
tee -q -o $report_dir/synth_stat.txt stat -liberty $cell_lib

write_verilog -noattr -noexpr -nohex -nodec $netlist
