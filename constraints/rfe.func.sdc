# ==========================================================================
# rfe.func.sdc
# Top-level constraints, functional mode (ps, fF)
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 941.17 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode selects clk and pclk at the root muxes and holds every scan
# flop in capture
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The partitions' views carry the arcs of both their clocks, since their root
# mux lies inside them: the scan clock is held low, so that its arcs drop out
set_case_analysis 0 [get_ports scan_clk]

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
# Stream ports on core_clk
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

set posting_inputs [get_ports {post*_data* post*_valid post*_last}]
set posting_outputs [get_ports {post*_ready}]
set_input_delay {*}$core_edge -max 470 $posting_inputs
set_input_delay {*}$core_edge -min 0 $posting_inputs
set_output_delay {*}$core_edge -max 470 $posting_outputs
set_output_delay {*}$core_edge -min 0 $posting_outputs

set embedding_inputs [get_ports {emb*_data* emb*_valid emb*_last}]
set embedding_outputs [get_ports {emb*_ready}]
set_input_delay {*}$core_edge -max 425 $embedding_inputs
set_input_delay {*}$core_edge -min 0 $embedding_inputs
set_output_delay {*}$core_edge -max 425 $embedding_outputs
set_output_delay {*}$core_edge -min 0 $embedding_outputs

set result_inputs [get_ports {res_ready}]
set result_outputs [get_ports {res_data* res_valid res_last}]
set_input_delay {*}$core_edge -max 375 $result_inputs
set_input_delay {*}$core_edge -min 0 $result_inputs
set_output_delay {*}$core_edge -max 375 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# Scan ports carry nothing in this mode and only settle within the cycle, a
# quarter of it outside. The flow stitches the APB registers last, on chain
# 49, whose ports are timed on apb_clk below.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 49} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set scan_inputs [get_ports $core_scan_inputs]
set scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_edge -max 235 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 235 $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# --------------------------------------------------------------------------
# APB ports on apb_clk
# --------------------------------------------------------------------------

set apb_edge [at_mean_arrival apb_clk]

set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* pstrb*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

set_input_delay {*}$apb_edge -max 235 [get_ports {scan_in[49]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[49]}]
set_output_delay {*}$apb_edge -max 235 [get_ports {scan_out[49]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[49]}]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge 0 [get_ports presetn]

# rst_n is asynchronous and reaches only the first stage of the core reset
# synchronizer: bound its delay to one core period and leave hold to the
# synchronizer
set_max_delay 941.17 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and reaches only the first stage of the APB reset
# synchronizer: bound its delay to one core period and leave hold to the
# synchronizer
set_max_delay 941.17 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# --------------------------------------------------------------------------
# APB and core crossings
# --------------------------------------------------------------------------

# Requests and acknowledges cross through two-register synchronizers, and the
# address, write data and read data they qualify stay stable meanwhile: bound
# every crossing to one core period and leave hold to the handshake
set_max_delay 941.17 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The same handshake in the other direction
set_max_delay 941.17 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
