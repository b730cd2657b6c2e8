# =============================================================================
# eco_top.tcl    Top timing ECO on the routed database, one pass
# =============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/corners_top.tcl

# A pass reads ECO_SOURCE and writes ECO_RESULT with the corners of
# ECO_CORNERS loaded. The first pass repairs with both; the later passes
# load one corner each, as sign-off does, so that the port budgets refer
# to the register that sign-off chooses at that corner.
set pass    $::env(ECO_PASS)
set corners $::env(ECO_CORNERS)
set source  $::env(ECO_SOURCE)
set result  $::env(ECO_RESULT)

read_db $build_dir/$source.odb
set_thread_count $::env(THREADS)
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach lib $::env(LIBS_$tag) {
        read_liberty -corner $corner $lib
    }
    foreach partition $::partition_levels {
        read_liberty -corner $corner $::build_root/$partition/${partition}_$corner.lib
    }
}
set ::clock_tree_built 1
read_constraints
set_wire_estimates
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

set block [ord::get_db_block]
set start [clock seconds]
set report_file $build_dir/5_2_eco.rpt
if {$pass eq "both"} {
    file delete $report_file
}
proc report_line {key value} {
    set report [open $::report_file a]
    puts $report [format "%-40s %s" "${::pass}_$key" $value]
    close $report
}

# =============================================================================
# Extraction
# =============================================================================

# Extraction drops the router's patches from the database that it reads,
# so it runs in a session of its own and this one keeps the routing intact.
# A pass reads the extraction that the pass before it wrote.
set extract_script [file dirname [info script]]/extract.tcl
proc extract_routed {database spef} {
    set ::env(EXTRACT_DATABASE) $database
    set ::env(EXTRACT_SPEF)     $spef
    exec openroad -no_init -no_splash -exit $::extract_script > $::build_dir/logs/5_2_eco_extract.log 2>@1
}
proc read_extraction {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

if {$pass eq "both" || ![file exists $build_dir/$source.spef]} {
    extract_routed $build_dir/$source.odb $build_dir/$source.spef
}
read_extraction $build_dir/$source.spef

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_line corners [join $corners ,]
report_line setup_before_ns [format %.4f [expr {$setup_before / 1000.0}]]
report_line hold_before_ns [format %.4f [expr {$hold_before / 1000.0}]]
report_line electrical_before $electrical_before

# =============================================================================
# Repair
# =============================================================================

# Slew and capacitance misses are buffered first, and setup is then mended
# by sizing alone, so that no wire grows. A round that still misses once
# routed and extracted is followed by another, at most three. The hold
# margin covers only the routed wire of the new hold buffers, whose nets
# are estimated here: the worst endpoint of run R09 lost 15.5 ps once they
# were routed. Each round reports its estimated and its extracted hold, so
# the loss is measured again in every run.
set setup_margin 5
set hold_margin  16
set changed {}
set setup $setup_before
set hold $hold_before
set electrical $electrical_before
set setup_floor $setup_margin
set hold_floor $hold_margin

# The passes of one corner start a round only on a miss or within 2 ps of
# one, since their routed wires are extracted and only new buffers need
# the margin
if {$pass ne "both"} {
    set hold_floor 2
}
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
    set hold_estimated [worst_slack -min]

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
    detailed_route -output_drc $build_dir/5_2_eco_${pass}_drc.rpt -drc_report_iter_step 10 -verbose 1
    set changed [lsort -unique [concat $changed $round_changed]]
    puts "round $round: [llength $round_changed] cells changed, [dict size $rerouted] nets routed again"

    write_db $build_dir/5_2_eco_round.odb
    extract_routed $build_dir/5_2_eco_round.odb $build_dir/$result.spef
    read_extraction $build_dir/$result.spef
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    report_line round_${round}_setup_ns [format %.4f [expr {$setup / 1000.0}]]
    report_line round_${round}_hold_estimated_ns [format %.4f [expr {$hold_estimated / 1000.0}]]
    report_line round_${round}_hold_ns [format %.4f [expr {$hold / 1000.0}]]
    report_line round_${round}_electrical $electrical
    set setup_floor 0
    set hold_floor 0
}
file delete $build_dir/5_2_eco_round.odb

# =============================================================================
# Reports
# =============================================================================

set violations 0
if {[llength $changed] && [file exists $build_dir/5_2_eco_${pass}_drc.rpt]} {
    set drc [open $build_dir/5_2_eco_${pass}_drc.rpt]
    foreach line [split [read $drc] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $drc
}

report_line changed_cells [llength $changed]
report_line router_violations $violations
report_line run_seconds [expr {[clock seconds] - $start}]

# A database that needed no repair is passed on as the router wrote it
if {[llength $changed]} {
    write_db $build_dir/$result.odb
} else {
    file copy -force $build_dir/$source.odb $build_dir/$result.odb
    file copy -force $build_dir/$source.spef $build_dir/$result.spef
}
