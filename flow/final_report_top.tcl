# =============================================================================
# final_report_top.tcl    Top timing of a final database at one corner
# =============================================================================

# =============================================================================
# Inputs
# =============================================================================

set corner $::env(CORNER)
if {$corner ni {slow typical fast}} {
    error "CORNER is $corner, not slow, typical or fast"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

if {![info exists ::env(BUILD_DIR)]} {
    if {![info exists ::env(ODB)]} {
        error "no database: give BUILD_DIR, or ODB and SPEF"
    }
    set ::env(BUILD_DIR) [file dirname $::env(ODB)]
}
if {![info exists ::env(BUILD_ROOT)]} {
    set ::env(BUILD_ROOT) [file dirname [file normalize $::env(BUILD_DIR)]]
}
if {![info exists ::env(LEVEL)]} {
    set ::env(LEVEL) mcc_top
}
if {![info exists ::env(SDC_FILES)]} {
    set ::env(SDC_FILES) [file normalize [file dirname [info script]]/../constraints/mcc_top.$mode.sdc]
}

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set odb  [expr {[info exists ::env(ODB)]  ? $::env(ODB)  : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/final.spef"}]
foreach file [concat $odb $spef $::env(SDC_FILES)] {
    if {![file exists $file]} {
        error "input $file is missing"
    }
}

set start [clock seconds]

# =============================================================================
# Views of one corner
# =============================================================================

# One corner is loaded, and its parasitics are read before the constraints,
# because each port budget refers to the register nearest the mean clock
# arrival at the moment the SDC is read. finish_top.tcl loads the slow and
# fast corners and reads the constraints before any parasitics, so its
# budgets for clk refer to an early register and its hold at FF reads low.
read_db $odb
read_timing_views $corner
set_wire_estimates
read_spef $spef
sta::with_output_to_variable annotation {
    report_parasitic_annotation
}

set ::clock_tree_built 1
read_constraints

# =============================================================================
# Figures
# =============================================================================

proc in_ns {value} {
    return [format %.6f [expr {$value / 1000.0}]]
}

set partition_libs [lmap partition $partition_levels {
    file normalize $build_root/$partition/${partition}_$corner.lib
}]

# Each mode's section is appended, so that every mode can be timed in a
# session of its own into one report per corner
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/final_$corner.rpt"}]
set report [open $report_file a]
puts $report "# ============================================================================="
puts $report "# mode $mode, corner $corner"
puts $report "# ============================================================================="
puts $report [format "%-28s %s" database [file normalize $odb]]
puts $report [format "%-28s %s" parasitics [file normalize $spef]]
puts $report [format "%-28s %s" constraints [join $::env(SDC_FILES)]]
puts $report [format "%-28s %s" partition_views [join $partition_libs]]
foreach line [split [string trim $annotation] "\n"] {
    puts $report "# $line"
}
puts $report [format "%-28s %s" ${mode}_worst_setup_slack_ns [in_ns [worst_slack -max]]]
puts $report [format "%-28s %s" ${mode}_setup_tns_ns [in_ns [total_negative_slack -max]]]
puts $report [format "%-28s %d" ${mode}_setup_violations [sta::endpoint_violation_count max]]
puts $report [format "%-28s %s" ${mode}_worst_hold_slack_ns [in_ns [worst_slack -min]]]
puts $report [format "%-28s %s" ${mode}_hold_tns_ns [in_ns [total_negative_slack -min]]]
puts $report [format "%-28s %d" ${mode}_hold_violations [sta::endpoint_violation_count min]]
close $report

# =============================================================================
# Worst paths
# =============================================================================

set report [open $report_file a]
puts $report "# $mode worst setup paths"
close $report
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report_file

set report [open $report_file a]
puts $report "# $mode worst hold paths"
close $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_file

# =============================================================================
# Paths of a metal-only ECO
# =============================================================================

# CHANGED_PATHS names the paths that an ECO changed, as NAME {ARGUMENTS}
# pairs of find_timing_paths; each gets its worst setup and hold slack and
# its worst path in full. Release 3.1's are set in flow/final_report.mk.
if {[info exists ::env(CHANGED_PATHS)] && $::env(CHANGED_PATHS) ne ""} {
    set report [open $report_file a]
    puts $report "# $mode changed paths"
    close $report
    foreach {name arguments} $::env(CHANGED_PATHS) {
        set resolved {}
        foreach {option pattern} $arguments {
            set objects [get_ports -quiet $pattern]
            if {[llength $objects] == 0} {
                set objects [get_pins -quiet $pattern]
            }
            if {[llength $objects] == 0} {
                error "changed path $name: $pattern matches no port or pin"
            }
            lappend resolved $option $objects
        }
        foreach delay {max min} {
            set paths [find_timing_paths {*}$resolved -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                error "changed path $name has no $delay path in mode $mode"
            }
            set slack [get_property [lindex $paths 0] slack]
            set report [open $report_file a]
            puts $report [format "changed_path %-24s %-5s %s" $name [expr {$delay eq "max" ? "setup" : "hold"}] [in_ns $slack]]
            close $report
            report_checks {*}$resolved -path_delay $delay -format full_clock_expanded -fields {slew cap} \
                -digits 3 >> $report_file
        }
    }
}

set report [open $report_file a]
puts $report [format "%-28s %d" ${mode}_run_seconds [expr {[clock seconds] - $start}]]
puts $report "# end of mode $mode"
close $report
