# ============================================================================
# finish.tcl : final database, DEF, netlists, abstract and parasitics
# ============================================================================

source flow/load.tcl
load_stage eco_hold

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------
global_connect

# The rail stacks taken out under the first strap of each channel (global
# route stage) leave their Metal5 landing patches behind, which connect to
# nothing (PSM-0069 on run route-4). Every supply patch that no via touches
# goes.
set block  [ord::get_db_block]
set bucket [expr {5 * [$block getDbUnitsPerMicron]}]
set stray  0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set vias [dict create]
    set patches {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
                    for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
                        dict lappend vias "$x,$y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq "Metal5" && [$box getDX] < 2 * $bucket / 5
                      && [$box getDY] < $bucket / 5} {
                lappend patches $box
            }
        }
    }
    foreach box $patches {
        set touched 0
        set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
        if {[dict exists $vias $key]} {
            foreach via [dict get $vias $key] {
                lassign $via x0 y0 x1 y1
                if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
                    set touched 1
                    break
                }
            }
        }
        if {!$touched} {
            odb::dbSBox_destroy $box
            incr stray
        }
    }
}
puts "finish: $stray supply patches without a via removed"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# Every layer that the block uses is blocked whole, so that the top routes
# over it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extraction comes after the database is written, because it drops the
# router's patches.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef

# The kit has one set of extraction rules. The slow corner takes its
# capacitance 12% up (maximum RC) and the fast corner 12% down (minimum RC),
# as sign-off does. Each factor applies to the extracted values, not to the
# previous adjustment.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/final_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $build_dir/final_fast.spef
