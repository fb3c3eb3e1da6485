# ==========================================================================
# rfe_shard.flow.sdc
# Partition constraints for placement and repair, both modes (ps, fF)
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 941.17 [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_mode and scan_en stay free so that repair sees functional and shift
# paths. Both clocks then reach every register through the root mux, where
# only one of them runs at a time, so they never time against each other.
set_clock_groups -logically_exclusive -group core_clk -group scan_clk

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
# Functional ports on core_clk
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# The top spends 60% of the period between its register and a partition pin
set partition_budget 564.7

set functional_inputs [get_ports {rst_n pl_valid* pl_eoq* pl_word* pl_field* pl_value* eb_valid eb_query eb_data* rs_pop rs_release}]
set_input_delay {*}$core_edge -max $partition_budget $functional_inputs
set_input_delay {*}$core_edge -min 0 $functional_inputs

set functional_outputs [get_ports {pl_credit* eb_credit rs_valid rs_index* rs_score*}]
set_output_delay {*}$core_edge -max $partition_budget $functional_outputs
set_output_delay {*}$core_edge -min 0 $functional_outputs

# --------------------------------------------------------------------------
# Scan ports on scan_clk
# --------------------------------------------------------------------------

set scan_edge [at_mean_arrival scan_clk]
set scan_budget 6000

set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_edge -max $scan_budget $scan_inputs
set_input_delay {*}$scan_edge -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$scan_edge -max $scan_budget $scan_outputs
set_output_delay {*}$scan_edge -min 0 $scan_outputs
