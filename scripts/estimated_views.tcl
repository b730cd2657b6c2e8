# =============================================================================
# estimated_views.tcl    Netlist and estimated SPEF of a placed level
# =============================================================================

# Stands in for a sign-off run's layout/final.v and parasitics/CORNER.spef
# until the level is routed. The wires are the flow's placement estimate at
# both corners, so every slack taken from these files is an estimate.
source [file dirname [info script]]/../flow/common.tcl

read_db $::env(DATABASE)
read_timing_views slow
source $::env(SET_RC_TCL)

file mkdir $::env(OUT_DIR)/layout $::env(OUT_DIR)/parasitics
write_verilog $::env(OUT_DIR)/layout/final.v
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/parasitics/SS.spef
file copy -force $::env(OUT_DIR)/parasitics/SS.spef $::env(OUT_DIR)/parasitics/FF.spef
