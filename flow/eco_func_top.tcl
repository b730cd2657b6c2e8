# =============================================================================
# eco_func_top.tcl    Functional ECO of the top on the routed release database
# =============================================================================
#
# Reads the final database of the release (ECO_START) and the logic patch
# that scripts/eco_patch.py derived (ECO_PATCH), and:
#   1. adds the patch cells and their nets, and moves the changed register
#      pins to the patch;
#   2. removes the cells that then drive nothing (the old cone), with their
#      nets;
#   3. places each new cell in the free site nearest its pins: the filler
#      cells that cover that site are removed, every other cell stays where
#      it is, and the gap is filled again;
#   4. routes again only the nets whose pins changed (global route in
#      incremental mode, detailed route);
#   5. writes the database that the final stage reads (5_2_eco.odb) and the
#      list of what it added, removed, resized, moved and rerouted
#      (eco_changes.json), which scripts/eco_diff.py holds the result to.
# It stops with an error if a patch net can't be found or stays unrouted.

source [file dirname [info script]]/common.tcl
package require json

read_db $::env(ECO_START)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set start [clock seconds]

set handle [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle

# =============================================================================
# Helpers
# =============================================================================

# The database escapes the brackets of a flattened register's name
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the start database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# The net that a reference of the patch names
proc reference_net {reference} {
    if {[dict exists $reference net]} {
        set net [$::block findNet [dict get $reference net]]
    } elseif {[dict exists $reference port]} {
        set name [dict get $reference port]
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} {
            set bterm [$::block findBTerm "$name\[[dict get $reference index]\]"]
        }
        if {$bterm eq "NULL"} {
            error "ECO: no port $name"
        }
        set net [$bterm getNet]
    } else {
        set net [[find_iterm [find_inst [dict get $reference inst]] [dict get $reference pin]] getNet]
    }
    if {$net eq "NULL"} {
        error "ECO: reference $reference has no net"
    }
    return $net
}

proc is_signal {iterm} {
    set type [[$iterm getMTerm] getSigType]
    return [expr {$type ne "POWER" && $type ne "GROUND"}]
}

# Cells with signal pins that the patch may remove: standard cells that
# are neither registers nor clock gates nor blocks
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} {
        return 0
    }
    return [expr {![string match {*DFF*} [$master getName]] && ![string match {SDF*} [$master getName]] \
        && ![string match {ICG*} [$master getName]] && ![string match {DLL*} [$master getName]] \
        && ![string match {DHL*} [$master getName]]}]
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[is_signal $iterm] && [$iterm isInputSignal]} {
            incr loads
        }
    }
    incr loads [llength [$net getBTerms]]
    return $loads
}

# =============================================================================
# Start state
# =============================================================================

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# =============================================================================
# 1. Patch cells and register pins
# =============================================================================

set touched {}
set added {}
foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "ECO: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    lappend added [dict get $cell name]
    dict for {pin net_name} [dict get $cell output] {
        set net [odb::dbNet_create $block $net_name]
        [find_iterm $inst $pin] connect $net
        dict set touched $net_name 1
    }
}
foreach cell [dict get $patch cells] {
    set inst [find_inst [dict get $cell name]]
    dict for {pin reference} [dict get $cell inputs] {
        set net [reference_net $reference]
        [find_iterm $inst $pin] connect $net
        dict set touched [$net getName] 1
    }
}
set old_nets {}
foreach connection [dict get $patch connections] {
    set iterm [find_iterm [find_inst [dict get $connection inst]] [dict get $connection pin]]
    set old [$iterm getNet]
    set new [reference_net [dict get $connection to]]
    $iterm disconnect
    $iterm connect $new
    dict set touched [$new getName] 1
    if {$old ne "NULL"} {
        lappend old_nets $old
        dict set touched [$old getName] 1
    }
    puts "ECO: [dict get $connection inst]/[dict get $connection pin] moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$new getName]"
}

# =============================================================================
# 2. The old cone
# =============================================================================

set removed {}
set removed_nets {}
set work $old_nets
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[net_loads $net] > 0} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[is_signal $iterm] && [$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        if {![removable $inst]} {
            continue
        }
        # every output of the cell must be unloaded
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[is_signal $iterm] && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" \
                && [net_loads [$iterm getNet]] > 0} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[is_signal $iterm] && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        puts "ECO: removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
        odb::dbInst_destroy $inst
        foreach input $inputs {
            dict set touched [$input getName] 1
            lappend work $input
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed_nets [$net getName]
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# =============================================================================
# 3. Placement in free sites
# =============================================================================

# Filler cells, read once: name -> {xMin xMax yMin}. Spans of abutting
# fillers are formed, by row, only near the cell being placed.
set ::fillers [dict create]
foreach inst [$block getInsts] {
    if {[string match {FILLER*} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict set ::fillers [$inst getName] [list [$box xMin] [$box xMax] [$box yMin]]
    }
}

proc filler_spans {ax ay reach} {
    set by_row {}
    dict for {name box} $::fillers {
        lassign $box x0 x1 y
        if {abs($x0 - $ax) > $reach || abs($y - $ay) > $reach} {
            continue
        }
        dict lappend by_row $y [list $x0 $x1 $name]
    }
    set spans {}
    dict for {y items} $by_row {
        set items [lsort -integer -index 0 $items]
        set current {}
        foreach item $items {
            lassign $item x0 x1 name
            if {[llength $current] && [lindex $current 1] == $x0} {
                lset current 1 $x1
                lset current 3 [concat [lindex $current 3] [list $name]]
            } else {
                if {[llength $current]} {
                    lappend spans [concat [list $y] $current]
                }
                set current [list $x0 $x1 $y [list $name]]
            }
        }
        if {[llength $current]} {
            lappend spans [concat [list $y] $current]
        }
    }
    return $spans
}

proc row_at {y} {
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return $row
        }
    }
    error "ECO: no row at y $y"
}

set removed_fillers {}
set placed {}
foreach name $added {
    set inst [find_inst $name]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    # anchor: mean of the drivers of its inputs and the loads of its
    # output, those placed so far
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![is_signal $iterm] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set input [$iterm isInputSignal]
        foreach other [[$iterm getNet] getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
                continue
            }
            if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} {
                continue
            }
            set box [$other_inst getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {!$count} {
        error "ECO: $name has no placed neighbour to place it by"
    }
    set ax [expr {$sx / $count}]
    set ay [expr {$sy / $count}]
    # nearest span of fillers in a row of the cell's height
    set best {}
    set best_cost 1e30
    # fillers within 20 um first, the whole die if none fits there
    set spans [filler_spans $ax $ay [expr {20 * $dbu}]]
    if {![llength $spans]} {
        set spans [filler_spans $ax $ay 1e12]
    }
    foreach span $spans {
        lassign $span y x0 x1 row_y names
        set row [row_at $y]
        if {[[$row getBBox] dy] != $height || $x1 - $x0 < $width} {
            continue
        }
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {max($x0, min($x1 - $width, int($ax - $width / 2.0)))}]
        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        if {$x + $width > $x1} {
            set x [expr {$origin + (($x1 - $width - $origin) / $site) * $site}]
        }
        if {$x < $x0} {
            continue
        }
        set cost [expr {abs($x + $width / 2.0 - $ax) + abs($y + $height / 2.0 - $ay)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y $row]
        }
    }
    if {![llength $best]} {
        error "ECO: no free sites for $name"
    }
    lassign $best x y row
    dict for {filler box} $::fillers {
        lassign $box x0 x1 y0
        if {$y0 == $y && $x1 > $x && $x0 < $x + $width} {
            lappend removed_fillers $filler
            odb::dbInst_destroy [$block findInst $filler]
            dict unset ::fillers $filler
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed [format "%s at (%.3f, %.3f), %.2f um from its pins' centre" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$best_cost / $dbu}]]
    puts "ECO: placed [lindex $placed end]"
}
global_connect

# The gaps that the removed fillers leave beside the new cells are filled
# again, with the final stage's fillers
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# =============================================================================
# 4. Routing of the touched nets
# =============================================================================

set rerouted {}
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[is_signal $iterm]} {
            set saved [$iterm getNet]
            $iterm disconnect
            $iterm connect $saved
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
global_route -end_incremental

# A net between two new cells can leave the incremental router without
# guides; it then gets guides on M1 to M3 over its pins, widened by 1 um
set tech [ord::get_db_tech]
foreach name $rerouted {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] || [llength [$net getITerms]] < 2} {
        continue
    }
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

detailed_route -output_drc $build_dir/eco_func_drc.rpt -drc_report_iter_step 10 -verbose 1

set open 0
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "ECO: net $name has no wire after routing"
        incr open
    }
}
if {$open} {
    error "ECO: $open touched nets have no wire after routing"
}
set violations 0
if {[file exists $build_dir/eco_func_drc.rpt]} {
    set drc [open $build_dir/eco_func_drc.rpt]
    foreach line [split [read $drc] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $drc
}

# =============================================================================
# 5. Result
# =============================================================================

# filler_placement may give a new filler the name of a removed one; such a
# name counts as a filler removed and a filler added
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [lsearch -exact $removed_fillers $name] >= 0} {
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
set new_fillers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {(![dict exists $start_cells $name] || [lsearch -exact $removed_fillers $name] >= 0) \
        && [lsearch -exact $added $name] < 0} {
        lappend new_fillers $name
    }
}

proc json_list {items} {
    return "\[[join [lmap item $items {format {"%s"} [string map {\\ \\\\ \" \\\"} $item]}] {, }]\]"
}
set out [open $build_dir/eco_changes.json w]
puts $out "\{"
puts $out "  \"added\": [json_list $added],"
puts $out "  \"removed\": [json_list $removed],"
puts $out "  \"removed_fillers\": [json_list $removed_fillers],"
puts $out "  \"added_fillers\": [json_list $new_fillers],"
puts $out "  \"resized\": [json_list $resized],"
puts $out "  \"moved\": [json_list $moved],"
puts $out "  \"rerouted\": [json_list $rerouted],"
puts $out "  \"removed_nets\": [json_list $removed_nets],"
puts $out "  \"router_violations\": $violations"
puts $out "\}"
close $out

set report [open $build_dir/eco_func.rpt w]
puts $report [format "%-24s %d" cells_added [llength $added]]
puts $report [format "%-24s %d" cells_removed [llength $removed]]
puts $report [format "%-24s %d" fillers_removed [llength $removed_fillers]]
puts $report [format "%-24s %d" fillers_added [llength $new_fillers]]
puts $report [format "%-24s %d" cells_resized [llength $resized]]
puts $report [format "%-24s %d" cells_moved [llength $moved]]
puts $report [format "%-24s %d" nets_rerouted [llength $rerouted]]
puts $report [format "%-24s %d" nets_removed [llength $removed_nets]]
puts $report [format "%-24s %d" router_violations $violations]
foreach line $placed {
    puts $report "placed $line"
}
foreach name $removed {
    puts $report "removed $name"
}
foreach name $rerouted {
    puts $report "rerouted $name"
}
puts $report [format "%-24s %d" run_seconds [expr {[clock seconds] - $start}]]
close $report

if {[llength $moved] || [llength $resized]} {
    error "ECO: start cells moved ([llength $moved]) or resized ([llength $resized]): [lrange [concat $moved $resized] 0 9]"
}
if {$violations} {
    error "ECO: the detailed router left $violations violations, see $build_dir/eco_func_drc.rpt"
}
write_db $build_dir/5_2_eco.odb
