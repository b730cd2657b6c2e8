# =============================================================================
# corners.tcl    Slow and fast corners for the back-end stages
# =============================================================================

# Setup is repaired at the slow corner and hold at the fast one. The SRAMs
# have only a typical view, which both corners read, and their derate is in
# the mode files.
proc read_corner_views {} {
    define_corners slow fast
    foreach corner {slow fast} tag {SS FF} {
        foreach lib [concat $::env(LIBS_$tag) $::env(RAM_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
}

# Port budgets count from the mean clock arrival at the registers, so the
# mode files are read again once the tree exists
proc read_constraints {} {
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
}

# Wire estimates of the platform, with clock nets on M5. The platform's
# clock value of 51 ohm/um is above even M2's 46, and the tree's trunks run
# on M5 at 19.
proc set_wire_estimates {} {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
}

# Early and late clock arrival at a pin, by corner, in ps
proc clock_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
                dict set found $corner $side [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    return $found
}

# Insertion delay of every register and SRAM clock pin at each corner, as
# min, mean, max and skew in ps, midway between early and late arrival
proc report_insertion {file title} {
    worst_slack -max
    worst_slack -min
    set latency {}
    foreach pin [get_pins -quiet {*/CLK */clk}] {
        set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "srams" : "registers"}]
        dict for {corner sides} [clock_arrivals $pin] {
            if {[dict size $sides] == 2} {
                set middle [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
                dict lappend latency "$corner $kind" $middle
                dict lappend latency "$corner all" $middle
            }
        }
    }
    set report [open $file a]
    puts $report "# $title"
    puts $report [format "%-8s %-10s %6s %8s %8s %8s %8s" corner sinks count min_ps mean_ps max_ps skew_ps]
    set corners [lsort -unique [lmap key [dict keys $latency] {lindex $key 0}]]
    foreach corner $corners {
        foreach kind {registers srams all} {
            if {![dict exists $latency "$corner $kind"]} {
                puts $report [format "%-8s %-10s %6d" $corner $kind 0]
                continue
            }
            set values [dict get $latency "$corner $kind"]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $report [format "%-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f" \
                $corner $kind [llength $values] $low $mean $high [expr {$high - $low}]]
        }
    }
    close $report
}
