# =============================================================================
# mcc_top_eco.toml    Top-level sign-off configuration of release 1.2
# =============================================================================
#
# Release 1.2's top: the functional ECO of flow/eco_func.mk on the routed
# top of release 1.1 (CONTROL's reset value, eco/mcc_config.patch). Its
# RTL and bench are the copies in build/eco/source with the patches of eco/
# applied (designs/mcc_top_eco.json); the limits and the other settings are
# release 1.1's (mcc_top.limits.toml, mcc_top.common.toml).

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

# What the functional ECO keeps of its start, release 1.1's final database
# as make rebuilds it. The ECO removes the two gates of the old cone of
# cfg_margin[1]_reg that then drive nothing (the stage's report,
# build/eco/mcc_top/eco_func.rpt). The filler cells that it removes and
# adds are not counted by the check.
[frozen]
start  = "$build/mcc_top/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_21820_", "_21821_"]
reason = "the functional ECO removes the two gates of the old cone of cfg_margin[1]_reg, which then drive nothing"
