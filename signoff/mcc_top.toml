# =============================================================================
# mcc_top.toml    Top-level sign-off configuration
# =============================================================================
#
# The released top, laid out from rtl/. mcc_top_eco.toml is the
# configuration of a metal-only ECO's top (release 3.1, at commit e30d1a0);
# both read the settings in mcc_top.common.toml.

include = ["signoff/mcc_top.limits.toml", "signoff/mcc_top.common.toml"]
design  = "designs/mcc_top.json"

[vars]
build = "build"                   # another build folder: signoff run ... -D build=PATH

[files]
synth = "$build/mcc_top/synth.v"
odb   = "$build/mcc_top/final.odb"
gds   = "$build/mcc_top/final.gds"
