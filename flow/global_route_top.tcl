# =============================================================================
# global_route_top.tcl    Top global routing and repair on routed estimates
# =============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/corners_top.tcl

read_db $build_dir/4_cts.odb
read_top_corner_views
set ::clock_tree_built 1
read_constraints
set_wire_estimates
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

set start [clock seconds]
file delete $build_dir/5_1_grt.rpt

# =============================================================================
# Global routing
# =============================================================================

# The partitions' abstracts block M1 to M6 over their outlines, so above
# them the top has only M7, which is vertical. M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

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

# The fill repeaters are held from placement through the clock tree. The
# resizer cannot buffer a net whose loads are dont_touch (RSZ-3006), so
# they are released here and the fill trunks from the read data register
# can be repaired on routed estimates.
set repeaters [get_cells -quiet fill_rep_*]
if {[llength $repeaters] == 0} {
    error "no fill repeater in the placed top"
}
unset_dont_touch $repeaters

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
report_levels $build_dir/5_1_grt.rpt "insertion at global route"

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
