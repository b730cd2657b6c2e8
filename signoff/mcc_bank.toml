# =============================================================================
# mcc_bank.toml    Bank partition sign-off configuration
# =============================================================================

include = "signoff/mcc_bank.limits.toml"
design  = "designs/mcc_bank.json"

[vars]
build = "build"                   # another build folder: signoff run ... -D build=PATH

[files]
synth = "$build/mcc_bank/synth.v"
odb   = "$build/mcc_bank/final.odb"
gds   = "$build/mcc_bank/final.gds"

# =============================================================================
# Port budgets
# =============================================================================

# Return lanes, ahead of the general entry so that they bind first
[[timing.port]]
name      = "lane_*_in*"
modes     = ["func"]
input_ns  = [0.0, 0.150]

[[timing.port]]
name      = "lane_*_out*"
modes     = ["func"]
output_ns = [0.0, 0.778]

# Replay pulses and ready leave from registers beside the edge
[[timing.port]]
name      = "rpl_*"
modes     = ["func"]
output_ns = [0.0, 0.900]

[[timing.port]]
name      = "ready"
modes     = ["func"]
output_ns = [0.0, 0.900]

# Buses registered on both sides of the boundary
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mcc_bank.ports.sdc", "constraints/mcc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcc_bank.ports.sdc", "constraints/mcc_bank.shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x28 = 0.4

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flip-flops are swapped in and stitched during layout"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition has no reset synchronizer for scan_mode to bypass; the port is declared so that the RTL, the abstract and the top agree"
