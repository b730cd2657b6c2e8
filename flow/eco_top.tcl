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
set ::env(EXTRACT_DATABASE) $build_dir/5_route.odb
set ::env(EXTRACT_SPEF)     $build_dir/5_2_eco_before.spef
exec openroad -no_init -no_splash -exit [file dirname [info script]]/extract.tcl \
    > $build_dir/logs/5_2_eco_extract.log 2>@1
read_spef -corner slow $build_dir/5_2_eco_before.spef
read_spef -corner fast $build_dir/5_2_eco_before.spef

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
# by sizing alone, so that no wire grows. Hold takes a margin of 20 ps for
# two reasons seen in run R09. The new hold buffers' nets are estimated, not
# extracted, and the worst endpoint lost 15.5 ps once routed. Sign-off times
# each corner alone, so its port budgets refer to a register nearer that
# corner's mean arrival, and input ports read up to 16.5 ps less hold slack
# there than in this two-corner session.
set setup_margin 5
set hold_margin  20
set changed {}
if {$setup_before < $setup_margin || $hold_before < $hold_margin || $electrical_before} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental
    if {$electrical_before} {
        repair_design
    }
    if {$setup_before < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
            -skip_buffer_removal
    }
    if {[worst_slack -min] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }

    # Only new and resized cells move in legalization
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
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
    foreach inst $changed {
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
    puts "[llength $changed] cells changed, [dict size $rerouted] nets routed again"
}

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
