# =============================================================================
# corners_top.tcl    Top corners and clock latency across both levels
# =============================================================================

# Setup is repaired at the slow corner and hold at the fast one, with each
# partition timed by its abstract's view of that corner
proc read_top_corner_views {} {
    define_corners slow fast
    foreach corner {slow fast} tag {SS FF} {
        foreach lib $::env(LIBS_$tag) {
            read_liberty -corner $corner $lib
        }
        foreach partition $::partition_levels {
            read_liberty -corner $corner $::build_root/$partition/${partition}_$corner.lib
        }
    }
}

# Internal latency of a partition from its clock pin, as {min mean max} in
# ps, from the report written beside its timing view
proc partition_latency {partition corner} {
    set file $::build_root/$partition/${partition}_${corner}_latency.rpt
    if {![file exists $file]} {
        error "no latency report $file beside the $corner view of $partition"
    }
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
        if {[lindex $line 1] eq "all"} {
            return [lrange $line 3 5]
        }
    }
    error "no sink row in $file"
}

# Clock arrival at a pin at one corner, midway between early and late, in ps
proc arrival_at {pin corner} {
    set arrivals [clock_arrivals $pin]
    if {![dict exists $arrivals $corner min] || ![dict exists $arrivals $corner max]} {
        error "no clock arrives at [get_full_name $pin] at $corner"
    }
    return [expr {([dict get $arrivals $corner min] + [dict get $arrivals $corner max]) / 2.0}]
}

# Clock pins of the top's own registers on one clock
proc top_register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock pins of the partition instances
proc partition_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/clk]
        }
    }
    return $pins
}

# Insertion delay of every sink across both levels. A partition's sinks
# are the top's arrival at its clock pin plus its internal latency.
proc report_levels {file title} {
    worst_slack -max
    worst_slack -min
    set report [open $file a]
    puts $report "# $title"
    puts $report [format "%-8s %-10s %6s %9s %8s %8s %8s %8s" \
        corner sinks count pin_ps min_ps mean_ps max_ps skew_ps]
    set clk_pins  [top_register_pins clk]
    set pclk_pins [top_register_pins pclk]
    foreach corner {slow fast} {
        set low  1e9
        set high -1e9
        foreach {label pins} [list clk $clk_pins pclk $pclk_pins] {
            set values [lmap pin $pins {arrival_at $pin $corner}]
            set min  [tcl::mathfunc::min {*}$values]
            set max  [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $report [format "%-8s %-10s %6d %9s %8.1f %8.1f %8.1f %8.1f" \
                $corner $label [llength $values] - $min $mean $max [expr {$max - $min}]]
            if {$label eq "clk"} {
                set low  [expr {min($low, $min)}]
                set high [expr {max($high, $max)}]
            }
        }
        foreach pin [partition_clock_pins] {
            set inst [get_name [get_cells -of_objects $pin]]
            set partition [get_property [get_cells $inst] ref_name]
            lassign [partition_latency $partition $corner] inner_min inner_mean inner_max
            set at [arrival_at $pin $corner]
            set min [expr {$at + $inner_min}]
            set max [expr {$at + $inner_max}]
            puts $report [format "%-8s %-10s %6s %9.1f %8.1f %8.1f %8.1f %8.1f" \
                $corner $inst - $at $min [expr {$at + $inner_mean}] $max [expr {$max - $min}]]
            set low  [expr {min($low, $min)}]
            set high [expr {max($high, $max)}]
        }
        puts $report [format "%-8s %-10s %6s %9s %8.1f %8s %8.1f %8.1f" \
            $corner "clk, both" - - $low - $high [expr {$high - $low}]]
    }
    close $report
}
