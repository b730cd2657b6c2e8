# =============================================================================
# cts_top.tcl    Top clock trunk, register tree and timing repair
# =============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/corners_top.tcl

read_db $build_dir/3_place.odb
read_top_corner_views
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_wire_estimates
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]
file delete $build_dir/4_cts.rpt

# =============================================================================
# Floorplan
# =============================================================================

# Trunk routes follow the partitions' outlines
set partitions {}
set bank_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
        dict set partitions [$inst getName] $outline
        if {[[$inst getMaster] getName] eq "mcc_bank"} {
            lappend bank_edges $outline
        }
    }
}
set bank_edges [lsort -real -index 0 $bank_edges]
set row_y0 [lindex $bank_edges 0 1]
set row_y1 [lindex $bank_edges 0 3]

set port_net  [[[$block findBTerm clk] getNet] getName]
set port_box  [[$block findBTerm clk] getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y    [expr {[$port_box yMax] / double($dbu)}]

# Trunks run along the row below the arbiter, up the centre channel and
# along the north strip, just clear of the partitions
set low_y   [expr {$port_y + 2.2}]
set north_y [expr {$row_y1 + 2.1}]

# =============================================================================
# Register tree
# =============================================================================

# The partitions' clock pins leave the net while the tree is built, so that
# the tree builder does not put them on a macro tree of its own, early and
# blind to their internal latency
set partition_terms {}
foreach name [dict keys $partitions] {
    set iterm [[$block findInst $name] findITerm clk]
    dict set partition_terms $name $iterm
    $iterm disconnect
}

# The tree's branches are estimated as straight wires over the partitions
# but routed around them, which cost up to 280 ps a wire at global routing.
# Buffers every 60 um keep those detours short. pclk gets its own small
# tree in the same run.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -distance_between_buffers 60 \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

proc add_stage {cell loads x y name} {
    set net [get_nets -of_objects [lindex $loads 0]]
    set arguments [list -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net]
    if {[llength $loads] > 1} {
        lappend arguments -net [get_name $net]
    }
    insert_buffer {*}$arguments
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]
    return [get_pins [get_name [get_cells -of_objects $driver]]/A]
}

set drive_cell BUFx12_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L

# =============================================================================
# Trunk
# =============================================================================

# Each partition gets a driver just south of its clock pin. Every branch
# then gets repeaters every 100 um on its route back to the clock pin of the
# die and a head buffer beside that pin. The wires stay short, so that the
# trunk scales between corners as the trees below it do.
set branches {}
set targets  {}
dict for {name iterm} $partition_terms {
    $iterm connect [$block findNet $port_net]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {double($pin_x) / $dbu}]
    set y [expr {double($pin_y) / $dbu - 2.1}]
    dict set branches $name [add_stage $drive_cell [get_pins $name/clk] $x $y ${name}_clock_driver]
    dict set targets $name [list $x $y]
}

proc inside_partition {x y} {
    dict for {name outline} $::partitions {
        lassign $outline x0 y0 x1 y1
        if {$x > $x0 - 1.1 && $x < $x1 + 1.1 && $y > $y0 - 1.1 && $y < $y1 + 1.1} {
            return 1
        }
    }
    return 0
}

set repeater_span 100.0
set spacing [expr {100.0 / [dict size $branches]}]
set column  -50.0
dict for {branch head} $branches {
    lassign [dict get $targets $branch] x y
    if {$y > $row_y1} {
        set route [list $x $y $x $north_y $port_x $north_y $port_x $low_y]
    } else {
        set route [list $x $y $x $low_y $port_x $low_y]
    }
    set travelled 0.0
    set count 0
    foreach {x0 y0} [lrange $route 0 end-2] {x1 y1} [lrange $route 2 end] {
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        for {set at [expr {$repeater_span - $travelled}]} {$at < $length} {set at [expr {$at + $repeater_span}]} {
            set x [expr {$x0 + ($x1 - $x0) * $at / $length}]
            set y [expr {$y0 + ($y1 - $y0) * $at / $length}]
            if {abs($x - $port_x) + abs($y - $low_y) > $repeater_span / 2 && ![inside_partition $x $y]} {
                incr count
                set head [add_stage $drive_cell $head $x $y ${branch}_clock_repeater_$count]
            }
        }
        set travelled [expr {fmod($travelled + $length, $repeater_span)}]
    }
    lassign [dict get $targets $branch] x y
    if {abs($x - $port_x) + abs($y - $low_y) > $repeater_span / 2} {
        incr count
        set head [add_stage $drive_cell $head [expr {$port_x + $column}] $low_y ${branch}_clock_head]
    }
    dict set branches $branch $head
    dict set stages $branch $count
    dict set columns $branch $column
    set column [expr {$column + $spacing}]
}

# =============================================================================
# Balance
# =============================================================================

# Each partition's sinks are the arrival at its clock pin plus the internal
# latency that its abstract states. They are centred at the slow corner on
# the centre of the top's registers, and on no less than 390 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
worst_slack -max
worst_slack -min
set register_values [lmap pin [top_register_pins clk] {arrival_at $pin slow}]
set register_centre [expr {([tcl::mathfunc::min {*}$register_values] + [tcl::mathfunc::max {*}$register_values]) / 2.0}]
set sink_target [expr {max(390.0, $register_centre)}]
puts [format "register centre %.1f ps, sink target %.1f ps" $register_centre $sink_target]

proc branch_centre {branch} {
    worst_slack -max
    worst_slack -min
    set partition [get_property [get_cells $branch] ref_name]
    lassign [partition_latency $partition slow] inner_min inner_mean inner_max
    return [expr {[arrival_at [get_pins $branch/clk] slow] + ($inner_min + $inner_max) / 2.0}]
}

set stage_delay 20.0

# Then each branch takes stages of its own near the clock pin of the die
# until its centre is within half a stage of the target
dict for {branch head} $branches {
    set need [expr {$sink_target - [branch_centre $branch]}]
    set column [dict get $columns $branch]
    set count 0
    set step $stage_delay
    while {$need > $step / 2} {
        set head [add_stage $delay_cell $head [expr {$port_x + $column + $count * 0.7}] $low_y \
            ${branch}_clock_delay_$count]
        set before $need
        set need [expr {$sink_target - [branch_centre $branch]}]
        set step [expr {$before - $need}]
        incr count
    }
    dict incr stages $branch $count
    puts [format "%s: %d stages of its own, centre %.1f ps" $branch $count [expr {$sink_target - $need}]]
}

detailed_placement

set report [open $build_dir/4_cts.rpt a]
puts $report [format "# trunk at the slow corner, registers centred at %.1f ps" $register_centre]
puts $report [format "%-14s %7s %10s" branch stages centre_ps]
dict for {branch head} $branches {
    puts $report [format "%-14s %7d %10.1f" $branch [dict get $stages $branch] [branch_centre $branch]]
}
close $report

# =============================================================================
# Constraints after the tree
# =============================================================================

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_levels $build_dir/4_cts.rpt "insertion after the tree"

set report [open $build_dir/4_cts.rpt a]
puts $report [format "setup_before_repair_ns %.4f" [expr {[worst_slack -max] / 1000.0}]]
puts $report [format "hold_before_repair_ns %.4f" [expr {[worst_slack -min] / 1000.0}]]
close $report

# =============================================================================
# Repair
# =============================================================================

repair_timing -setup -setup_margin 20 -repair_tns 100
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
report_levels $build_dir/4_cts.rpt "insertion after repair"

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
