# =============================================================================
# mcc_top.common.toml    Top-level sign-off settings shared by the release's
#                        configuration and the functional ECO's
# =============================================================================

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
name   = "mcc_bank"
lef    = "$build/mcc_bank/mcc_bank.lef"
gds    = "$build/mcc_bank/final.gds"
lib    = { slow = "$build/mcc_bank/mcc_bank_slow.lib", typical = "$build/mcc_bank/mcc_bank_typical.lib", fast = "$build/mcc_bank/mcc_bank_fast.lib" }
report = "$build/signoff/mcc_bank/report.json"

[[macro]]
name   = "mcc_arb"
lef    = "$build/mcc_arb/mcc_arb.lef"
gds    = "$build/mcc_arb/final.gds"
lib    = { slow = "$build/mcc_arb/mcc_arb_slow.lib", typical = "$build/mcc_arb/mcc_arb_typical.lib", fast = "$build/mcc_arb/mcc_arb_fast.lib" }
report = "$build/signoff/mcc_arb/report.json"

# =============================================================================
# Power
# =============================================================================

# Flip-chip bumps stand on a 50 um array, VDD and VSS alternating in both
# directions, from a VDD bump at (12.544, 8.405). Each bump feeds the V8
# arrays of its net under its 16 um pad. The SRAMs' power is counted in
# each bank's own run, which the top takes for every copy.
[power]
sources.VDD = [
    ["M9",   5.680,   5.680], ["M9",  11.080,   5.680], ["M9",  16.480,   5.680],
    ["M9",   5.680,  11.080], ["M9",  11.080,  11.080], ["M9",  16.480,  11.080],
    ["M9",   5.680, 102.880], ["M9",  11.080, 102.880], ["M9",  16.480, 102.880],
    ["M9",   5.680, 108.280], ["M9",  11.080, 108.280], ["M9",  16.480, 108.280],
    ["M9",   5.680, 113.680], ["M9",  11.080, 113.680], ["M9",  16.480, 113.680],
    ["M9",   5.680, 205.480], ["M9",  11.080, 205.480], ["M9",  16.480, 205.480],
    ["M9",   5.680, 210.880], ["M9",  11.080, 210.880], ["M9",  16.480, 210.880],
    ["M9",  59.680,  54.280], ["M9",  65.080,  54.280], ["M9",  70.480,  54.280],
    ["M9",  59.680,  59.680], ["M9",  65.080,  59.680], ["M9",  70.480,  59.680],
    ["M9",  59.680,  65.080], ["M9",  65.080,  65.080], ["M9",  70.480,  65.080],
    ["M9",  59.680, 151.480], ["M9",  65.080, 151.480], ["M9",  70.480, 151.480],
    ["M9",  59.680, 156.880], ["M9",  65.080, 156.880], ["M9",  70.480, 156.880],
    ["M9",  59.680, 162.280], ["M9",  65.080, 162.280], ["M9",  70.480, 162.280],
    ["M9", 108.280,   5.680], ["M9", 113.680,   5.680], ["M9", 119.080,   5.680],
    ["M9", 108.280,  11.080], ["M9", 113.680,  11.080], ["M9", 119.080,  11.080],
    ["M9", 108.280, 102.880], ["M9", 113.680, 102.880], ["M9", 119.080, 102.880],
    ["M9", 108.280, 108.280], ["M9", 113.680, 108.280], ["M9", 119.080, 108.280],
    ["M9", 108.280, 113.680], ["M9", 113.680, 113.680], ["M9", 119.080, 113.680],
    ["M9", 108.280, 205.480], ["M9", 113.680, 205.480], ["M9", 119.080, 205.480],
    ["M9", 108.280, 210.880], ["M9", 113.680, 210.880], ["M9", 119.080, 210.880],
    ["M9", 156.880,  54.280], ["M9", 162.280,  54.280], ["M9", 167.680,  54.280],
    ["M9", 156.880,  59.680], ["M9", 162.280,  59.680], ["M9", 167.680,  59.680],
    ["M9", 156.880,  65.080], ["M9", 162.280,  65.080], ["M9", 167.680,  65.080],
    ["M9", 156.880, 151.480], ["M9", 162.280, 151.480], ["M9", 167.680, 151.480],
    ["M9", 156.880, 156.880], ["M9", 162.280, 156.880], ["M9", 167.680, 156.880],
    ["M9", 156.880, 162.280], ["M9", 162.280, 162.280], ["M9", 167.680, 162.280],
    ["M9", 205.480,   5.680], ["M9", 210.880,   5.680], ["M9", 216.280,   5.680],
    ["M9", 205.480,  11.080], ["M9", 210.880,  11.080], ["M9", 216.280,  11.080],
    ["M9", 205.480, 102.880], ["M9", 210.880, 102.880], ["M9", 216.280, 102.880],
    ["M9", 205.480, 108.280], ["M9", 210.880, 108.280], ["M9", 216.280, 108.280],
    ["M9", 205.480, 113.680], ["M9", 210.880, 113.680], ["M9", 216.280, 113.680],
    ["M9", 205.480, 205.480], ["M9", 210.880, 205.480], ["M9", 216.280, 205.480],
    ["M9", 205.480, 210.880], ["M9", 210.880, 210.880], ["M9", 216.280, 210.880],
    ["M9", 259.480,  54.280], ["M9", 264.880,  54.280], ["M9", 270.280,  54.280],
    ["M9", 259.480,  59.680], ["M9", 264.880,  59.680], ["M9", 270.280,  59.680],
    ["M9", 259.480,  65.080], ["M9", 264.880,  65.080], ["M9", 270.280,  65.080],
    ["M9", 259.480, 151.480], ["M9", 264.880, 151.480], ["M9", 270.280, 151.480],
    ["M9", 259.480, 156.880], ["M9", 264.880, 156.880], ["M9", 270.280, 156.880],
    ["M9", 259.480, 162.280], ["M9", 264.880, 162.280], ["M9", 270.280, 162.280],
    ["M9", 308.080,   5.680], ["M9", 313.480,   5.680], ["M9", 318.880,   5.680],
    ["M9", 308.080,  11.080], ["M9", 313.480,  11.080], ["M9", 318.880,  11.080],
    ["M9", 308.080, 102.880], ["M9", 313.480, 102.880], ["M9", 318.880, 102.880],
    ["M9", 308.080, 108.280], ["M9", 313.480, 108.280], ["M9", 318.880, 108.280],
    ["M9", 308.080, 113.680], ["M9", 313.480, 113.680], ["M9", 318.880, 113.680],
    ["M9", 308.080, 205.480], ["M9", 313.480, 205.480], ["M9", 318.880, 205.480],
    ["M9", 308.080, 210.880], ["M9", 313.480, 210.880], ["M9", 318.880, 210.880],
    ["M9", 356.680,  54.280], ["M9", 362.080,  54.280], ["M9", 367.480,  54.280],
    ["M9", 356.680,  59.680], ["M9", 362.080,  59.680], ["M9", 367.480,  59.680],
    ["M9", 356.680,  65.080], ["M9", 362.080,  65.080], ["M9", 367.480,  65.080],
    ["M9", 356.680, 151.480], ["M9", 362.080, 151.480], ["M9", 367.480, 151.480],
    ["M9", 356.680, 156.880], ["M9", 362.080, 156.880], ["M9", 367.480, 156.880],
    ["M9", 356.680, 162.280], ["M9", 362.080, 162.280], ["M9", 367.480, 162.280],
    ["M9", 405.280,   5.680], ["M9", 410.680,   5.680], ["M9", 416.080,   5.680],
    ["M9", 405.280,  11.080], ["M9", 410.680,  11.080], ["M9", 416.080,  11.080],
    ["M9", 405.280, 102.880], ["M9", 410.680, 102.880], ["M9", 416.080, 102.880],
    ["M9", 405.280, 108.280], ["M9", 410.680, 108.280], ["M9", 416.080, 108.280],
    ["M9", 405.280, 113.680], ["M9", 410.680, 113.680], ["M9", 416.080, 113.680],
    ["M9", 405.280, 205.480], ["M9", 410.680, 205.480], ["M9", 416.080, 205.480],
    ["M9", 405.280, 210.880], ["M9", 410.680, 210.880], ["M9", 416.080, 210.880]
]
sources.VSS = [
    ["M9",   8.480,  51.680], ["M9",  13.880,  51.680], ["M9",  19.280,  51.680],
    ["M9",   8.480,  57.080], ["M9",  13.880,  57.080], ["M9",  19.280,  57.080],
    ["M9",   8.480,  62.480], ["M9",  13.880,  62.480], ["M9",  19.280,  62.480],
    ["M9",   8.480, 154.280], ["M9",  13.880, 154.280], ["M9",  19.280, 154.280],
    ["M9",   8.480, 159.680], ["M9",  13.880, 159.680], ["M9",  19.280, 159.680],
    ["M9",   8.480, 165.080], ["M9",  13.880, 165.080], ["M9",  19.280, 165.080],
    ["M9",  57.080,   3.080], ["M9",  62.480,   3.080], ["M9",  67.880,   3.080],
    ["M9",  57.080,   8.480], ["M9",  62.480,   8.480], ["M9",  67.880,   8.480],
    ["M9",  57.080,  13.880], ["M9",  62.480,  13.880], ["M9",  67.880,  13.880],
    ["M9",  57.080, 105.680], ["M9",  62.480, 105.680], ["M9",  67.880, 105.680],
    ["M9",  57.080, 111.080], ["M9",  62.480, 111.080], ["M9",  67.880, 111.080],
    ["M9",  57.080, 202.880], ["M9",  62.480, 202.880], ["M9",  67.880, 202.880],
    ["M9",  57.080, 208.280], ["M9",  62.480, 208.280], ["M9",  67.880, 208.280],
    ["M9",  57.080, 213.680], ["M9",  62.480, 213.680], ["M9",  67.880, 213.680],
    ["M9", 105.680,  51.680], ["M9", 111.080,  51.680], ["M9", 116.480,  51.680],
    ["M9", 105.680,  57.080], ["M9", 111.080,  57.080], ["M9", 116.480,  57.080],
    ["M9", 105.680,  62.480], ["M9", 111.080,  62.480], ["M9", 116.480,  62.480],
    ["M9", 105.680, 154.280], ["M9", 111.080, 154.280], ["M9", 116.480, 154.280],
    ["M9", 105.680, 159.680], ["M9", 111.080, 159.680], ["M9", 116.480, 159.680],
    ["M9", 105.680, 165.080], ["M9", 111.080, 165.080], ["M9", 116.480, 165.080],
    ["M9", 159.680,   3.080], ["M9", 165.080,   3.080], ["M9", 170.480,   3.080],
    ["M9", 159.680,   8.480], ["M9", 165.080,   8.480], ["M9", 170.480,   8.480],
    ["M9", 159.680,  13.880], ["M9", 165.080,  13.880], ["M9", 170.480,  13.880],
    ["M9", 159.680, 105.680], ["M9", 165.080, 105.680], ["M9", 170.480, 105.680],
    ["M9", 159.680, 111.080], ["M9", 165.080, 111.080], ["M9", 170.480, 111.080],
    ["M9", 159.680, 202.880], ["M9", 165.080, 202.880], ["M9", 170.480, 202.880],
    ["M9", 159.680, 208.280], ["M9", 165.080, 208.280], ["M9", 170.480, 208.280],
    ["M9", 159.680, 213.680], ["M9", 165.080, 213.680], ["M9", 170.480, 213.680],
    ["M9", 208.280,  51.680], ["M9", 213.680,  51.680], ["M9", 219.080,  51.680],
    ["M9", 208.280,  57.080], ["M9", 213.680,  57.080], ["M9", 219.080,  57.080],
    ["M9", 208.280,  62.480], ["M9", 213.680,  62.480], ["M9", 219.080,  62.480],
    ["M9", 208.280, 154.280], ["M9", 213.680, 154.280], ["M9", 219.080, 154.280],
    ["M9", 208.280, 159.680], ["M9", 213.680, 159.680], ["M9", 219.080, 159.680],
    ["M9", 208.280, 165.080], ["M9", 213.680, 165.080], ["M9", 219.080, 165.080],
    ["M9", 256.880,   3.080], ["M9", 262.280,   3.080], ["M9", 267.680,   3.080],
    ["M9", 256.880,   8.480], ["M9", 262.280,   8.480], ["M9", 267.680,   8.480],
    ["M9", 256.880,  13.880], ["M9", 262.280,  13.880], ["M9", 267.680,  13.880],
    ["M9", 256.880, 105.680], ["M9", 262.280, 105.680], ["M9", 267.680, 105.680],
    ["M9", 256.880, 111.080], ["M9", 262.280, 111.080], ["M9", 267.680, 111.080],
    ["M9", 256.880, 202.880], ["M9", 262.280, 202.880], ["M9", 267.680, 202.880],
    ["M9", 256.880, 208.280], ["M9", 262.280, 208.280], ["M9", 267.680, 208.280],
    ["M9", 256.880, 213.680], ["M9", 262.280, 213.680], ["M9", 267.680, 213.680],
    ["M9", 305.480,  51.680], ["M9", 310.880,  51.680], ["M9", 316.280,  51.680],
    ["M9", 305.480,  57.080], ["M9", 310.880,  57.080], ["M9", 316.280,  57.080],
    ["M9", 305.480,  62.480], ["M9", 310.880,  62.480], ["M9", 316.280,  62.480],
    ["M9", 305.480, 154.280], ["M9", 310.880, 154.280], ["M9", 316.280, 154.280],
    ["M9", 305.480, 159.680], ["M9", 310.880, 159.680], ["M9", 316.280, 159.680],
    ["M9", 305.480, 165.080], ["M9", 310.880, 165.080], ["M9", 316.280, 165.080],
    ["M9", 359.480,   3.080], ["M9", 364.880,   3.080], ["M9", 370.280,   3.080],
    ["M9", 359.480,   8.480], ["M9", 364.880,   8.480], ["M9", 370.280,   8.480],
    ["M9", 359.480,  13.880], ["M9", 364.880,  13.880], ["M9", 370.280,  13.880],
    ["M9", 359.480, 105.680], ["M9", 364.880, 105.680], ["M9", 370.280, 105.680],
    ["M9", 359.480, 111.080], ["M9", 364.880, 111.080], ["M9", 370.280, 111.080],
    ["M9", 359.480, 202.880], ["M9", 364.880, 202.880], ["M9", 370.280, 202.880],
    ["M9", 359.480, 208.280], ["M9", 364.880, 208.280], ["M9", 370.280, 208.280],
    ["M9", 359.480, 213.680], ["M9", 364.880, 213.680], ["M9", 370.280, 213.680],
    ["M9", 408.080,  51.680], ["M9", 413.480,  51.680], ["M9", 418.880,  51.680],
    ["M9", 408.080,  57.080], ["M9", 413.480,  57.080], ["M9", 418.880,  57.080],
    ["M9", 408.080,  62.480], ["M9", 413.480,  62.480], ["M9", 418.880,  62.480],
    ["M9", 408.080, 154.280], ["M9", 413.480, 154.280], ["M9", 418.880, 154.280],
    ["M9", 408.080, 159.680], ["M9", 413.480, 159.680], ["M9", 418.880, 159.680],
    ["M9", 408.080, 165.080], ["M9", 413.480, 165.080], ["M9", 418.880, 165.080]
]

# =============================================================================
# Structure
# =============================================================================

# AXI reads are single 32-byte INCR beats on a 32-byte aligned address
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
          "axi_arlen[0]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]",
          "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
          "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]",
          "axi_arburst[0]", "axi_arburst[1]"]
reason = "every read is one beat of 32 bytes (ARLEN 0, ARSIZE 5, ARBURST INCR) from a 32-byte aligned line address"

# APB register file decodes word addresses and whole-word writes
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable",
          "apb_pstrb[0]", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]",
          "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "registers are whole 32-bit words (byte offset and strobes unused), the bridge answers on PSEL alone, and protection is not checked"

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
