# ==========================================================================
# rfe.flow.sdc
# Top-level constraints for placement and repair, both modes (ps, fF)
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 941.17 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_mode and scan_en stay free so that repair sees functional and shift
# paths. scan_clk then reaches every register through the root muxes, where
# it never runs together with clk or pclk, so it never times against them.
set_clock_groups -logically_exclusive -group {core_clk apb_clk} -group scan_clk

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

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge 0 [get_ports presetn]

# rst_n is asynchronous and reaches only the first stage of the core reset
# synchronizer: bound its delay to one core period and leave hold to the
# synchronizer
set_max_delay 941.17 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks {core_clk apb_clk}]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks {core_clk apb_clk}]

# presetn is asynchronous and reaches only the first stage of the APB reset
# synchronizer: bound its delay to one core period and leave hold to the
# synchronizer
set_max_delay 941.17 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks {core_clk apb_clk}]
set_false_path -hold -from [get_ports presetn] -to [get_clocks {core_clk apb_clk}]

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

# --------------------------------------------------------------------------
# Scan ports on scan_clk
# --------------------------------------------------------------------------

set scan_edge [at_mean_arrival scan_clk]

# The tester spends 30% of the scan period outside the die
set tester_budget 3000

set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$scan_edge -max $tester_budget $scan_inputs
set_input_delay {*}$scan_edge -min 0 $scan_inputs
set_output_delay {*}$scan_edge -max $tester_budget $scan_outputs
set_output_delay {*}$scan_edge -min 0 $scan_outputs

# --------------------------------------------------------------------------
# Functional ports on scan_clk
# --------------------------------------------------------------------------

# The shift mode times every other port against scan_clk at the core tree's
# mean as well, with the tester's budget, and there the resets are timed
# like data. The APB registers hang on a root that is delayed by about
# 250 ps at SS to meet their core-side partners, so the APB inputs and
# presetn need hold delay in the shift mode alone (run R16: -152 ps at
# presetn, -106 ps at pwdata); these delays give hold repair that view.
set other_inputs [get_ports {rst_n presetn post*_data* post*_valid post*_last emb*_data* emb*_valid emb*_last res_ready paddr* psel penable pwrite pwdata* pstrb*}]
set other_outputs [get_ports {post*_ready emb*_ready res_data* res_valid res_last prdata* pready pslverr}]
set_input_delay {*}$scan_edge -max $tester_budget -add_delay $other_inputs
set_input_delay {*}$scan_edge -min 0 -add_delay $other_inputs
set_output_delay {*}$scan_edge -max $tester_budget -add_delay $other_outputs
set_output_delay {*}$scan_edge -min 0 -add_delay $other_outputs
