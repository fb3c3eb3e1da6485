# ==========================================================================
# gate_unmatched.sdc
# Constraint on a port that the design lacks
# ==========================================================================

# Deliberate fault for the flow gate: this port does not exist
set_input_delay 100 -clock core_clk [get_ports no_such_port]
