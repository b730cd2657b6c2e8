# =============================================================================
# mcc_top.toml    Top-level sign-off configuration of release 1.1
# =============================================================================
#
# The frozen design: its RTL, bench and layout, which make rebuilds as the
# start of the functional ECO of release 1.2. Release 1.2's top is signed
# off by mcc_top_eco.toml. Both read the settings in mcc_top.common.toml.

include = ["signoff/mcc_top.limits.toml", "signoff/mcc_top.common.toml"]
design  = "designs/mcc_top.json"

[vars]
build = "build"                   # another build folder: signoff run ... -D build=PATH

[files]
synth = "$build/mcc_top/synth.v"
odb   = "$build/mcc_top/final.odb"
gds   = "$build/mcc_top/final.gds"
