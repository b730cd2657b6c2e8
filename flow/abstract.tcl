# =============================================================================
# abstract.tcl    Abstract LEF and timing view of a partition
# =============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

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
set source $::env(ABSTRACT_SOURCE)
if {$source ne "3_place"} {
    set ::clock_tree_built 1
}
read_timing_views $view
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

# A placed source has ideal clocks and estimated wires. From the tree on,
# the view carries the partition's own clock latency, which the top's tree
# balances against, and a routed source is extracted. The timer sees the
# extraction only once its SPEF is read back: without it the views of run
# R09 had no boundary wires, and a bank's clock latency read 41 ps short.
switch $source {
    3_place {
        estimate_parasitics -placement
    }
    4_cts {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    default {
        set_propagated_clock [all_clocks]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $build_dir/abstract_$view.spef
        read_spef $build_dir/abstract_$view.spef
    }
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib

# Input slew limit
# write_timing_model states no limit on the input pins, so the top's repair
# left 0.33 ns edges at the end of the fill bus. Each input pin gets the
# cells' 320 ps less 70 ps for the partition's own wire to its first gate.
set input_transition 250
set channel [open $build_dir/${level}_$view.lib]
set liberty [read $channel]
close $channel
set pins [regsub -all {(pin\("[^"]+"\) \{\n(\s*)direction : input;)} $liberty \
    "\\1\n\\2max_transition : $input_transition;" liberty]
if {$pins == 0} {
    error "no input pin found in ${level}_$view.lib"
}
set channel [open $build_dir/${level}_$view.lib w]
puts -nonewline $channel $liberty
close $channel
puts "max_transition $input_transition ps on $pins input pins"

# Latency of the clock pin to every register and SRAM, beside the view
if {$source ne "3_place"} {
    file delete $build_dir/${level}_${view}_latency.rpt
    report_insertion $build_dir/${level}_${view}_latency.rpt \
        "$level $view clock latency from the clk pin, source $source"
}
