# ==========================================================================
# rfe_shard.toml
# Sign-off configuration of the shard partition
# ==========================================================================

include = "signoff/rfe_shard.limits.toml"
design = "designs/rfe_shard.json"

[files]
synth = "build/rfe_shard/1_synth.v"
odb   = "build/rfe_shard/8_final.odb"
gds   = "build/rfe_shard/8_final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/rfe_shard.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfe_shard.shift.sdc"]

# partition port budgets: the top keeps 60% of the period for transport
[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["pl_*", "eb_*", "rs_*", "rst_n", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5647]
output_ns = [0.0, 0.5647]

# shift: the top's scan wiring and the tester share 60% of the scan period
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# memories
# The kit's SRAM views come without their power tables, so that power and
# IR count each SRAM at the specification's figure alone (power.macro_mw)
[[macro]]
name  = "fakeregfile_64x64"
lib   = { typical = "build/kit/sram_power/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
lib   = { typical = "build/kit/sram_power/fakeram_256x128.lib" }

# the top's memories, for the bench that tests the partition in place
[[macro]]
name  = "fakeram7_64x256"
lib   = { typical = "build/kit/sram_power/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
lib   = { typical = "build/kit/sram_power/fakeram_256x64.lib" }

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan cells and chains are added by the flow after synthesis"

# ==========================================================================
# crossings
# ==========================================================================

# No entries are needed. The partition has one clock in each mode, and rst_n
# comes from a register of the top on the same clock, so the SDC times every
# input against that clock.
