# ==========================================================================
# final.tcl
# Extraction, timing at both corners and the hand-off views
# ==========================================================================

source flow/common.tcl
load_stage_corners $build_dir/$::env(FINAL_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# M8 and M9 carry only supply, and the platform gives them no resistance,
# which stops the grid analysis. Values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# --------------------------------------------------------------------------
# Views before extraction
# --------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and DEF come first
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v
write_verilog -include_pwr_gnd $build_dir/8_final.pg.v

# --------------------------------------------------------------------------
# Extraction and timing
# --------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves every corner
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build_dir/8_final.spef
read_spef -corner slow $build_dir/8_final.spef
read_spef -corner fast $build_dir/8_final.spef

report_stage_timing 8_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/8_final.electrical.txt
report_clock_skew -digits 1 > $build_dir/8_final.skew.txt
report_stage_area 8_final
