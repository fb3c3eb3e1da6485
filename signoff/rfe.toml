# ==========================================================================
# rfe.toml
# Sign-off configuration of the top level
# ==========================================================================

include = ["signoff/rfe.limits.toml", "signoff/rfe.bumps.toml"]
design  = "design.json"

[files]
synth = "build/rfe/1_synth.v"
odb   = "build/rfe/8_final.odb"
gds   = "build/rfe/8_final.gds"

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
lef  = "build/rfe_shard/9_abstract.lef"
gds  = "build/rfe_shard/8_final.gds"
lib  = { slow = "build/rfe_shard/9_abstract_SS.lib", typical = "build/rfe_shard/9_abstract_TT.lib", fast = "build/rfe_shard/9_abstract_FF.lib" }

# memories
# The kit's SRAM views come without their power tables, so that power and
# IR count each SRAM at the specification's figure alone (power.macro_mw)
[[macro]]
name  = "fakeram7_64x256"
lib   = { typical = "build/kit/sram_power/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
lib   = { typical = "build/kit/sram_power/fakeram_256x64.lib" }

[[macro]]
name  = "fakeregfile_64x64"
lib   = { typical = "build/kit/sram_power/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
lib   = { typical = "build/kit/sram_power/fakeram_256x128.lib" }

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan cells and chains are added by the flow after synthesis"

# ==========================================================================
# coverage
# ==========================================================================

[[coverage.exclude]]
module = "rfe_core_regs"
text   = ["default: read_data <= 32'd0;"]
reason = "the APB side forwards only registers 1 to 4 and answers ID and unmapped addresses itself"

# ==========================================================================
# crossings
# ==========================================================================

# resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_ctrl.u_core_sync.stage1"]
modes  = ["func"]
stages = 2
reason = "rst_n is asynchronous and is released through a two-register synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_ctrl.u_apb_sync.stage1"]
modes  = ["func"]
stages = 2
reason = "presetn is asynchronous and is released through a two-register synchronizer on apb_clk"

# register handshake
[[crossing]]
scheme = "synchroniser"
from   = ["register_request"]
to     = ["u_core_regs.u_request_sync.stage1"]
stages = 2
reason = "the request is a level from an APB register and is synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["register_acknowledge", "core_ready"]
to     = ["u_apb.u_sync.stage1"]
stages = 2
reason = "the acknowledge and the core ready flag are levels from core registers and are synchronized into apb_clk"

[[crossing]]
scheme = "qualified"
from   = ["register_index", "register_write", "register_data", "register_strobe"]
to     = ["register_read_data", "u_core_regs.error"]
reason = "the APB side loads these at least a cycle before it raises the request and changes them only when it takes the next access, not in an APB reset, and the core uses them only in the cycle that serves the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["register_read_data"]
to     = ["prdata"]
reason = "the core loads the read data with the acknowledge and holds it, also through a core reset, until it serves the next request, and the APB side takes it only on the synchronized acknowledge"

# unused APB inputs
[[allow]]
what   = "unread_input"
names  = ["penable", "pstrb[2]", "pstrb[3]",
          "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]",
          "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
          "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]",
          "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "only ERROR bits 15 to 0 are writable, so the upper write data and strobes are never read, and an access starts on psel alone"
