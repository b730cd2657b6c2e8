# =============================================================================
# spares_top.tcl    Spare group centres of the top, spread over its free area
# =============================================================================

# Sourced after spares.tcl at the top, in place of its spare_centres.
#
# In a partition the logic fills the core, and groups centred by k-means
# over the placed logic cells reach every later cell. The top's logic lies
# in the strips, channels and edge margins, and the clock tree, the timing
# ECO and wire repair add buffers there after the spares are placed, in
# places where the placement had no logic (release 2.0's final layout had a
# repair buffer in the centre channel 59.8 um from the nearest group, 42.7 um
# at placement). Every cell that the layout can ever hold stands on a row
# outside the partitions and their halos, so the centres here cover that
# free area itself: a grid of points over it, and centres drawn
# farthest-first over the grid, which bounds the distance of every free
# point, and so of every later cell, to its nearest centre. Distances are
# in x plus y, as a wire to the group is routed and as the spare check
# measures them.

set spare_area_pitch 4.0
set spare_area_halo  1.080

# Grid points of the core that lie outside every partition and its halo,
# in database units
proc spare_area_points {block} {
    set core  [$block getCoreArea]
    set pitch [$block micronsToDbu $::spare_area_pitch]
    set halo  [$block micronsToDbu $::spare_area_halo]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set points {}
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
            set free 1
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# Centres farthest-first over the free points, from the point nearest the
# logic's mean; the logic cells give only that first point
proc spare_centres {cells count} {
    set block  [ord::get_db_block]
    set points [spare_area_points $block]
    if {[llength $points] == 0} {
        error "spares: no free area outside the partitions"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        lassign $cell x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set first [spare_nearest $points [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    set centres [list [lindex $points $first]]
    lassign [lindex $centres 0] cx cy
    set reach {}
    foreach point $points {
        lassign $point x y
        lappend reach [expr {abs($x - $cx) + abs($y - $cy)}]
    }
    while {[llength $centres] < $count} {
        set far -1
        set far_index 0
        set index 0
        foreach distance $reach {
            if {$distance > $far} {
                set far $distance
                set far_index $index
            }
            incr index
        }
        set centre [lindex $points $far_index]
        lappend centres $centre
        lassign $centre cx cy
        set updated {}
        foreach point $points distance $reach {
            lassign $point x y
            lappend updated [expr {min($distance, abs($x - $cx) + abs($y - $cy))}]
        }
        set reach $updated
    }
    set far 0
    foreach distance $reach {
        set far [expr {max($far, $distance)}]
    }

    # Each round gives every centre's free points to it and moves the
    # centre onto the point of its share that lies nearest the share's
    # farthest point; the best round is kept
    set best $centres
    set best_far $far
    for {set round 0} {$round < 12} {incr round} {
        set shares [lrepeat [llength $centres] {}]
        foreach point $points {
            lassign $point x y
            set nearest 0
            set nearest_distance Inf
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $nearest_distance} {
                    set nearest_distance $distance
                    set nearest $index
                }
                incr index
            }
            lset shares $nearest [concat [lindex $shares $nearest] [list $point]]
        }
        set moved {}
        foreach centre $centres share $shares {
            set choice $centre
            set choice_far Inf
            foreach candidate $share {
                lassign $candidate cx cy
                set worst 0
                foreach point $share {
                    lassign $point x y
                    set worst [expr {max($worst, abs($x - $cx) + abs($y - $cy))}]
                    if {$worst >= $choice_far} {
                        break
                    }
                }
                if {$worst < $choice_far} {
                    set choice_far $worst
                    set choice $candidate
                }
            }
            lappend moved $choice
        }
        set centres $moved
        set far 0
        foreach point $points {
            lassign $point x y
            set nearest Inf
            foreach centre $centres {
                lassign $centre cx cy
                set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
            }
            set far [expr {max($far, $nearest)}]
        }
        if {$far < $best_far} {
            set best $centres
            set best_far $far
        }
    }
    set centres $best
    set far $best_far
    puts [format "spares: %d centres over %d free points, farthest free point %.1f um from a centre" \
        [llength $centres] [llength $points] [$block dbuToMicrons [expr {round($far)}]]]
    return $centres
}
