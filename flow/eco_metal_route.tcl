# =============================================================================
# eco_metal_route.tcl    The touched nets of the metal-only ECO, routed
# =============================================================================
#
# Reads the database of flow/eco_metal_fix.py (5_2_eco_hold.odb: the
# reconnected ECO, every untouched net's wiring held with the wire type
# FIXED, which the detailed router neither rips up nor moves) and routes
# the touched nets (eco_touched.json) in this session
# alone: global route in incremental mode, then the detailed router on the
# layers M2 to M5, the fewest that reach (axi_rlast's pin is on M5, every
# cell pin on M1). Writes 5_2_eco_routed.odb and its DEF, from which
# flow/eco_metal_splice.tcl takes the touched nets' wiring. It stops with an
# error if a touched net stays unrouted.

source [file dirname [info script]]/common.tcl
package require json

read_db $build_dir/5_2_eco_hold.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set start [clock seconds]

set handle [open $build_dir/eco_touched.json]
set rerouted [dict get [json::json2dict [read $handle]] rerouted]
close $handle

set eco_bottom M2
set eco_top    M5

proc is_signal {iterm} {
    set type [[$iterm getMTerm] getSigType]
    return [expr {$type ne "POWER" && $type ne "GROUND"}]
}

# The global router reads the release's layers, M2 to M7, since the
# partitions' pins stand on M6; M6 and M7 get no room for the change
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment $eco_bottom-$eco_top 0.25
set_global_routing_layer_adjustment M6-M7 1.0
global_route -start_incremental

# Each touched net's pins are connected again, which marks it for the
# incremental router
set dont_touch {}
foreach name $rerouted {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[is_signal $iterm]} {
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch]} {
                lappend dont_touch $inst
                $inst setDoNotTouch 0
            }
            set net_flag [$net isDoNotTouch]
            $net setDoNotTouch 0
            set saved [$iterm getNet]
            $iterm disconnect
            $iterm connect $saved
            $net setDoNotTouch $net_flag
        }
    }
}
foreach inst $dont_touch {
    $inst setDoNotTouch 1
}

# =============================================================================
# Routing
# =============================================================================

global_route -end_incremental

foreach name $rerouted {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [llength [$net getGuides]] == 0} {
        set x0 1e12
        set y0 1e12
        set x1 -1e12
        set y1 -1e12
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set rect [odb::new_Rect [expr {int($x0) - 1000}] [expr {int($y0) - 1000}] [expr {int($x1) + 1000}] [expr {int($y1) + 1000}]]
        foreach layer_name {M1 M2 M3} {
            odb::dbGuide_create $net [$tech findLayer $layer_name] [$tech findLayer $layer_name] $rect 0
        }
        puts "ECO: $name had no guides and got them over its pins"
    }
}

puts "ECO: global route of the touched nets done after [expr {[clock seconds] - $start}] s"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/eco_metal_drc.rpt -drc_report_iter_step 10 -verbose 1

set open 0
foreach name $rerouted {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getWire] eq "NULL" && $pins > 1} {
        puts "ECO: net $name has no wire after routing"
        incr open
    }
}
if {$open} {
    error "ECO: $open touched nets have no wire after routing"
}
write_db $build_dir/5_2_eco_routed.odb
write_def $build_dir/5_2_eco_routed.def

puts "ECO: [llength $rerouted] touched nets routed in [expr {[clock seconds] - $start}] s"
