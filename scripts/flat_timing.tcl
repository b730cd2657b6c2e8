# =============================================================================
# flat_timing.tcl    Flat timing of the top with its partitions' netlists
# =============================================================================

set check "FLAT TIMING"
source [file join [file dirname [info script]] flat_design.tcl]

# =============================================================================
# Constraints
# =============================================================================

# The SDC references port budgets to the mean register arrival once the
# tree is built; placed levels keep ideal clocks.
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The SRAMs have only a typical view, so they take twice the derate, as in
# the bank's own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# =============================================================================
# Buses
# =============================================================================

# Each bus is the set of partition pins that its paths pass through
set buses {
    requests      {u_arb/req_valid* u_arb/req_data*}
    credits       {u_arb/credit*}
    progress      {u_arb/prog_valid* u_arb/prog_data*}
    grants        {u_arb/gnt_* u_bank*/gnt_* u_bank*/ready u_arb/bank_ready*}
    replays       {u_bank*/rpl_* u_arb/rpl_*}
    lanes         {u_bank*/lane_*}
    misses        {u_bank*/miss_*}
    fill          {u_bank*/fill_*}
    configuration {u_arb/cfg_* u_arb/rel_* u_bank*/rel_* u_arb/bank_rel_busy* u_arb/bank_init_done*
                   u_arb/init_done u_bank*/init_done}
    reset         {u_bank*/rst_n u_arb/rst_n}
    scan          {u_bank*/scan_* u_arb/scan_*}
}

proc worst_slack {pins delay} {
    set through [expr {[llength $pins] ? [list -through $pins] : {}}]
    set worst ""
    foreach path [find_timing_paths {*}$through -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Slew, capacitance and fanout violators, by the nets they sit on
report_check_types -max_slew -max_capacitance -max_fanout -violators -verbose \
    > $out_dir/electrical_$corner.rpt
set electrical_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                            + [sta::max_fanout_violation_count]}]
set violator_nets {}
set handle [open $out_dir/electrical_$corner.rpt]
set pin_nets {}
while {[gets $handle line] >= 0} {
    if {[regexp {^Pin (\S+)( [\^v])?$} $line -> pin_name]} {
        set pin_nets [nets_of $pin_name]
    } elseif {[regexp {^Slack\s+-?[0-9.]+ \(VIOLATED\)$} $line]} {
        foreach net $pin_nets {
            dict incr violator_nets [get_full_name $net]
        }
    } elseif {![regexp {^(|-+|max (slew|capacitance|fanout)|(max |)(slew|capacitance|fanout)\s+-?[0-9.]+)$} [string trim $line]]} {
        fail "unparsed line in $out_dir/electrical_$corner.rpt: $line"
        break
    }
}
close $handle

puts "flat timing at $corner ($tag), clocks $::env(CLOCKS)"
puts ""
puts [format "%-14s %6s %12s %12s %10s" "bus" "pins" "setup ns" "hold ns" "electrical"]

set bus_violations 0
foreach {bus patterns} $buses {
    set pins [get_pins -quiet $patterns]
    if {[llength $pins] == 0} {
        fail "no pins for bus $bus"
        continue
    }
    set setup [worst_slack $pins max]
    set hold  [worst_slack $pins min]

    # Nets on both sides of each partition pin
    set nets {}
    foreach pin $pins {
        foreach net [concat [nets_of [get_full_name $pin]] [get_nets -quiet [get_full_name $pin]]] {
            dict set nets [get_full_name $net] 1
        }
    }
    set violations 0
    foreach net [dict keys $nets] {
        if {[dict exists $violator_nets $net]} {
            incr violations [dict get $violator_nets $net]
        }
    }
    incr bus_violations $violations

    set columns {}
    foreach slack [list $setup $hold] {
        if {$slack eq ""} {
            lappend columns none
        } else {
            lappend columns [format %.4f [expr {$slack / 1000.0}]]
        }
    }
    puts [format "%-14s %6d %12s %12s %10d" $bus [llength $pins] {*}$columns $violations]
    if {$setup eq "" || $hold eq ""} {
        fail "bus $bus has no constrained path"
        continue
    }
    if {$setup < 0} {
        fail [format "bus %s setup slack %.4f ns" $bus [expr {$setup / 1000.0}]]
    }
    if {$hold < 0} {
        fail [format "bus %s hold slack %.4f ns" $bus [expr {$hold / 1000.0}]]
    }
    if {$violations} {
        fail "bus $bus has $violations slew, capacitance or fanout violations"
    }
}

# =============================================================================
# Whole design
# =============================================================================

set setup [worst_slack {} max]
set hold  [worst_slack {} min]
puts [format "%-14s %6s %12.4f %12.4f %10d" "all paths" "" [expr {$setup / 1000.0}] [expr {$hold / 1000.0}] $electrical_count]
if {$setup < 0 || $hold < 0} {
    fail [format "worst flat slack setup %.4f ns, hold %.4f ns" [expr {$setup / 1000.0}] [expr {$hold / 1000.0}]]
}
if {$electrical_count} {
    fail "$electrical_count slew, capacitance or fanout violations, see $out_dir/electrical_$corner.rpt"
}

report_checks -path_delay max -group_path_count 3 > $out_dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 3 > $out_dir/hold_$corner.rpt
finish
