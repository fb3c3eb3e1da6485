# ==========================================================================
# rfe_shard.shift.sdc
# Partition constraints, scan shift mode (ps, fF)
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Shift mode selects scan_clk at the root mux and holds the reset inactive
set_case_analysis 1 [get_ports scan_mode]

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
# Port budgets on scan_clk
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# The top spends 60% of the scan period between its register and a partition pin
set partition_budget 6000

set scan_inputs [get_ports {scan_in* scan_en}]
set other_inputs [get_ports {rst_n pl_valid* pl_eoq* pl_word* pl_field* pl_value* eb_valid eb_query eb_data* rs_pop rs_release}]
set_input_delay {*}$scan_edge -max $partition_budget $scan_inputs
set_input_delay {*}$scan_edge -max $partition_budget $other_inputs
set_input_delay {*}$scan_edge -min 0 $scan_inputs
set_input_delay {*}$scan_edge -min 0 $other_inputs

set scan_outputs [get_ports {scan_out*}]
set other_outputs [get_ports {pl_credit* eb_credit rs_valid rs_index* rs_score*}]
set_output_delay {*}$scan_edge -max $partition_budget $scan_outputs
set_output_delay {*}$scan_edge -max $partition_budget $other_outputs
set_output_delay {*}$scan_edge -min 0 $scan_outputs
set_output_delay {*}$scan_edge -min 0 $other_outputs
