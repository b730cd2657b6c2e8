# =============================================================================
# mcc_top_eco.toml    Top-level sign-off of a functional ECO
# =============================================================================
#
# The top after the metal-only ECO of flow/eco_func.mk on the released top
# (release 3.1 on release 3.0's routed top).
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

# What the metal-only ECO keeps of its start, the release's final database
# as make rebuilds it: the base layers (the same cells in the same places,
# fill too), the placement, the clock tree, the ports, their pins and order
# and the outline, with no exception. The layers above the change's
# wiring (M6 to M9 and their vias) are kept as well: the change is routed
# on M2 to M5, the fewest that reach axi_rlast's pin on M5.
[frozen]
start  = "$build/mcc_top/final.odb"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
