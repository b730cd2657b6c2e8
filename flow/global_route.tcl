# =============================================================================
# global_route.tcl    Global routing and repair on routed estimates
# =============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_db $build_dir/4_cts.odb
read_corner_views
set ::clock_tree_built 1
read_constraints
set_wire_estimates
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

set start [clock seconds]
file delete $build_dir/5_1_grt.rpt

# =============================================================================
# Global routing
# =============================================================================

# The specification's partition limit is M6, whose supply straps are the
# pins that the top joins, so no signal goes above it. Clocks keep off M2
# and M3 as the platform does.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

pin_access
global_route -congestion_iterations 50 \
    -congestion_report_file $build_dir/5_1_grt_congestion.rpt -verbose

# =============================================================================
# Repair on routed estimates
# =============================================================================

estimate_parasitics -global_routing
set report [open $build_dir/5_1_grt.rpt a]
puts $report [format "setup_before_repair_ns %.4f" [expr {[worst_slack -max] / 1000.0}]]
puts $report [format "hold_before_repair_ns %.4f" [expr {[worst_slack -min] / 1000.0}]]
close $report

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 8
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt_congestion_timing.rpt

check_placement -verbose
global_connect

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing
report_insertion $build_dir/5_1_grt.rpt "insertion at global route"

set report [open $build_dir/5_1_grt.rpt a]
puts $report [format "worst_setup_slack_ns %.4f" [expr {[worst_slack -max] / 1000.0}]]
puts $report [format "setup_tns_ns %.4f" [expr {[total_negative_slack -max] / 1000.0}]]
puts $report [format "worst_hold_slack_ns %.4f" [expr {[worst_slack -min] / 1000.0}]]
puts $report [format "hold_tns_ns %.4f" [expr {[total_negative_slack -min] / 1000.0}]]
puts $report [format "run_seconds %d" [expr {[clock seconds] - $start}]]
close $report
report_checks -path_delay max -group_path_count 5 > $build_dir/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/5_1_grt_paths.rpt
report_design_area

write_db $build_dir/5_1_grt.odb
