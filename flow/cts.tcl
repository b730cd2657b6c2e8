# =============================================================================
# cts.tcl    Clock tree, SRAM clock pins and timing repair
# =============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_db $build_dir/3_place.odb
read_corner_views
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_wire_estimates
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]
file delete $build_dir/4_cts.rpt

# =============================================================================
# Scan enable tree
# =============================================================================

# repair_design leaves a net under case analysis alone, so placement left
# scan_en driving every scan flop from its port buffer (34 ns of slew). It
# is buffered here with the case analysis lifted, which the mode files put
# back after the tree.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
detailed_placement

# =============================================================================
# SRAM clock pins
# =============================================================================

# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the registers. Their clock pins leave the net for the build
# and join the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}

# =============================================================================
# Clock tree
# =============================================================================

# The tree builder's dummy loads stop it with CTS-0118 on ASAP7, so it
# balances with buffers alone
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# =============================================================================
# SRAMs on the register tree
# =============================================================================

# Leaf buffers are the drivers of the flip-flop clock nets. A spare
# flip-flop's clock is a tie net, so spares are left out.
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
    }
}

# Each SRAM gets a buffer of its own beside its clock pin, a copy of the
# nearest leaf buffer fed from the same net, so it sits at the depth of the
# registers around it.
set index 0
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e18
    dict for {name leaf} $leaf_buffers {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set feed [[$nearest findITerm A] getNet]
    $iterm connect $feed
    set sram [[$iterm getInst] getName]
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -net [$feed getName] \
        -load_pins [get_pins $sram/clk] \
        -location [list [expr {double($pin_x) / $dbu - 3.0}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
    incr index
}

# =============================================================================
# Constraints after the tree
# =============================================================================

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_insertion $build_dir/4_cts.rpt "insertion after the tree"

set report [open $build_dir/4_cts.rpt a]
puts $report [format "setup_before_repair_ns %.4f" [expr {[worst_slack -max] / 1000.0}]]
puts $report [format "hold_before_repair_ns %.4f" [expr {[worst_slack -min] / 1000.0}]]
close $report

# =============================================================================
# Repair
# =============================================================================

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100

# The SRAM inputs need about 50 ps of hold at every corner, and routed
# parasitics cost a few ps more, so hold is repaired with 10 ps to spare
repair_timing -hold -hold_margin 10
detailed_placement

# Shift paths run from flop to flop with no logic, so their hold is repaired
# in the shift mode, with the functional mode read back afterwards
estimate_parasitics -placement
foreach sdc $::env(SDC_SHIFT_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 10
set shift_hold [worst_slack -min]
read_constraints

# =============================================================================
# Legalization
# =============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_insertion $build_dir/4_cts.rpt "insertion after repair"

set report [open $build_dir/4_cts.rpt a]
puts $report [format "worst_setup_slack_ns %.4f" [expr {[worst_slack -max] / 1000.0}]]
puts $report [format "setup_tns_ns %.4f" [expr {[total_negative_slack -max] / 1000.0}]]
puts $report [format "worst_hold_slack_ns %.4f" [expr {[worst_slack -min] / 1000.0}]]
puts $report [format "hold_tns_ns %.4f" [expr {[total_negative_slack -min] / 1000.0}]]
puts $report [format "shift_hold_slack_ns %.4f" [expr {$shift_hold / 1000.0}]]
puts $report [format "run_seconds %d" [expr {[clock seconds] - $start}]]
close $report
report_checks -path_delay max -group_path_count 5 > $build_dir/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/4_cts_paths.rpt
report_cts -out_file $build_dir/4_cts_tree.rpt
report_design_area

write_db $build_dir/4_cts.odb
