# ============================================================================
# finish.tcl : final database, DEF, netlists, parasitics and abstract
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
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extraction comes after the database is written, because it drops the
# router's patches.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
