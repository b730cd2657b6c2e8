# =============================================================================
# floorplan.tcl    Die, macros, pins and rows of one level
# =============================================================================

source [file dirname [info script]]/common.tcl

read_physical_views
read_verilog $build_dir/synth.v
link_design $level

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Helpers
# =============================================================================

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc macro_instances {master_pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {
        string compare -nocase [$a getName] [$b getName]
    }}} $found]
}

# Area of the standard cells (blocks 0) or of the macros (blocks 1)
proc instance_area {blocks} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] == $blocks} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    return $area
}

# Snap up to a multiple of step
proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc make_outline {width height margin} {
    initialize_floorplan -site asap7sc7p5t \
        -die_area  [list 0 0 $width $height] \
        -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}

# Coordinates along an edge that a pin can take on one layer: every second
# track, clear of the strap pairs given as {width spacing pitch offset}.
# pdngen puts the offset at the centre of the first strap of a pair.
proc pin_slots {layer_name axis low high straps origin} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set pitch  [um [$layer getPitch]]
    set slots {}
    set index 0
    foreach track $tracks {
        set position [um $track]
        if {$position < $low || $position > $high || [incr index] % 2} {
            continue
        }
        if {[llength $straps]} {
            lassign $straps width spacing strap_pitch offset
            set phase [expr {fmod($position - $origin - $offset + $width / 2, $strap_pitch)}]
            if {$phase < 0} {
                set phase [expr {$phase + $strap_pitch}]
            }
            set clearance [expr {$pitch + [um [$layer getWidth]]}]
            set occupied  [expr {2 * $width + $spacing}]
            if {$phase > $strap_pitch - $clearance || $phase < $occupied + $clearance} {
                continue
            }
        }
        lappend slots [list $position $layer_name]
    }
    return $slots
}

# Spread an ordered pin list evenly over the slots of an edge
proc place_edge_pins {side pins slots} {
    set slots [lsort -real -index 0 $slots]
    set count [llength $pins]
    set room  [llength $slots]
    if {$count > $room} {
        error "$count pins for $room slots on the $side edge"
    }
    puts [format "pins on the %s edge: %d in %d slots" $side $count $room]
    set die    [$::block getDieArea]
    set width  [um [$die xMax]]
    set height [um [$die yMax]]
    for {set i 0} {$i < $count} {incr i} {
        set pick [expr {$count == 1 ? $room / 2 : int(round(double($i) * ($room - 1) / ($count - 1)))}]
        lassign [lindex $slots $pick] position layer
        switch $side {
            west  { set location [list 0.120 $position] }
            east  { set location [list [expr {$width - 0.120}] $position] }
            south { set location [list $position 0.120] }
            north { set location [list $position [expr {$height - 0.120}]] }
        }
        # A stub is as wide as the layer's wires. On M4 and M5 a wider one
        # falls outside the width table and counts as wide metal, with
        # 0.072 um of spacing, so a wire on the free track between two stubs
        # breaks the rule; on every second M4 track the first detailed route
        # of the bank stopped at 67 markers in the lane stubs.
        set wire [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
        set size [expr {$side in {west east} ? [list 0.240 $wire] : [list $wire 0.240]}]
        place_pin -pin_name [lindex $pins $i] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

proc bus_bits {pattern} {
    return [lsort -dictionary [lmap pin [get_ports $pattern] {get_name $pin}]]
}

# =============================================================================
# Level
# =============================================================================

source [file dirname [info script]]/floorplan_[string map {mcc_ {}} $level].tcl

# =============================================================================
# Rows and taps
# =============================================================================

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# =============================================================================
# Scan flops
# =============================================================================

source [file dirname [info script]]/scan_swap.tcl

# =============================================================================
# Record
# =============================================================================

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set record [open $build_dir/1_floorplan.json w]
puts $record [format {{"level": "%s", "die": [%.3f, %.3f], "core_area_um2": %.1f, "cell_area_um2": %.1f, "macro_area_um2": %.1f, "utilization": %.4f, "scan_flops": %d}} \
    $level [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]] $core_area \
    $synth_cell_area $macro_area [expr {($synth_cell_area + $macro_area) / $core_area}] $scan_flop_count]
close $record

write_db $build_dir/1_floorplan.odb
