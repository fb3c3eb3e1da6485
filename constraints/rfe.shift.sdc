# ==========================================================================
# rfe.shift.sdc
# Top-level constraints, scan shift mode (ps, fF)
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

# Shift mode selects scan_clk at both root muxes and holds both resets
# inactive, so every register runs on scan_clk
set_case_analysis 1 [get_ports scan_mode]

# The partitions' views carry the arcs of both their clocks, since their root
# mux lies inside them: the functional clock is held low, so that its arcs
# drop out
set_case_analysis 0 [get_ports clk]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take 10% on delays and checks.
# A check grows by 10% either way, since a smaller hold check would help.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# --------------------------------------------------------------------------
# Port electrical
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Ports on scan_clk
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# The tester spends 30% of the scan period outside the die
set tester_budget 3000

set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$scan_edge -max $tester_budget $scan_inputs
set_input_delay {*}$scan_edge -min 0 $scan_inputs
set_output_delay {*}$scan_edge -max $tester_budget $scan_outputs
set_output_delay {*}$scan_edge -min 0 $scan_outputs

set other_inputs [get_ports {rst_n presetn post*_data* post*_valid post*_last emb*_data* emb*_valid emb*_last res_ready paddr* psel penable pwrite pwdata* pstrb*}]
set other_outputs [get_ports {post*_ready emb*_ready res_data* res_valid res_last prdata* pready pslverr}]
set_input_delay {*}$scan_edge -max $tester_budget $other_inputs
set_input_delay {*}$scan_edge -min 0 $other_inputs
set_output_delay {*}$scan_edge -max $tester_budget $other_outputs
set_output_delay {*}$scan_edge -min 0 $other_outputs
