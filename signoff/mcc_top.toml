# =============================================================================
# mcc_top.toml    Top-level sign-off configuration
# =============================================================================
#
# The released top. A functional ECO's top is signed off by
# mcc_top_eco.toml; both read the settings in mcc_top.common.toml.

include = ["signoff/mcc_top.limits.toml", "signoff/mcc_top.common.toml"]
design  = "designs/mcc_top.json"

[vars]
build = "build"                   # another build folder: signoff run ... -D build=PATH

[files]
synth = "$build/mcc_top/synth.v"
odb   = "$build/mcc_top/final.odb"
gds   = "$build/mcc_top/final.gds"

# Release 3.0's top leaves RLAST unread; release 3.1's ECO reads it
# (mcc_top_eco.toml allows no unread RLAST)
[[allow]]
what   = "unread_input"
names  = ["axi_rlast"]
reason = "each read is a single beat, and up to release 3.0 RLAST carries no information"
