# ==========================================================================
# rfe_shard.func.sdc
# Partition constraints, functional mode (ps, fF)
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 941.17 [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode selects clk at the root mux and holds every scan flop in capture
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take 10% on delays and checks.
# A check grows by 10% either way, since a smaller hold check would help.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# --------------------------------------------------------------------------
# Port electrical
# --------------------------------------------------------------------------

# Timing views for the top are written with abstract_view set, because the
# top already counts its own driver into every arc
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets on core_clk
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# The top spends 60% of the period between its register and a partition pin
set partition_budget 564.7

set lane_inputs [get_ports {pl_valid* pl_eoq* pl_word* pl_field* pl_value* eb_valid eb_query eb_data*}]
set result_inputs [get_ports {rs_pop rs_release}]
set control_inputs [get_ports {rst_n scan_in*}]
set_input_delay {*}$core_edge -max $partition_budget $lane_inputs
set_input_delay {*}$core_edge -max $partition_budget $result_inputs
set_input_delay {*}$core_edge -max $partition_budget $control_inputs
set_input_delay {*}$core_edge -min 0 $lane_inputs
set_input_delay {*}$core_edge -min 0 $result_inputs
set_input_delay {*}$core_edge -min 0 $control_inputs

set lane_outputs [get_ports {pl_credit* eb_credit}]
set result_outputs [get_ports {rs_valid rs_index* rs_score*}]
set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$core_edge -max $partition_budget $lane_outputs
set_output_delay {*}$core_edge -max $partition_budget $result_outputs
set_output_delay {*}$core_edge -max $partition_budget $scan_outputs
set_output_delay {*}$core_edge -min 0 $lane_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs
