# ==========================================================================
# rfe.toml
# Sign-off configuration of the top level
# ==========================================================================

include = "signoff/rfe.limits.toml"
design  = "design.json"

[files]
synth = "build/rfe/1_synth.v"
odb   = "build/rfe/6_final.odb"
gds   = "build/rfe/6_final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/rfe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfe.shift.sdc"]

# ports beyond the specification's budgets
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.235]
output_ns = [0.0, 0.235]

# shift: the tester spends 30% of the scan period outside the die
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# hardened partition
[[macro]]
name = "rfe_shard"
lef  = "build/rfe_shard/6_abstract.lef"
gds  = "build/rfe_shard/6_final.gds"
lib  = { slow = "build/rfe_shard/6_abstract_SS.lib", typical = "build/rfe_shard/6_abstract_TT.lib", fast = "build/rfe_shard/6_abstract_FF.lib" }

# memories
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan cells and chains are added by the flow after synthesis"
