# =============================================================================
# finish_top.tcl    Top fill, final database, views and parasitics
# =============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/corners_top.tcl

read_db $build_dir/5_2_eco.odb
read_top_corner_views
set ::clock_tree_built 1
read_constraints
set_wire_estimates

set start [clock seconds]
file delete $build_dir/final.rpt

# =============================================================================
# Fill
# =============================================================================

# Plain fillers only, because decap cells placed after routing can break
# the spacing to wires. Each threshold flavour has its own implant, so each
# gets its own fillers.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# =============================================================================
# Views
# =============================================================================

# The router's patches live only in the database and the DEF, so both are
# written before extraction
source [file dirname [info script]]/spares.tcl
write_spare_list $build_dir/spares.txt
write_db  $build_dir/final.odb
write_def $build_dir/final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# =============================================================================
# Parasitics
# =============================================================================

# ASAP7 has one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

# =============================================================================
# Reports
# =============================================================================

report_levels $build_dir/final.rpt "insertion with extracted parasitics"

set report [open $build_dir/final.rpt a]
puts $report [format "worst_setup_slack_ns %.4f" [expr {[worst_slack -max] / 1000.0}]]
puts $report [format "setup_tns_ns %.4f" [expr {[total_negative_slack -max] / 1000.0}]]
puts $report [format "worst_hold_slack_ns %.4f" [expr {[worst_slack -min] / 1000.0}]]
puts $report [format "hold_tns_ns %.4f" [expr {[total_negative_slack -min] / 1000.0}]]
puts $report [format "run_seconds %d" [expr {[clock seconds] - $start}]]
close $report
report_checks -path_delay max -group_path_count 5 > $build_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt
report_design_area
