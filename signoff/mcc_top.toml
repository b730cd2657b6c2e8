# =============================================================================
# mcc_top.toml    Top-level sign-off configuration
# =============================================================================

include = "signoff/mcc_top.limits.toml"
design  = "designs/mcc_top.json"

[vars]
build = "build"                   # another build folder: signoff run ... -D build=PATH

[files]
synth = "$build/mcc_top/synth.v"
odb   = "$build/mcc_top/final.odb"
gds   = "$build/mcc_top/final.gds"

# =============================================================================
# Port budgets
# =============================================================================

# Scan chain ends take 40% of their chain's clock period
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# Clocks, resets and scan controls
[[timing.port]]
name       = "*"
modes      = ["func"]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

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
sdc  = ["constraints/mcc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcc_top.shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# Hardened partitions, from their own layout and abstract
[[macro]]
name = "mcc_bank"
lef  = "$build/mcc_bank/mcc_bank.lef"
gds  = "$build/mcc_bank/final.gds"
lib  = { slow = "$build/mcc_bank/mcc_bank_slow.lib", typical = "$build/mcc_bank/mcc_bank_typical.lib", fast = "$build/mcc_bank/mcc_bank_fast.lib" }

[[macro]]
name = "mcc_arb"
lef  = "$build/mcc_arb/mcc_arb.lef"
gds  = "$build/mcc_arb/final.gds"
lib  = { slow = "$build/mcc_arb/mcc_arb_slow.lib", typical = "$build/mcc_arb/mcc_arb_typical.lib", fast = "$build/mcc_arb/mcc_arb_fast.lib" }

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
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "reset pins, asserted asynchronously and released through mcc_reset_sync in their own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both reset pins steady while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["bridge_req_reg", "bridge_ack_reg", "partition_reset_n_q_reg"]
reason = "bridge request and acknowledge, each a level held until the far side answers, and the core reset status, which is the partition reset register"

[[crossing]]
scheme = "qualified"
from   = ["bridge_write_reg", "bridge_address*", "bridge_wdata*"]
reason = "bridge command, loaded before the request rises and held until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from   = ["bridge_rdata*", "bridge_error_reg"]
reason = "bridge read data and error, loaded before the acknowledge rises and held until the request falls"
