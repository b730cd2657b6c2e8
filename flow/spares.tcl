# =============================================================================
# spares.tcl    Spare cell groups for metal-only ECOs
# =============================================================================

# Each group holds the gates that the level's own logic uses most, two
# scan flip-flops and a multiplexer (AO22). Every input is tied low by a
# tie cell of the group that serves three spares, so that a reconnected
# spare frees one short tie net. No output is connected.
set spare_groups {
    mcc_bank {AO21x1 AO21x1 NOR2x1 NOR2x1 SDFHx1 SDFHx1 INVx1 BUFx2
              NAND2x1 OAI22x1 OAI21x1 AO22x1}
    mcc_arb  {AO21x1 AO21x1 NOR2x1 NOR2x1 SDFHx1 SDFHx1 OA21x2 INVx1
              BUFx2 NAND2x1 AOI21x1 AO22x1}
    mcc_top  {SDFHx1 SDFHx1 INVx1 INVx1 AO21x1 AO21x1 BUFx2 NOR2x1
              OA21x2 NAND2x1 AO32x1 AO22x1}
}
# Share of the logic cells, set for the reach of the specification with
# margin in the final layout (farthest logic cell, x plus y): in release
# 2.0, 1.5% gave the bank 20.6 um and the arbiter 14.4 um against 22 um,
# so the bank takes 2% (17.1 um on the same placement). The top's groups
# cover its free area (spares_top.tcl): 2% left free points 44 um from a
# centre against 52 um, 3% 36 um.
set spare_share      {mcc_bank 0.02 mcc_arb 0.015 mcc_top 0.03}
set spares_per_tie   3
set spare_tie_master TIELOx1_ASAP7_75t_R

# Logic cells: every standard cell but taps, fill and earlier spares
proc spare_logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getType] ne "CORE"} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $cells
}

# Group centres by k-means over the logic cells. The first centres are
# drawn farthest-first from the cell nearest the mean, so that sparse
# corners of the logic get a group too; each centre then moves onto its
# nearest logic cell, which lies in a row that the logic uses.
proc spare_centres {cells count} {
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        lassign $cell x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $cells]}]
    set mean_y [expr {$sum_y / [llength $cells]}]

    set first [spare_nearest $cells $mean_x $mean_y]
    set centres [list [lindex $cells $first]]
    set reach {}
    foreach cell $cells {
        lassign $cell x y
        lassign [lindex $centres 0] cx cy
        lappend reach [expr {hypot($x - $cx, $y - $cy)}]
    }
    while {[llength $centres] < $count} {
        set far 0
        set far_index 0
        set index 0
        foreach distance $reach {
            if {$distance > $far} {
                set far $distance
                set far_index $index
            }
            incr index
        }
        set centre [lindex $cells $far_index]
        lappend centres $centre
        lassign $centre cx cy
        set updated {}
        foreach cell $cells distance $reach {
            lassign $cell x y
            set new [expr {hypot($x - $cx, $y - $cy)}]
            lappend updated [expr {min($distance, $new)}]
        }
        set reach $updated
    }

    for {set round 0} {$round < 8} {incr round} {
        set sums {}
        foreach centre $centres {
            lappend sums {0.0 0.0 0}
        }
        foreach cell $cells {
            lassign $cell x y
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $index
                }
                incr index
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved {}
        foreach centre $centres sum $sums {
            lassign $sum sx sy n
            if {$n == 0} {
                lappend moved $centre
            } else {
                lappend moved [list [expr {$sx / $n}] [expr {$sy / $n}]]
            }
        }
        set centres $moved
    }

    set snapped {}
    foreach centre $centres {
        lassign $centre cx cy
        lappend snapped [lindex $cells [spare_nearest $cells $cx $cy]]
    }
    return $snapped
}

proc spare_nearest {cells x y} {
    set best 0
    set best_distance Inf
    set index 0
    foreach cell $cells {
        lassign $cell cx cy
        set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    return $best
}

proc spare_connect_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
        }
    }
}

# Groups are stacked three rows high beside their centre, and the
# legalizer that follows spreads them into free sites
proc insert_spares {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set step_x [expr {[$block micronsToDbu 0.5]}]

    set kinds [dict get $::spare_groups $::level]
    set cells [spare_logic_cells $block]
    set count [expr {max(1, round([dict get $::spare_share $::level] * [llength $cells] / [llength $kinds]))}]
    set centres [spare_centres $cells $count]

    set tie_master [$db findMaster $::spare_tie_master]
    set created  {}
    set tie_nets {}
    set group 0
    foreach centre $centres {
        lassign $centre cx cy
        set members {}
        set index 0
        foreach kind $kinds {
            set master [$db findMaster ${kind}_ASAP7_75t_R]
            if {$master eq "NULL"} {
                error "spare master ${kind}_ASAP7_75t_R not found"
            }
            set inst [odb::dbInst_create $block $master spare_g${group}_$index]
            lappend members $inst
            incr index
        }

        set ties {}
        set tie_index 0
        for {set first 0} {$first < [llength $members]} {incr first $::spares_per_tie} {
            set tie [odb::dbInst_create $block $tie_master spare_g${group}_tie$tie_index]
            set net [odb::dbNet_create $block spare_g${group}_lo$tie_index]
            foreach iterm [$tie getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                    $iterm connect $net
                }
            }
            foreach inst [lrange $members $first [expr {$first + $::spares_per_tie - 1}]] {
                spare_connect_inputs $inst $net
            }
            lappend tie_nets $net
            lappend ties $tie
            incr tie_index
        }

        set slot 0
        foreach inst [concat $members $ties] {
            set x [expr {int($cx) + ($slot / 3) * $step_x}]
            set y [expr {int($cy) + ($slot % 3 - 1) * $row_height}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend created $inst
            incr slot
        }
        incr group
    }

    # Supply pins first, since global_connect skips dont_touch cells.
    # Flip-flops stay free of dont_touch, which stops the tree builder.
    global_connect
    foreach inst $created {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    puts "spares: $count groups of [llength $kinds] cells for [llength $cells] logic cells"
    return $count
}

# Instance, master, role, group and origin of every spare and tie cell
proc write_spare_list {path} {
    set block [ord::get_db_block]
    set lines {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_g([0-9]+)_(tie)?[0-9]+$} $name -> group tie]} {
            continue
        }
        lassign [$inst getLocation] x y
        set role [expr {$tie eq "" ? "spare" : "tie"}]
        lappend lines [list $group $name [format "%s %s %s %d %.3f %.3f" $name \
            [[$inst getMaster] getName] $role $group [$block dbuToMicrons $x] [$block dbuToMicrons $y]]]
    }
    set out [open $path w]
    puts $out "# spare cells of $::level, written by flow/spares.tcl"
    puts $out "instance master role group x_um y_um"
    foreach line [lsort -integer -index 0 [lsort -dictionary -index 1 $lines]] {
        puts $out [lindex $line 2]
    }
    close $out
    return [llength $lines]
}
