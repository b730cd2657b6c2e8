# =============================================================================
# place.tcl    Global placement, scan chains, repair and legalization
# =============================================================================

source [file dirname [info script]]/common.tcl

read_db $build_dir/2_pdn.odb
read_timing_views slow
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
source $::env(SET_RC_TCL)
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# Partitions route on M2 to M6, the top adds M7
set top_layer [dict get {mcc_bank M6 mcc_arb M6 mcc_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

set start [clock seconds]

# =============================================================================
# Global placement
# =============================================================================

set density [dict get {mcc_bank 0.64 mcc_arb 0.68 mcc_top 0.60} $level]
global_placement -timing_driven -routability_driven -density $density \
    -pad_left 1 -pad_right 1

# =============================================================================
# Scan chains
# =============================================================================

source [file dirname [info script]]/scan_stitch.tcl

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]

# =============================================================================
# Spare cells
# =============================================================================

source [file dirname [info script]]/spares.tcl
insert_spares

detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# =============================================================================
# Legalization
# =============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from repair join the supply
global_connect

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
set worst [worst_slack -max]
set total [total_negative_slack -max]
set report [open $build_dir/3_place.rpt w]
puts $report [format "worst_setup_slack_ns %.4f" [expr {$worst / 1000.0}]]
puts $report [format "setup_tns_ns %.4f" [expr {$total / 1000.0}]]
puts $report [format "run_seconds %d" [expr {[clock seconds] - $start}]]
close $report
report_checks -path_delay max -group_path_count 5 > $build_dir/3_place_paths.rpt
report_design_area

write_spare_list $build_dir/3_place_spares.txt
write_db $build_dir/3_place.odb
