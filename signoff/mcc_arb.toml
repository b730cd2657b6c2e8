# =============================================================================
# mcc_arb.toml    Arbiter partition sign-off configuration
# =============================================================================

include = "signoff/mcc_arb.limits.toml"
design  = "designs/mcc_arb.json"

[vars]
build = "build"                   # another build folder: signoff run ... -D build=PATH

[files]
synth = "$build/mcc_arb/synth.v"
odb   = "$build/mcc_arb/final.odb"
gds   = "$build/mcc_arb/final.gds"

# =============================================================================
# Port budgets
# =============================================================================

# Inputs that feed logic in the same cycle arrive from registers beside the edge
[[timing.port]]
name      = "prog_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "rel_start*"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "rpl_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "bank_ready*"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.400]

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
sdc  = ["constraints/mcc_arb.ports.sdc", "constraints/mcc_arb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcc_arb.ports.sdc", "constraints/mcc_arb.shift.sdc"]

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

# =============================================================================
# Macros of the rest of the design
# =============================================================================

# The arbiter holds no SRAM, but its bench is the top's, whose banks do
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]
