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

# =============================================================================
# Power
# =============================================================================

# A bank is fed only where the top's M7 straps cross its M6 supply pins. The
# top places those straps from each bank's origin, every 5.4 um, so the
# points hold for all four instances. The SRAMs draw what their Liberty
# states on the workload (2.55 mW each), above the specification's 2.0 and
# 0.4 mW, so no macro power is added on top.
[power]
sources.VDD = [
    ["M6",   1.400,   1.977], ["M6",   6.800,   1.977], ["M6",  12.200,   1.977], ["M6",  17.600,   1.977], ["M6",  23.000,   1.977], ["M6",  28.400,   1.977],
    ["M6",  33.800,   1.977], ["M6",  39.200,   1.977], ["M6",  44.600,   1.977], ["M6",  50.000,   1.977], ["M6",  55.400,   1.977], ["M6",  60.800,   1.977],
    ["M6",  66.200,   1.977], ["M6",  71.600,   1.977], ["M6",  77.000,   1.977], ["M6",  82.400,   1.977], ["M6",  87.800,   1.977], ["M6",   1.400,   7.377],
    ["M6",   6.800,   7.377], ["M6",  12.200,   7.377], ["M6",  17.600,   7.377], ["M6",  23.000,   7.377], ["M6",  28.400,   7.377], ["M6",  33.800,   7.377],
    ["M6",  39.200,   7.377], ["M6",  44.600,   7.377], ["M6",  50.000,   7.377], ["M6",  55.400,   7.377], ["M6",  60.800,   7.377], ["M6",  66.200,   7.377],
    ["M6",  71.600,   7.377], ["M6",  77.000,   7.377], ["M6",  82.400,   7.377], ["M6",  87.800,   7.377], ["M6",   1.400,  12.777], ["M6",   6.800,  12.777],
    ["M6",  12.200,  12.777], ["M6",  17.600,  12.777], ["M6",  23.000,  12.777], ["M6",  28.400,  12.777], ["M6",  33.800,  12.777], ["M6",  39.200,  12.777],
    ["M6",  44.600,  12.777], ["M6",  50.000,  12.777], ["M6",  55.400,  12.777], ["M6",  60.800,  12.777], ["M6",  66.200,  12.777], ["M6",  71.600,  12.777],
    ["M6",  77.000,  12.777], ["M6",  82.400,  12.777], ["M6",  87.800,  12.777], ["M6",   1.400,  18.177], ["M6",   6.800,  18.177], ["M6",  12.200,  18.177],
    ["M6",  17.600,  18.177], ["M6",  23.000,  18.177], ["M6",  28.400,  18.177], ["M6",  33.800,  18.177], ["M6",  39.200,  18.177], ["M6",  44.600,  18.177],
    ["M6",  50.000,  18.177], ["M6",  55.400,  18.177], ["M6",  60.800,  18.177], ["M6",  66.200,  18.177], ["M6",  71.600,  18.177], ["M6",  77.000,  18.177],
    ["M6",  82.400,  18.177], ["M6",  87.800,  18.177], ["M6",   1.400,  23.577], ["M6",   6.800,  23.577], ["M6",  12.200,  23.577], ["M6",  17.600,  23.577],
    ["M6",  23.000,  23.577], ["M6",  28.400,  23.577], ["M6",  33.800,  23.577], ["M6",  39.200,  23.577], ["M6",  44.600,  23.577], ["M6",  50.000,  23.577],
    ["M6",  55.400,  23.577], ["M6",  60.800,  23.577], ["M6",  66.200,  23.577], ["M6",  71.600,  23.577], ["M6",  77.000,  23.577], ["M6",  82.400,  23.577],
    ["M6",  87.800,  23.577], ["M6",   1.400,  28.977], ["M6",   6.800,  28.977], ["M6",  12.200,  28.977], ["M6",  17.600,  28.977], ["M6",  23.000,  28.977],
    ["M6",  28.400,  28.977], ["M6",  33.800,  28.977], ["M6",  39.200,  28.977], ["M6",  44.600,  28.977], ["M6",  50.000,  28.977], ["M6",  55.400,  28.977],
    ["M6",  60.800,  28.977], ["M6",  66.200,  28.977], ["M6",  71.600,  28.977], ["M6",  77.000,  28.977], ["M6",  82.400,  28.977], ["M6",  87.800,  28.977],
    ["M6",   1.400,  34.377], ["M6",   6.800,  34.377], ["M6",  12.200,  34.377], ["M6",  17.600,  34.377], ["M6",  23.000,  34.377], ["M6",  28.400,  34.377],
    ["M6",  33.800,  34.377], ["M6",  39.200,  34.377], ["M6",  44.600,  34.377], ["M6",  50.000,  34.377], ["M6",  55.400,  34.377], ["M6",  60.800,  34.377],
    ["M6",  66.200,  34.377], ["M6",  71.600,  34.377], ["M6",  77.000,  34.377], ["M6",  82.400,  34.377], ["M6",  87.800,  34.377], ["M6",   1.400,  39.777],
    ["M6",   6.800,  39.777], ["M6",  12.200,  39.777], ["M6",  17.600,  39.777], ["M6",  23.000,  39.777], ["M6",  28.400,  39.777], ["M6",  33.800,  39.777],
    ["M6",  39.200,  39.777], ["M6",  44.600,  39.777], ["M6",  50.000,  39.777], ["M6",  55.400,  39.777], ["M6",  60.800,  39.777], ["M6",  66.200,  39.777],
    ["M6",  71.600,  39.777], ["M6",  77.000,  39.777], ["M6",  82.400,  39.777], ["M6",  87.800,  39.777], ["M6",   1.400,  45.177], ["M6",   6.800,  45.177],
    ["M6",  12.200,  45.177], ["M6",  17.600,  45.177], ["M6",  23.000,  45.177], ["M6",  28.400,  45.177], ["M6",  33.800,  45.177], ["M6",  39.200,  45.177],
    ["M6",  44.600,  45.177], ["M6",  50.000,  45.177], ["M6",  55.400,  45.177], ["M6",  60.800,  45.177], ["M6",  66.200,  45.177], ["M6",  71.600,  45.177],
    ["M6",  77.000,  45.177], ["M6",  82.400,  45.177], ["M6",  87.800,  45.177], ["M6",   1.400,  50.577], ["M6",   6.800,  50.577], ["M6",  12.200,  50.577],
    ["M6",  17.600,  50.577], ["M6",  23.000,  50.577], ["M6",  28.400,  50.577], ["M6",  33.800,  50.577], ["M6",  39.200,  50.577], ["M6",  44.600,  50.577],
    ["M6",  50.000,  50.577], ["M6",  55.400,  50.577], ["M6",  60.800,  50.577], ["M6",  66.200,  50.577], ["M6",  71.600,  50.577], ["M6",  77.000,  50.577],
    ["M6",  82.400,  50.577], ["M6",  87.800,  50.577], ["M6",   1.400,  55.977], ["M6",   6.800,  55.977], ["M6",  12.200,  55.977], ["M6",  17.600,  55.977],
    ["M6",  23.000,  55.977], ["M6",  28.400,  55.977], ["M6",  33.800,  55.977], ["M6",  39.200,  55.977], ["M6",  44.600,  55.977], ["M6",  50.000,  55.977],
    ["M6",  55.400,  55.977], ["M6",  60.800,  55.977], ["M6",  66.200,  55.977], ["M6",  71.600,  55.977], ["M6",  77.000,  55.977], ["M6",  82.400,  55.977],
    ["M6",  87.800,  55.977], ["M6",   1.400,  61.377], ["M6",   6.800,  61.377], ["M6",  12.200,  61.377], ["M6",  17.600,  61.377], ["M6",  23.000,  61.377],
    ["M6",  28.400,  61.377], ["M6",  33.800,  61.377], ["M6",  39.200,  61.377], ["M6",  44.600,  61.377], ["M6",  50.000,  61.377], ["M6",  55.400,  61.377],
    ["M6",  60.800,  61.377], ["M6",  66.200,  61.377], ["M6",  71.600,  61.377], ["M6",  77.000,  61.377], ["M6",  82.400,  61.377], ["M6",  87.800,  61.377],
    ["M6",   1.400,  66.777], ["M6",   6.800,  66.777], ["M6",  12.200,  66.777], ["M6",  17.600,  66.777], ["M6",  23.000,  66.777], ["M6",  28.400,  66.777],
    ["M6",  33.800,  66.777], ["M6",  39.200,  66.777], ["M6",  44.600,  66.777], ["M6",  50.000,  66.777], ["M6",  55.400,  66.777], ["M6",  60.800,  66.777],
    ["M6",  66.200,  66.777], ["M6",  71.600,  66.777], ["M6",  77.000,  66.777], ["M6",  82.400,  66.777], ["M6",  87.800,  66.777], ["M6",   1.400,  72.177],
    ["M6",   6.800,  72.177], ["M6",  12.200,  72.177], ["M6",  17.600,  72.177], ["M6",  23.000,  72.177], ["M6",  28.400,  72.177], ["M6",  33.800,  72.177],
    ["M6",  39.200,  72.177], ["M6",  44.600,  72.177], ["M6",  50.000,  72.177], ["M6",  55.400,  72.177], ["M6",  60.800,  72.177], ["M6",  66.200,  72.177],
    ["M6",  71.600,  72.177], ["M6",  77.000,  72.177], ["M6",  82.400,  72.177], ["M6",  87.800,  72.177], ["M6",   1.400,  77.577], ["M6",   6.800,  77.577],
    ["M6",  12.200,  77.577], ["M6",  17.600,  77.577], ["M6",  23.000,  77.577], ["M6",  28.400,  77.577], ["M6",  33.800,  77.577], ["M6",  39.200,  77.577],
    ["M6",  44.600,  77.577], ["M6",  50.000,  77.577], ["M6",  55.400,  77.577], ["M6",  60.800,  77.577], ["M6",  66.200,  77.577], ["M6",  71.600,  77.577],
    ["M6",  77.000,  77.577], ["M6",  82.400,  77.577], ["M6",  87.800,  77.577], ["M6",   1.400,  82.977], ["M6",   6.800,  82.977], ["M6",  12.200,  82.977],
    ["M6",  17.600,  82.977], ["M6",  23.000,  82.977], ["M6",  28.400,  82.977], ["M6",  33.800,  82.977], ["M6",  39.200,  82.977], ["M6",  44.600,  82.977],
    ["M6",  50.000,  82.977], ["M6",  55.400,  82.977], ["M6",  60.800,  82.977], ["M6",  66.200,  82.977], ["M6",  71.600,  82.977], ["M6",  77.000,  82.977],
    ["M6",  82.400,  82.977], ["M6",  87.800,  82.977], ["M6",   1.400,  88.377], ["M6",   6.800,  88.377], ["M6",  12.200,  88.377], ["M6",  17.600,  88.377],
    ["M6",  23.000,  88.377], ["M6",  28.400,  88.377], ["M6",  33.800,  88.377], ["M6",  39.200,  88.377], ["M6",  44.600,  88.377], ["M6",  50.000,  88.377],
    ["M6",  55.400,  88.377], ["M6",  60.800,  88.377], ["M6",  66.200,  88.377], ["M6",  71.600,  88.377], ["M6",  77.000,  88.377], ["M6",  82.400,  88.377],
    ["M6",  87.800,  88.377], ["M6",   1.400,  93.777], ["M6",   6.800,  93.777], ["M6",  12.200,  93.777], ["M6",  17.600,  93.777], ["M6",  23.000,  93.777],
    ["M6",  28.400,  93.777], ["M6",  33.800,  93.777], ["M6",  39.200,  93.777], ["M6",  44.600,  93.777], ["M6",  50.000,  93.777], ["M6",  55.400,  93.777],
    ["M6",  60.800,  93.777], ["M6",  66.200,  93.777], ["M6",  71.600,  93.777], ["M6",  77.000,  93.777], ["M6",  82.400,  93.777], ["M6",  87.800,  93.777],
    ["M6",   1.400,  99.177], ["M6",   6.800,  99.177], ["M6",  12.200,  99.177], ["M6",  17.600,  99.177], ["M6",  23.000,  99.177], ["M6",  28.400,  99.177],
    ["M6",  33.800,  99.177], ["M6",  39.200,  99.177], ["M6",  44.600,  99.177], ["M6",  50.000,  99.177], ["M6",  55.400,  99.177], ["M6",  60.800,  99.177],
    ["M6",  66.200,  99.177], ["M6",  71.600,  99.177], ["M6",  77.000,  99.177], ["M6",  82.400,  99.177], ["M6",  87.800,  99.177], ["M6",   1.400, 104.577],
    ["M6",   6.800, 104.577], ["M6",  12.200, 104.577], ["M6",  17.600, 104.577], ["M6",  23.000, 104.577], ["M6",  28.400, 104.577], ["M6",  33.800, 104.577],
    ["M6",  39.200, 104.577], ["M6",  44.600, 104.577], ["M6",  50.000, 104.577], ["M6",  55.400, 104.577], ["M6",  60.800, 104.577], ["M6",  66.200, 104.577],
    ["M6",  71.600, 104.577], ["M6",  77.000, 104.577], ["M6",  82.400, 104.577], ["M6",  87.800, 104.577], ["M6",   1.400, 109.977], ["M6",   6.800, 109.977],
    ["M6",  12.200, 109.977], ["M6",  17.600, 109.977], ["M6",  23.000, 109.977], ["M6",  28.400, 109.977], ["M6",  33.800, 109.977], ["M6",  39.200, 109.977],
    ["M6",  44.600, 109.977], ["M6",  50.000, 109.977], ["M6",  55.400, 109.977], ["M6",  60.800, 109.977], ["M6",  66.200, 109.977], ["M6",  71.600, 109.977],
    ["M6",  77.000, 109.977], ["M6",  82.400, 109.977], ["M6",  87.800, 109.977], ["M6",   1.400, 115.377], ["M6",   6.800, 115.377], ["M6",  12.200, 115.377],
    ["M6",  17.600, 115.377], ["M6",  23.000, 115.377], ["M6",  28.400, 115.377], ["M6",  33.800, 115.377], ["M6",  39.200, 115.377], ["M6",  44.600, 115.377],
    ["M6",  50.000, 115.377], ["M6",  55.400, 115.377], ["M6",  60.800, 115.377], ["M6",  66.200, 115.377], ["M6",  71.600, 115.377], ["M6",  77.000, 115.377],
    ["M6",  82.400, 115.377], ["M6",  87.800, 115.377], ["M6",   1.400, 120.777], ["M6",   6.800, 120.777], ["M6",  12.200, 120.777], ["M6",  17.600, 120.777],
    ["M6",  23.000, 120.777], ["M6",  28.400, 120.777], ["M6",  33.800, 120.777], ["M6",  39.200, 120.777], ["M6",  44.600, 120.777], ["M6",  50.000, 120.777],
    ["M6",  55.400, 120.777], ["M6",  60.800, 120.777], ["M6",  66.200, 120.777], ["M6",  71.600, 120.777], ["M6",  77.000, 120.777], ["M6",  82.400, 120.777],
    ["M6",  87.800, 120.777]
]
sources.VSS = [
    ["M6",   2.168,   1.593], ["M6",   7.568,   1.593], ["M6",  12.968,   1.593], ["M6",  18.368,   1.593], ["M6",  23.768,   1.593], ["M6",  29.168,   1.593],
    ["M6",  34.568,   1.593], ["M6",  39.968,   1.593], ["M6",  45.368,   1.593], ["M6",  50.768,   1.593], ["M6",  56.168,   1.593], ["M6",  61.568,   1.593],
    ["M6",  66.968,   1.593], ["M6",  72.368,   1.593], ["M6",  77.768,   1.593], ["M6",  83.168,   1.593], ["M6",  88.568,   1.593], ["M6",   2.168,   6.993],
    ["M6",   7.568,   6.993], ["M6",  12.968,   6.993], ["M6",  18.368,   6.993], ["M6",  23.768,   6.993], ["M6",  29.168,   6.993], ["M6",  34.568,   6.993],
    ["M6",  39.968,   6.993], ["M6",  45.368,   6.993], ["M6",  50.768,   6.993], ["M6",  56.168,   6.993], ["M6",  61.568,   6.993], ["M6",  66.968,   6.993],
    ["M6",  72.368,   6.993], ["M6",  77.768,   6.993], ["M6",  83.168,   6.993], ["M6",  88.568,   6.993], ["M6",   2.168,  12.393], ["M6",   7.568,  12.393],
    ["M6",  12.968,  12.393], ["M6",  18.368,  12.393], ["M6",  23.768,  12.393], ["M6",  29.168,  12.393], ["M6",  34.568,  12.393], ["M6",  39.968,  12.393],
    ["M6",  45.368,  12.393], ["M6",  50.768,  12.393], ["M6",  56.168,  12.393], ["M6",  61.568,  12.393], ["M6",  66.968,  12.393], ["M6",  72.368,  12.393],
    ["M6",  77.768,  12.393], ["M6",  83.168,  12.393], ["M6",  88.568,  12.393], ["M6",   2.168,  17.793], ["M6",   7.568,  17.793], ["M6",  12.968,  17.793],
    ["M6",  18.368,  17.793], ["M6",  23.768,  17.793], ["M6",  29.168,  17.793], ["M6",  34.568,  17.793], ["M6",  39.968,  17.793], ["M6",  45.368,  17.793],
    ["M6",  50.768,  17.793], ["M6",  56.168,  17.793], ["M6",  61.568,  17.793], ["M6",  66.968,  17.793], ["M6",  72.368,  17.793], ["M6",  77.768,  17.793],
    ["M6",  83.168,  17.793], ["M6",  88.568,  17.793], ["M6",   2.168,  23.193], ["M6",   7.568,  23.193], ["M6",  12.968,  23.193], ["M6",  18.368,  23.193],
    ["M6",  23.768,  23.193], ["M6",  29.168,  23.193], ["M6",  34.568,  23.193], ["M6",  39.968,  23.193], ["M6",  45.368,  23.193], ["M6",  50.768,  23.193],
    ["M6",  56.168,  23.193], ["M6",  61.568,  23.193], ["M6",  66.968,  23.193], ["M6",  72.368,  23.193], ["M6",  77.768,  23.193], ["M6",  83.168,  23.193],
    ["M6",  88.568,  23.193], ["M6",   2.168,  28.593], ["M6",   7.568,  28.593], ["M6",  12.968,  28.593], ["M6",  18.368,  28.593], ["M6",  23.768,  28.593],
    ["M6",  29.168,  28.593], ["M6",  34.568,  28.593], ["M6",  39.968,  28.593], ["M6",  45.368,  28.593], ["M6",  50.768,  28.593], ["M6",  56.168,  28.593],
    ["M6",  61.568,  28.593], ["M6",  66.968,  28.593], ["M6",  72.368,  28.593], ["M6",  77.768,  28.593], ["M6",  83.168,  28.593], ["M6",  88.568,  28.593],
    ["M6",   2.168,  33.993], ["M6",   7.568,  33.993], ["M6",  12.968,  33.993], ["M6",  18.368,  33.993], ["M6",  23.768,  33.993], ["M6",  29.168,  33.993],
    ["M6",  34.568,  33.993], ["M6",  39.968,  33.993], ["M6",  45.368,  33.993], ["M6",  50.768,  33.993], ["M6",  56.168,  33.993], ["M6",  61.568,  33.993],
    ["M6",  66.968,  33.993], ["M6",  72.368,  33.993], ["M6",  77.768,  33.993], ["M6",  83.168,  33.993], ["M6",  88.568,  33.993], ["M6",   2.168,  39.393],
    ["M6",   7.568,  39.393], ["M6",  12.968,  39.393], ["M6",  18.368,  39.393], ["M6",  23.768,  39.393], ["M6",  29.168,  39.393], ["M6",  34.568,  39.393],
    ["M6",  39.968,  39.393], ["M6",  45.368,  39.393], ["M6",  50.768,  39.393], ["M6",  56.168,  39.393], ["M6",  61.568,  39.393], ["M6",  66.968,  39.393],
    ["M6",  72.368,  39.393], ["M6",  77.768,  39.393], ["M6",  83.168,  39.393], ["M6",  88.568,  39.393], ["M6",   2.168,  44.793], ["M6",   7.568,  44.793],
    ["M6",  12.968,  44.793], ["M6",  18.368,  44.793], ["M6",  23.768,  44.793], ["M6",  29.168,  44.793], ["M6",  34.568,  44.793], ["M6",  39.968,  44.793],
    ["M6",  45.368,  44.793], ["M6",  50.768,  44.793], ["M6",  56.168,  44.793], ["M6",  61.568,  44.793], ["M6",  66.968,  44.793], ["M6",  72.368,  44.793],
    ["M6",  77.768,  44.793], ["M6",  83.168,  44.793], ["M6",  88.568,  44.793], ["M6",   2.168,  50.193], ["M6",   7.568,  50.193], ["M6",  12.968,  50.193],
    ["M6",  18.368,  50.193], ["M6",  23.768,  50.193], ["M6",  29.168,  50.193], ["M6",  34.568,  50.193], ["M6",  39.968,  50.193], ["M6",  45.368,  50.193],
    ["M6",  50.768,  50.193], ["M6",  56.168,  50.193], ["M6",  61.568,  50.193], ["M6",  66.968,  50.193], ["M6",  72.368,  50.193], ["M6",  77.768,  50.193],
    ["M6",  83.168,  50.193], ["M6",  88.568,  50.193], ["M6",   2.168,  55.593], ["M6",   7.568,  55.593], ["M6",  12.968,  55.593], ["M6",  18.368,  55.593],
    ["M6",  23.768,  55.593], ["M6",  29.168,  55.593], ["M6",  34.568,  55.593], ["M6",  39.968,  55.593], ["M6",  45.368,  55.593], ["M6",  50.768,  55.593],
    ["M6",  56.168,  55.593], ["M6",  61.568,  55.593], ["M6",  66.968,  55.593], ["M6",  72.368,  55.593], ["M6",  77.768,  55.593], ["M6",  83.168,  55.593],
    ["M6",  88.568,  55.593], ["M6",   2.168,  60.993], ["M6",   7.568,  60.993], ["M6",  12.968,  60.993], ["M6",  18.368,  60.993], ["M6",  23.768,  60.993],
    ["M6",  29.168,  60.993], ["M6",  34.568,  60.993], ["M6",  39.968,  60.993], ["M6",  45.368,  60.993], ["M6",  50.768,  60.993], ["M6",  56.168,  60.993],
    ["M6",  61.568,  60.993], ["M6",  66.968,  60.993], ["M6",  72.368,  60.993], ["M6",  77.768,  60.993], ["M6",  83.168,  60.993], ["M6",  88.568,  60.993],
    ["M6",   2.168,  66.393], ["M6",   7.568,  66.393], ["M6",  12.968,  66.393], ["M6",  18.368,  66.393], ["M6",  23.768,  66.393], ["M6",  29.168,  66.393],
    ["M6",  34.568,  66.393], ["M6",  39.968,  66.393], ["M6",  45.368,  66.393], ["M6",  50.768,  66.393], ["M6",  56.168,  66.393], ["M6",  61.568,  66.393],
    ["M6",  66.968,  66.393], ["M6",  72.368,  66.393], ["M6",  77.768,  66.393], ["M6",  83.168,  66.393], ["M6",  88.568,  66.393], ["M6",   2.168,  71.793],
    ["M6",   7.568,  71.793], ["M6",  12.968,  71.793], ["M6",  18.368,  71.793], ["M6",  23.768,  71.793], ["M6",  29.168,  71.793], ["M6",  34.568,  71.793],
    ["M6",  39.968,  71.793], ["M6",  45.368,  71.793], ["M6",  50.768,  71.793], ["M6",  56.168,  71.793], ["M6",  61.568,  71.793], ["M6",  66.968,  71.793],
    ["M6",  72.368,  71.793], ["M6",  77.768,  71.793], ["M6",  83.168,  71.793], ["M6",  88.568,  71.793], ["M6",   2.168,  77.193], ["M6",   7.568,  77.193],
    ["M6",  12.968,  77.193], ["M6",  18.368,  77.193], ["M6",  23.768,  77.193], ["M6",  29.168,  77.193], ["M6",  34.568,  77.193], ["M6",  39.968,  77.193],
    ["M6",  45.368,  77.193], ["M6",  50.768,  77.193], ["M6",  56.168,  77.193], ["M6",  61.568,  77.193], ["M6",  66.968,  77.193], ["M6",  72.368,  77.193],
    ["M6",  77.768,  77.193], ["M6",  83.168,  77.193], ["M6",  88.568,  77.193], ["M6",   2.168,  82.593], ["M6",   7.568,  82.593], ["M6",  12.968,  82.593],
    ["M6",  18.368,  82.593], ["M6",  23.768,  82.593], ["M6",  29.168,  82.593], ["M6",  34.568,  82.593], ["M6",  39.968,  82.593], ["M6",  45.368,  82.593],
    ["M6",  50.768,  82.593], ["M6",  56.168,  82.593], ["M6",  61.568,  82.593], ["M6",  66.968,  82.593], ["M6",  72.368,  82.593], ["M6",  77.768,  82.593],
    ["M6",  83.168,  82.593], ["M6",  88.568,  82.593], ["M6",   2.168,  87.993], ["M6",   7.568,  87.993], ["M6",  12.968,  87.993], ["M6",  18.368,  87.993],
    ["M6",  23.768,  87.993], ["M6",  29.168,  87.993], ["M6",  34.568,  87.993], ["M6",  39.968,  87.993], ["M6",  45.368,  87.993], ["M6",  50.768,  87.993],
    ["M6",  56.168,  87.993], ["M6",  61.568,  87.993], ["M6",  66.968,  87.993], ["M6",  72.368,  87.993], ["M6",  77.768,  87.993], ["M6",  83.168,  87.993],
    ["M6",  88.568,  87.993], ["M6",   2.168,  93.393], ["M6",   7.568,  93.393], ["M6",  12.968,  93.393], ["M6",  18.368,  93.393], ["M6",  23.768,  93.393],
    ["M6",  29.168,  93.393], ["M6",  34.568,  93.393], ["M6",  39.968,  93.393], ["M6",  45.368,  93.393], ["M6",  50.768,  93.393], ["M6",  56.168,  93.393],
    ["M6",  61.568,  93.393], ["M6",  66.968,  93.393], ["M6",  72.368,  93.393], ["M6",  77.768,  93.393], ["M6",  83.168,  93.393], ["M6",  88.568,  93.393],
    ["M6",   2.168,  98.793], ["M6",   7.568,  98.793], ["M6",  12.968,  98.793], ["M6",  18.368,  98.793], ["M6",  23.768,  98.793], ["M6",  29.168,  98.793],
    ["M6",  34.568,  98.793], ["M6",  39.968,  98.793], ["M6",  45.368,  98.793], ["M6",  50.768,  98.793], ["M6",  56.168,  98.793], ["M6",  61.568,  98.793],
    ["M6",  66.968,  98.793], ["M6",  72.368,  98.793], ["M6",  77.768,  98.793], ["M6",  83.168,  98.793], ["M6",  88.568,  98.793], ["M6",   2.168, 104.193],
    ["M6",   7.568, 104.193], ["M6",  12.968, 104.193], ["M6",  18.368, 104.193], ["M6",  23.768, 104.193], ["M6",  29.168, 104.193], ["M6",  34.568, 104.193],
    ["M6",  39.968, 104.193], ["M6",  45.368, 104.193], ["M6",  50.768, 104.193], ["M6",  56.168, 104.193], ["M6",  61.568, 104.193], ["M6",  66.968, 104.193],
    ["M6",  72.368, 104.193], ["M6",  77.768, 104.193], ["M6",  83.168, 104.193], ["M6",  88.568, 104.193], ["M6",   2.168, 109.593], ["M6",   7.568, 109.593],
    ["M6",  12.968, 109.593], ["M6",  18.368, 109.593], ["M6",  23.768, 109.593], ["M6",  29.168, 109.593], ["M6",  34.568, 109.593], ["M6",  39.968, 109.593],
    ["M6",  45.368, 109.593], ["M6",  50.768, 109.593], ["M6",  56.168, 109.593], ["M6",  61.568, 109.593], ["M6",  66.968, 109.593], ["M6",  72.368, 109.593],
    ["M6",  77.768, 109.593], ["M6",  83.168, 109.593], ["M6",  88.568, 109.593], ["M6",   2.168, 114.993], ["M6",   7.568, 114.993], ["M6",  12.968, 114.993],
    ["M6",  18.368, 114.993], ["M6",  23.768, 114.993], ["M6",  29.168, 114.993], ["M6",  34.568, 114.993], ["M6",  39.968, 114.993], ["M6",  45.368, 114.993],
    ["M6",  50.768, 114.993], ["M6",  56.168, 114.993], ["M6",  61.568, 114.993], ["M6",  66.968, 114.993], ["M6",  72.368, 114.993], ["M6",  77.768, 114.993],
    ["M6",  83.168, 114.993], ["M6",  88.568, 114.993], ["M6",   2.168, 120.393], ["M6",   7.568, 120.393], ["M6",  12.968, 120.393], ["M6",  18.368, 120.393],
    ["M6",  23.768, 120.393], ["M6",  29.168, 120.393], ["M6",  34.568, 120.393], ["M6",  39.968, 120.393], ["M6",  45.368, 120.393], ["M6",  50.768, 120.393],
    ["M6",  56.168, 120.393], ["M6",  61.568, 120.393], ["M6",  66.968, 120.393], ["M6",  72.368, 120.393], ["M6",  77.768, 120.393], ["M6",  83.168, 120.393],
    ["M6",  88.568, 120.393]
]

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
