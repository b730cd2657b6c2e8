# =============================================================================
# abstract.tcl    Abstract LEF and timing view of a partition
# =============================================================================

source [file dirname [info script]]/common.tcl

set view $::env(VIEW)
read_db $build_dir/$::env(ABSTRACT_SOURCE).odb

# =============================================================================
# Physical view
# =============================================================================

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
    exit
}

# =============================================================================
# Timing view of one corner
# =============================================================================

# One corner per session, because with several loaded every view takes the
# slow corner's clock-to-output. The mode file is read without the port
# drivers, which write_timing_model would count into every arc.
read_timing_views $view
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
source $::env(SET_RC_TCL)

# Placed source: ideal clocks and estimated wires
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib
