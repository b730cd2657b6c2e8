# =============================================================================
# place_top.tcl    Placement of the top: stations, scan, fill repeaters, repair
# =============================================================================

source [file dirname [info script]]/common.tcl

read_db $build_dir/2_pdn.odb
read_timing_views slow
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
source $::env(SET_RC_TCL)
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# The top routes on M2 to M7
set_routing_layers -signal M2-M7 -clock M2-M7
source [file dirname [info script]]/stations.tcl

set start [clock seconds]

# =============================================================================
# Global placement with the stations in their regions
# =============================================================================

# A first pass finds where timing puts each station; the stations outside
# their regions are moved in and held, and the second pass places the
# rest of the logic around them
set density 0.60
global_placement -timing_driven -routability_driven -density $density \
    -pad_left 1 -pad_right 1
set moved [stations_confine]
puts "stations: $moved registers moved into their regions"
global_placement -timing_driven -routability_driven -density $density \
    -pad_left 1 -pad_right 1
stations_release

# =============================================================================
# Scan chains
# =============================================================================

source [file dirname [info script]]/scan_stitch.tcl

# =============================================================================
# Fill-bus repeaters and repair
# =============================================================================

estimate_parasitics -placement
fill_repeaters
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]

# =============================================================================
# Spare cells
# =============================================================================

source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/spares_top.tcl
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

stations_check $build_dir/3_place_stations.rpt

estimate_parasitics -placement
set worst [worst_slack -max]
set total [total_negative_slack -max]
set report [open $build_dir/3_place.rpt w]
puts $report [format "worst_setup_slack_ns %.4f" [expr {$worst / 1000.0}]]
puts $report [format "setup_tns_ns %.4f" [expr {$total / 1000.0}]]
puts $report [format "stations_moved %d" $moved]
puts $report [format "run_seconds %d" [expr {[clock seconds] - $start}]]
close $report
report_checks -path_delay max -group_path_count 5 > $build_dir/3_place_paths.rpt
report_design_area

write_spare_list $build_dir/3_place_spares.txt
write_db $build_dir/3_place.odb
