# ============================================================================
# finish.tcl : final database, DEF, netlists, abstract and parasitics
# ============================================================================

source flow/load.tcl
load_stage eco

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------
global_connect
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
