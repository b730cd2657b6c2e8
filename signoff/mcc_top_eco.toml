# =============================================================================
# mcc_top_eco.toml    Top-level sign-off of a functional ECO
# =============================================================================
#
# The top after a functional ECO of flow/eco_func.mk on the released top.
# Its RTL and bench are the copies in build/eco/source with the patches of
# eco/ applied (designs/mcc_top_eco.json); the limits and the other
# settings are the release's (mcc_top.limits.toml, mcc_top.common.toml).

include = ["signoff/mcc_top.limits.toml", "signoff/mcc_top.common.toml"]
name    = "mcc_top"
design  = "designs/mcc_top_eco.json"

[vars]
build = "build"                   # another build folder: signoff run ... -D build=PATH

# synth is the changed RTL's synthesis, which equiv compares the final
# netlist with
[files]
synth = "$build/eco/mcc_top/synth.v"
odb   = "$build/eco/mcc_top/final.odb"
gds   = "$build/eco/mcc_top/final.gds"

# What the ECO keeps of its start, the release's final database as make
# rebuilds it. Each ECO lists the cells that it removes under except, with
# its reason.
[frozen]
start  = "$build/mcc_top/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
