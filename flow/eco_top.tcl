# =============================================================================
# eco_top.tcl    Top timing ECO on the routed database
# =============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/corners_top.tcl

read_db $build_dir/5_route.odb
set_thread_count $::env(THREADS)
read_top_corner_views
set ::clock_tree_built 1
read_constraints
set_wire_estimates
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

set block [ord::get_db_block]
set start [clock seconds]
file delete $build_dir/5_2_eco.rpt

# =============================================================================
# Extraction
# =============================================================================

# Extraction drops the router's patches from the database that it reads,
# so it runs in a session of its own and this one keeps the routing intact
set extract_script [file dirname [info script]]/extract.tcl
proc extract_routed {database spef} {
    set ::env(EXTRACT_DATABASE) $database
    set ::env(EXTRACT_SPEF)     $spef
    exec openroad -no_init -no_splash -exit $::extract_script > $::build_dir/logs/5_2_eco_extract.log 2>@1
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

extract_routed $build_dir/5_route.odb $build_dir/5_2_eco_before.spef

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set report [open $build_dir/5_2_eco.rpt a]
puts $report [format "setup_before_eco_ns %.4f" [expr {$setup_before / 1000.0}]]
puts $report [format "hold_before_eco_ns %.4f" [expr {$hold_before / 1000.0}]]
puts $report [format "electrical_before_eco %d" $electrical_before]
close $report

# =============================================================================
# Repair
# =============================================================================

# Slew and capacitance misses are buffered first, and setup is then mended
# by sizing alone, so that no wire grows. A round that still misses once
# routed and extracted is followed by another, at most three. Hold takes a
# margin of 20 ps for two reasons seen in run R09. The new hold buffers'
# nets are estimated, not extracted, and the worst endpoint lost 15.5 ps
# once routed. Sign-off times each corner alone, so its port budgets refer
# to a register nearer that corner's mean arrival, and input ports read up
# to 16.5 ps less hold slack there than in this two-corner session.
set setup_margin 5
set hold_margin  20
set changed {}
set setup $setup_before
set hold $hold_before
set electrical $electrical_before
set setup_floor $setup_margin
set hold_floor $hold_margin
set round 0
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

while {$round < 3 && ($setup < $setup_floor || $hold < $hold_floor || $electrical)} {
    incr round
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    if {$electrical} {
        repair_design
    }
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
            -skip_buffer_removal
    }
    if {[worst_slack -min] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }

    # Only new and resized cells move in legalization
    set round_changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend round_changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }

    # Only the nets of new and changed cells are routed again, so that the
    # rest of the top keeps its wires
    set rerouted {}
    foreach inst $round_changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
                dict set rerouted [$net getName] 1
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/5_2_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
    set changed [lsort -unique [concat $changed $round_changed]]
    puts "round $round: [llength $round_changed] cells changed, [dict size $rerouted] nets routed again"

    write_db $build_dir/5_2_eco_round.odb
    extract_routed $build_dir/5_2_eco_round.odb $build_dir/5_2_eco_round$round.spef
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set report [open $build_dir/5_2_eco.rpt a]
    puts $report [format "round_%d_setup_ns %.4f" $round [expr {$setup / 1000.0}]]
    puts $report [format "round_%d_hold_ns %.4f" $round [expr {$hold / 1000.0}]]
    puts $report [format "round_%d_electrical %d" $round $electrical]
    close $report
    set setup_floor 0
    set hold_floor 0
}
file delete $build_dir/5_2_eco_round.odb

# =============================================================================
# Reports
# =============================================================================

set violations 0
if {[llength $changed] && [file exists $build_dir/5_2_eco_drc.rpt]} {
    set drc [open $build_dir/5_2_eco_drc.rpt]
    foreach line [split [read $drc] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $drc
}

set report [open $build_dir/5_2_eco.rpt a]
puts $report [format "changed_cells %d" [llength $changed]]
puts $report [format "router_violations %d" $violations]
puts $report [format "run_seconds %d" [expr {[clock seconds] - $start}]]
close $report

# A database that needed no repair is passed on as the router wrote it
if {[llength $changed]} {
    write_db $build_dir/5_2_eco.odb
} else {
    file copy -force $build_dir/5_route.odb $build_dir/5_2_eco.odb
}
