# =============================================================================
# flat_timing.tcl    Flat timing of every top-level bus across both levels
# =============================================================================

set check "FLAT TIMING"
source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(MODE)

# =============================================================================
# Constraints
# =============================================================================

# The SDC refers the port budgets to the register nearest the mean clock
# arrival of the session's registers (at_mean_arrival) once the tree is
# built; placed levels keep ideal clocks. In the top's sign-off the
# partitions are timing views, so that mean is over the top's own
# registers. Here the partitions' registers are in the session too, and
# being clocked later they would move the reference of every port budget
# (run R13: 505.6 ps against the top's own mean, and axi_arready -1.9 ps
# at SS). The flat session therefore reads the same SDC with the reference
# chosen the same way over the top's own registers: the clock pins of the
# top's flops, midway between early and late arrival, and the register
# nearest their mean.
source [file join [file dirname [info script]] .. flow corners.tcl]
proc top_reference {clock} {
    if {!$::clock_tree_built} {
        return [list -clock $clock]
    }
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set name [get_full_name $pin]
        if {[string first / [get_full_name [get_cells -of_objects $pin]]] >= 0} {
            continue
        }
        # One corner is loaded, under the session's default name
        set found [clock_arrivals $pin]
        if {[dict size $found] != 1} {
            fail "clock arrival of $name at [dict size $found] corners, expected one"
            finish
        }
        set sides [lindex $found 1]
        if {[dict size $sides] == 2} {
            dict set arrivals $name [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
        }
    }
    if {![dict size $arrivals]} {
        fail "no register of the top is clocked by $clock"
        finish
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set best ""
    foreach name [lsort [dict keys $arrivals]] {
        set off [expr {abs([dict get $arrivals $name] - $mean)}]
        if {$best eq "" || $off < $best_off} {
            set best $name
            set best_off $off
        }
    }
    puts [format "port reference of %s: %s, %.1f ps, mean of %d top registers %.1f ps" \
        $clock $best [dict get $arrivals $best] [llength $values] $mean]
    return [list -clock $clock -reference_pin [get_pins $best]]
}

set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
set sdc_in [open $::env(FLAT_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set references [regsub -all {\[at_mean_arrival (\w+)\]} $sdc_text {[top_reference \1]} sdc_text]
if {$references == 0} {
    fail "no at_mean_arrival in $::env(FLAT_SDC)"
    finish
}
set flat_sdc $out_dir/flat_$run_name.sdc
set sdc_out [open $flat_sdc w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc $flat_sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The SRAMs have only a typical view, so they take twice the derate, as in
# the bank's own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Slew limits in ps. The partitions' timing views allow 250 ps at an input
# pin, the cells' 320 ps less 70 ps for the wire to the first gate.
set cell_slew_limit 320.0
set pin_slew_limit  250.0

# =============================================================================
# Buses
# =============================================================================

# A bus of partition pins is timed through those pins. A bus inside the top
# is timed from its launch to its capture registers.
set buses {
    requests                         {pins {u_arb/req_valid* u_arb/req_data*}}
    credits                          {pins {u_arb/credit*}}
    {progress north run}             {from {prog_station_*_reg}
                                      to   {prog_transport_*_reg}}
    {progress to the arbiter}        {pins {u_arb/prog_valid* u_arb/prog_data*}}
    {configuration and release}      {pins {u_arb/cfg_margin* u_arb/cfg_chroma_vsub u_arb/rel_start
                                            u_arb/rel_start_slot*}}
    {initialization and release end} {pins {u_arb/init_done u_arb/rel_done}}
    {address configuration}          {from {slot_base*_reg plane_offset*_reg pitch*_reg}
                                      to   {u_axi_master.lookup_base_q*_reg u_axi_master.lookup_offset_q*_reg
                                            u_axi_master.tree_sum_q*_reg u_axi_master.tree_carry_q*_reg}}
    {error report}                   {from {fill_valid*_reg fill_err_reg fill_entry*_reg
                                            u_axi_master.line_table_q*_reg}
                                      to   {u_config.fill_error_q_reg u_config.error_line_q*_reg}}
    {grants and release state}       {pins {u_arb/gnt_* u_arb/rel_active u_arb/rel_slot*
                                            u_bank*/gnt_* u_bank*/rel_active u_bank*/rel_slot*}}
    {replays and ready}              {pins {u_arb/rpl_* u_arb/bank_ready* u_bank*/rpl_* u_bank*/ready}}
    {tag clear and release status}   {pins {u_arb/bank_init_done* u_arb/bank_rel_busy*
                                            u_bank*/init_done u_bank*/rel_busy}}
}

# One row per lane and bank, because one abstract serves every position
foreach lane {w0 w1 e2 e3} {
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        lappend buses "lane [string toupper $lane] $bank" [list pins [list $bank/lane_${lane}_in* $bank/lane_${lane}_out*]]
    }
}

# The top's AXI read master against the port budgets of the constraints:
# from the input ports (axi_rlast among them since release 3.1, read by the
# error register fill_err_reg) and to the output ports
lappend buses \
    {AXI inputs}        {in_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}} \
    {AXI outputs}       {out_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst*
                                    axi_rready}}

lappend buses \
    misses              {pins {u_bank*/miss_valid u_bank*/miss_entry* u_bank*/miss_line*}} \
    {miss ready}        {pins {u_bank*/miss_ready}} \
    fill                {pins {u_bank*/fill_*}} \
    {partition reset}   {pins {u_arb/rst_n u_bank*/rst_n}} \
    scan                {pins {u_arb/scan_* u_bank*/scan_*}}

# =============================================================================
# Helpers
# =============================================================================

set partitions [dict keys $instances]

# Partition instance of a leaf pin, or top
proc level_of {pin_name} {
    set first [lindex [split $pin_name /] 0]
    if {$first in $::partitions && [string first / $pin_name] > 0} {
        return $first
    }
    return top
}

# Buffers and inverters of the top carry a bus on to its receivers
set repeater_cells {}
proc is_repeater {instance} {
    set cell [get_property $instance ref_name]
    if {![dict exists $::repeater_cells $cell]} {
        set library_cell [get_lib_cells -of_objects $instance]
        dict set ::repeater_cells $cell [expr {[get_property $library_cell is_buffer]
                                                || [get_property $library_cell is_inverter]}]
    }
    return [dict get $::repeater_cells $cell]
}

proc worst_slack {arguments delay} {
    set worst ""
    foreach path [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set ::worst_path [list [get_full_name [get_property $path startpoint]] \
                                  [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

proc in_ns {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.4f [expr {$value / 1000.0}]]
}

# =============================================================================
# Electrical violations
# =============================================================================

# Slew, capacitance and fanout violators, by pin
report_check_types -max_slew -max_capacitance -max_fanout -violators -verbose \
    > $out_dir/electrical_$run_name.rpt
set electrical_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                            + [sta::max_fanout_violation_count]}]
set violator_pins {}
set handle [open $out_dir/electrical_$run_name.rpt]
set pin_name ""
while {[gets $handle line] >= 0} {
    if {[regexp {^Pin (\S+)( [\^v])?$} $line -> pin_name]} {
        continue
    } elseif {[regexp {^Slack\s+-?[0-9.]+ \(VIOLATED\)$} $line]} {
        dict set violator_pins $pin_name 1
    } elseif {![regexp {^(|-+|max (slew|capacitance|fanout)|(max |)(slew|capacitance|fanout)\s+-?[0-9.]+)$} [string trim $line]]} {
        fail "unparsed line in $out_dir/electrical_$run_name.rpt: $line"
        break
    }
}
close $handle

# =============================================================================
# Bus timing
# =============================================================================

set table [open $out_dir/flat_$run_name.txt w]
set over_limit [open $out_dir/slew_$run_name.rpt w]
set path_list [open $out_dir/paths_$run_name.rpt w]

proc row {args} {
    set line [format "%-31s %5s %9s %9s %12s %12s %10s" {*}$args]
    puts $line
    puts $::table $line
}

set title "flat timing, mode $mode, corner $corner ($tag), clocks $::env(CLOCKS)"
puts $title
puts ""
puts $table $title
puts $table ""
row bus pins "setup ns" "hold ns" "pin slew ns" "top slew ns" violations
puts $over_limit [format "%-31s %-32s %-48s %8s %8s" bus "partition pin" receiver "slew ps" "limit ps"]
puts $path_list [format "%-31s %-6s %10s  %s" bus check "slack ns" "startpoint -> endpoint"]

set bus_failures 0
foreach {bus definition} $buses {

    # Pins and paths
    set pins {}
    set capture_pins {}
    set port_nets {}
    set ports {}
    if {[dict exists $definition in_ports] || [dict exists $definition out_ports]} {
        set direction [expr {[dict exists $definition in_ports] ? "in_ports" : "out_ports"}]
        set ports [get_ports -quiet [dict get $definition $direction]]
        if {[llength $ports] == 0} {
            fail "no ports for bus $bus"
            continue
        }
        set timing [list [expr {$direction eq "in_ports" ? "-from" : "-to"}] $ports]
        # The top's net of a port bears the port's name (get_nets takes no
        # port in -of_objects)
        foreach port $ports {
            set net [get_nets -quiet [get_full_name $port]]
            if {$net eq ""} {
                fail "no net for port [get_full_name $port] of bus $bus"
                continue
            }
            lappend port_nets [list $direction $net]
        }
    } elseif {[dict exists $definition pins]} {
        set pins [get_pins -quiet [dict get $definition pins]]
        set timing [list -through $pins]
    } else {
        set from [get_cells -quiet [dict get $definition from]]
        set to   [get_cells -quiet [dict get $definition to]]
        set timing [list -from $from -to $to]
        foreach cell $to {
            lappend capture_pins {*}[get_pins -quiet [get_full_name $cell]/D]
        }
        if {[llength $from] == 0} {
            fail "no launch registers for bus $bus"
            continue
        }
    }
    if {[llength $pins] + [llength $capture_pins] + [llength $ports] == 0} {
        fail "no pins for bus $bus"
        continue
    }

    set worst_path {}
    set setup [worst_slack $timing max]
    puts $path_list [format "%-31s %-6s %10s  %s" $bus setup [in_ns $setup] [join $worst_path " -> "]]
    set worst_path {}
    set hold [worst_slack $timing min]
    puts $path_list [format "%-31s %-6s %10s  %s" $bus hold [in_ns $hold] [join $worst_path " -> "]]

    # Nets of the bus. From a partition input pin the top's repeaters are
    # followed back to the launching cell, from an output pin forward to the
    # capturing cells. The first gates behind an input pin are its receivers.
    set nets {}
    set receivers {}
    set backward {}
    set forward {}
    foreach pin $pins {
        set pin_name [get_full_name $pin]
        set partition [lindex [split $pin_name /] 0]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend backward $net
            foreach load [sta::net_load_pins $net] {
                if {[level_of [get_full_name $load]] eq $partition} {
                    lappend receivers [list $pin_name $load $::pin_slew_limit]
                }
            }
        } else {
            lappend forward $net
        }
    }
    foreach pin $capture_pins {
        lappend receivers [list - $pin $::cell_slew_limit]
        lappend nets [get_nets -quiet -of_objects $pin]
    }
    # From an input port forward through the top's repeaters, from an output
    # port back to its driver
    foreach item $port_nets {
        lassign $item direction net
        if {$direction eq "in_ports"} {
            lappend forward $net
        } else {
            lappend backward $net
        }
    }

    while {[llength $backward]} {
        set net [lindex $backward 0]
        set backward [lrange $backward 1 end]
        lappend nets $net
        foreach driver [sta::net_driver_pins $net] {
            if {[level_of [get_full_name $driver]] ne "top" || [get_ports -quiet [get_full_name $driver]] ne ""} {
                continue
            }
            set instance [get_cells -of_objects $driver]
            if {[is_repeater $instance]} {
                lappend backward [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == input"]]
            }
        }
    }
    set visited {}
    while {[llength $forward]} {
        set net [lindex $forward 0]
        set forward [lrange $forward 1 end]
        set key [get_full_name $net]
        if {[dict exists $visited $key]} {
            continue
        }
        dict set visited $key 1
        lappend nets $net
        foreach load [sta::net_load_pins $net] {
            if {[level_of [get_full_name $load]] ne "top" || [get_ports -quiet [get_full_name $load]] ne ""} {
                continue
            }
            set instance [get_cells -of_objects $load]
            if {[is_repeater $instance]} {
                lappend forward [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
            }
        }
    }

    # Every top-level load of those nets is a receiver too
    set bus_pins {}
    foreach net $nets {
        foreach driver [sta::net_driver_pins $net] {
            dict set bus_pins [get_full_name $driver] 1
        }
        foreach load [sta::net_load_pins $net] {
            set load_name [get_full_name $load]
            dict set bus_pins $load_name 1
            if {[level_of $load_name] eq "top"} {
                lappend receivers [list - $load $::cell_slew_limit]
            }
        }
    }

    # Worst slew at the partition input pins and at the top's receivers
    set pin_slew ""
    set top_slew ""
    set violators {}
    foreach receiver $receivers {
        lassign $receiver partition_pin load limit
        set load_name [get_full_name $load]
        set slew [get_property $load slew_max]
        if {$partition_pin ne "-"} {
            if {$pin_slew eq "" || $slew > $pin_slew} {
                set pin_slew $slew
            }
        } elseif {$top_slew eq "" || $slew > $top_slew} {
            set top_slew $slew
        }
        if {$slew > $limit && ![dict exists $violators $load_name]} {
            dict set violators $load_name 1
            puts $over_limit [format "%-31s %-32s %-48s %8.1f %8.1f" $bus $partition_pin $load_name $slew $limit]
        }
    }
    foreach pin_name [dict keys $bus_pins] {
        if {[dict exists $violator_pins $pin_name]} {
            dict set violators $pin_name 1
        }
    }
    set violations [dict size $violators]

    row $bus [llength [concat $pins $capture_pins $ports]] [in_ns $setup] [in_ns $hold] [in_ns $pin_slew] \
        [in_ns $top_slew] $violations

    # Verdict
    set before $failures
    if {$setup eq "" || $hold eq ""} {
        fail "bus $bus has no constrained path"
    } else {
        if {$setup < 0} {
            fail "bus $bus setup slack [in_ns $setup] ns"
        }
        if {$hold < 0} {
            fail "bus $bus hold slack [in_ns $hold] ns"
        }
    }
    if {$pin_slew ne "" && $pin_slew > $pin_slew_limit} {
        fail "bus $bus slew [in_ns $pin_slew] ns at a partition input pin, limit [in_ns $pin_slew_limit] ns"
    }
    if {$top_slew ne "" && $top_slew > $cell_slew_limit} {
        fail "bus $bus slew [in_ns $top_slew] ns at a top cell, limit [in_ns $cell_slew_limit] ns"
    }
    if {$violations} {
        fail "bus $bus violations $violations (slew, capacitance or fanout)"
    }
    if {$failures > $before} {
        incr bus_failures
    }
}

# =============================================================================
# Whole design
# =============================================================================

set setup [worst_slack {} max]
set hold  [worst_slack {} min]
row "all paths" "" [in_ns $setup] [in_ns $hold] "" "" $electrical_count
if {$setup < 0 || $hold < 0} {
    fail "worst flat slack setup [in_ns $setup] ns, hold [in_ns $hold] ns"
}
if {$electrical_count} {
    fail "$electrical_count slew, capacitance or fanout violations, see $out_dir/electrical_$run_name.rpt"
}
puts $table ""
puts $table "pin slew: first gates behind the partition input pins, limit [in_ns $pin_slew_limit] ns"
puts $table "top slew: top cells and ports on the bus nets, limit [in_ns $cell_slew_limit] ns"
puts $table "buses failing: $bus_failures of [expr {[llength $buses] / 2}]"
close $table
close $over_limit
close $path_list

report_checks -path_delay max -group_path_count 3 > $out_dir/setup_$run_name.rpt
report_checks -path_delay min -group_path_count 3 > $out_dir/hold_$run_name.rpt
finish
