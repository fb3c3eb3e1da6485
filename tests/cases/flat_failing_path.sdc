# ==========================================================================
# flat_failing_path.sdc
# Bound on a top input that no layout meets
# ==========================================================================

# Deliberate fault for flat timing: res_ready gets 20 ps to its first
# registers, less than its own input delay, so setup must fail
set_max_delay 20 -from [get_ports res_ready]
