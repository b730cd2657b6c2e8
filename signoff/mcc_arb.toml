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
# Power
# =============================================================================

# The arbiter is fed only where the top's M7 straps cross its M6 supply
# pins: the centres of the top's V6 arrays on them, every 10.8 um, with the
# arbiter at (153.216, 4.416) um, its place from release 3.0 (at 151.488
# before). The first VSS strap overlaps the arbiter's M6 straps by 0.256
# um only, so its array is off the strap's centre. The sources below were
# written by scripts/partition_feeds.py from the top's power grid
# (build/mcc_top/2_pdn.odb).
[power]
sources.VDD = [
    ["M6",   1.832,   1.977], ["M6",  12.632,   1.977], ["M6",  23.432,   1.977], ["M6",  34.232,   1.977], ["M6",  45.032,   1.977], ["M6",  55.832,   1.977],
    ["M6",  66.632,   1.977], ["M6",  77.432,   1.977], ["M6",  88.232,   1.977], ["M6",  99.032,   1.977], ["M6", 109.832,   1.977], ["M6",   1.832,   7.377],
    ["M6",  12.632,   7.377], ["M6",  23.432,   7.377], ["M6",  34.232,   7.377], ["M6",  45.032,   7.377], ["M6",  55.832,   7.377], ["M6",  66.632,   7.377],
    ["M6",  77.432,   7.377], ["M6",  88.232,   7.377], ["M6",  99.032,   7.377], ["M6", 109.832,   7.377], ["M6",   1.832,  12.777], ["M6",  12.632,  12.777],
    ["M6",  23.432,  12.777], ["M6",  34.232,  12.777], ["M6",  45.032,  12.777], ["M6",  55.832,  12.777], ["M6",  66.632,  12.777], ["M6",  77.432,  12.777],
    ["M6",  88.232,  12.777], ["M6",  99.032,  12.777], ["M6", 109.832,  12.777], ["M6",   1.832,  18.177], ["M6",  12.632,  18.177], ["M6",  23.432,  18.177],
    ["M6",  34.232,  18.177], ["M6",  45.032,  18.177], ["M6",  55.832,  18.177], ["M6",  66.632,  18.177], ["M6",  77.432,  18.177], ["M6",  88.232,  18.177],
    ["M6",  99.032,  18.177], ["M6", 109.832,  18.177], ["M6",   1.832,  23.577], ["M6",  12.632,  23.577], ["M6",  23.432,  23.577], ["M6",  34.232,  23.577],
    ["M6",  45.032,  23.577], ["M6",  55.832,  23.577], ["M6",  66.632,  23.577], ["M6",  77.432,  23.577], ["M6",  88.232,  23.577], ["M6",  99.032,  23.577],
    ["M6", 109.832,  23.577], ["M6",   1.832,  28.977], ["M6",  12.632,  28.977], ["M6",  23.432,  28.977], ["M6",  34.232,  28.977], ["M6",  45.032,  28.977],
    ["M6",  55.832,  28.977], ["M6",  66.632,  28.977], ["M6",  77.432,  28.977], ["M6",  88.232,  28.977], ["M6",  99.032,  28.977], ["M6", 109.832,  28.977],
    ["M6",   1.832,  34.377], ["M6",  12.632,  34.377], ["M6",  23.432,  34.377], ["M6",  34.232,  34.377], ["M6",  45.032,  34.377], ["M6",  55.832,  34.377],
    ["M6",  66.632,  34.377], ["M6",  77.432,  34.377], ["M6",  88.232,  34.377], ["M6",  99.032,  34.377], ["M6", 109.832,  34.377]
]
sources.VSS = [
    ["M6",   1.208,   1.593], ["M6",  11.864,   1.593], ["M6",  22.664,   1.593], ["M6",  33.464,   1.593], ["M6",  44.264,   1.593], ["M6",  55.064,   1.593],
    ["M6",  65.864,   1.593], ["M6",  76.664,   1.593], ["M6",  87.464,   1.593], ["M6",  98.264,   1.593], ["M6", 109.064,   1.593], ["M6",   1.208,   6.993],
    ["M6",  11.864,   6.993], ["M6",  22.664,   6.993], ["M6",  33.464,   6.993], ["M6",  44.264,   6.993], ["M6",  55.064,   6.993], ["M6",  65.864,   6.993],
    ["M6",  76.664,   6.993], ["M6",  87.464,   6.993], ["M6",  98.264,   6.993], ["M6", 109.064,   6.993], ["M6",   1.208,  12.393], ["M6",  11.864,  12.393],
    ["M6",  22.664,  12.393], ["M6",  33.464,  12.393], ["M6",  44.264,  12.393], ["M6",  55.064,  12.393], ["M6",  65.864,  12.393], ["M6",  76.664,  12.393],
    ["M6",  87.464,  12.393], ["M6",  98.264,  12.393], ["M6", 109.064,  12.393], ["M6",   1.208,  17.793], ["M6",  11.864,  17.793], ["M6",  22.664,  17.793],
    ["M6",  33.464,  17.793], ["M6",  44.264,  17.793], ["M6",  55.064,  17.793], ["M6",  65.864,  17.793], ["M6",  76.664,  17.793], ["M6",  87.464,  17.793],
    ["M6",  98.264,  17.793], ["M6", 109.064,  17.793], ["M6",   1.208,  23.193], ["M6",  11.864,  23.193], ["M6",  22.664,  23.193], ["M6",  33.464,  23.193],
    ["M6",  44.264,  23.193], ["M6",  55.064,  23.193], ["M6",  65.864,  23.193], ["M6",  76.664,  23.193], ["M6",  87.464,  23.193], ["M6",  98.264,  23.193],
    ["M6", 109.064,  23.193], ["M6",   1.208,  28.593], ["M6",  11.864,  28.593], ["M6",  22.664,  28.593], ["M6",  33.464,  28.593], ["M6",  44.264,  28.593],
    ["M6",  55.064,  28.593], ["M6",  65.864,  28.593], ["M6",  76.664,  28.593], ["M6",  87.464,  28.593], ["M6",  98.264,  28.593], ["M6", 109.064,  28.593],
    ["M6",   1.208,  33.993], ["M6",  11.864,  33.993], ["M6",  22.664,  33.993], ["M6",  33.464,  33.993], ["M6",  44.264,  33.993], ["M6",  55.064,  33.993],
    ["M6",  65.864,  33.993], ["M6",  76.664,  33.993], ["M6",  87.464,  33.993], ["M6",  98.264,  33.993], ["M6", 109.064,  33.993]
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
