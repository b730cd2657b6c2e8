# =============================================================================
# eco_top_session.tcl    One session of the top's timing ECO
# =============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set action $::env(ECO_ACTION)
set label  $::env(ECO_LABEL)
read_db $::env(ECO_DB_IN)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

proc report_line {key value} {
    set report [open $::build_dir/5_2_eco.rpt a]
    puts $report [format "%-40s %s" "${::label}_$key" $value]
    close $report
}

proc in_ns {value} {
    return [format %.4f [expr {$value / 1000.0}]]
}

# =============================================================================
# Timing views
# =============================================================================

# Only the corners of the session are loaded, so that the port budgets
# refer to the register that sign-off chooses when it times that corner.
# A partition's timing view serves max analysis and its hold view min
# analysis (flow/hold_view.tcl): the timing view's arcs carry the longest
# path, late-derated, and the top read hold at u_bank0's lanes 20.4 ps
# above hold at FF in run R31 where flat timing read 12.4 ps short.
proc load_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get {slow SS typical TT fast FF} $corner]
        foreach lib $::env(LIBS_$tag) {
            read_liberty -corner $corner $lib
        }
        foreach partition $::partition_levels {
            read_liberty -corner $corner -max $::build_root/$partition/${partition}_$corner.lib
            read_liberty -corner $corner -min $::build_root/$partition/${partition}_${corner}_hold.lib
        }
    }
    set ::clock_tree_built 1
    read_constraints
    set_wire_estimates
    set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}

proc electrical_count {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Pins over their slew limit, from the timer's own report
proc slew_violating_pins {} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return $pins
}

# A buffer halfway along the routed path of each pin over its slew limit
# in the extracted timing, ahead of repair_design. repair_design places its
# buffers by the Steiner tree of a net: for wire11908/A of run R13, whose
# net the router took 214 um around u_bank1 on M2 and M3, it put a BUFx2
# over u_bank1, which the legalizer would have moved back beside the
# driver. Here the buffer goes to the middle of the net's route guides,
# walked from the driver, and the legalizer moves it to the nearest free
# site.
# The timer lists drivers and loads; a driver's own miss is left to
# repair_design, and the violating loads of one net share one buffer.
proc buffer_slew_misses {cell} {
    set block [ord::get_db_block]
    set inserted 0
    set loads {}
    foreach name [slew_violating_pins] {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net_name pins} $loads {
        set net [get_nets $net_name]
        set name [get_full_name [lindex $pins 0]]
        set db_net [$block findNet $net_name]
        set boxes {}
        foreach guide [$db_net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] < 2} {
                continue
            }
            set box [$guide getBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {![llength $boxes]} {
            error "slew miss at $name: its net [get_full_name $net] has no route guides"
        }
        set total 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set total [expr {$total + max($x1 - $x0, $y1 - $y0)}]
        }
        set walked 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set length [expr {max($x1 - $x0, $y1 - $y0)}]
            if {$walked + $length >= $total / 2.0} {
                set part [expr {($total / 2.0 - $walked) / double($length)}]
                if {$x1 - $x0 >= $y1 - $y0} {
                    set x [expr {$x0 + $part * ($x1 - $x0)}]
                    set y [expr {($y0 + $y1) / 2.0}]
                } else {
                    set x [expr {($x0 + $x1) / 2.0}]
                    set y [expr {$y0 + $part * ($y1 - $y0)}]
                }
                break
            }
            set walked [expr {$walked + $length}]
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set x [expr {$x / $dbu}]
        set y [expr {$y / $dbu}]
        puts "slew miss at $name ([llength $pins] of the net's loads): [format %.1f [expr {$total / double($dbu)}]] um of guides, buffer at ($x, $y)"
        insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
            -buffer_name slew_buffer_${::label}_$inserted -net_name slew_net_${::label}_$inserted
        incr inserted
    }
    return $inserted
}

# Nets whose driver's setup slack is below the guard (ps) at the loaded
# corner: every driver pin of the top and every input port
proc write_setup_guard {file guard} {
    set nets {}
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
        lappend nets [list $pin [get_nets -quiet -of_objects $pin]]
    }
    foreach port [get_ports -filter "direction == input"] {
        lappend nets [list $port [get_nets -quiet [get_full_name $port]]]
    }
    set handle [open $file w]
    set count 0
    foreach pair $nets {
        lassign $pair driver net
        set slack [get_property $driver slack_max]
        if {$net eq "" || ![string is double -strict $slack] || $slack >= $guard} {
            continue
        }
        puts $handle [get_full_name $net]
        incr count
    }
    close $handle
    return $count
}

proc read_setup_guard {file} {
    set handle [open $file]
    set names [lsearch -all -inline -not [split [read $handle] "\n"] ""]
    close $handle
    set nets {}
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net ne ""} {
            lappend nets $net
        }
    }
    return $nets
}

switch $action {

    # =========================================================================
    # Repair at the session's corners, without routing
    # =========================================================================

    repair {
        set corners $::env(ECO_CORNERS)
        load_corners $corners
        set setup [worst_slack -max]
        set hold  [worst_slack -min]
        set electrical [electrical_count]
        report_line corners [join $corners ,]
        report_line setup_before_ns [in_ns $setup]
        report_line hold_before_ns [in_ns $hold]
        report_line electrical_before $electrical

        set masters {}
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }

        # Slew and capacitance misses are buffered, and setup is mended by
        # sizing alone, so that no wire grows. Nets that an earlier session
        # of this round changed carry their old extraction, or none.
        set hold_margin $::env(ECO_HOLD_MARGIN)
        if {"slow" in $corners && $electrical} {
            report_line slew_buffers [buffer_slew_misses BUFx4f_ASAP7_75t_R]
            repair_design
        }
        if {"slow" in $corners && $setup < $::env(ECO_SETUP_FLOOR)} {
            repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffering \
                -skip_buffer_removal
        }
        # The slow session lists the nets whose setup slack at SS is below
        # the guard, and the fast and typical sessions put no hold buffer on
        # them. Those sessions load one corner, so the repair weighs a
        # buffer only against that corner's setup slack, and it buffers a
        # path at its first net that has a missing load: in run R24's first
        # round they put three BUFx2 on the path from the input axi_arready
        # for the hold misses of the axi_araddr registers (11.0 ps at TT at
        # axi_araddr[38]_reg), on nets that the skid buffer's 40 address and
        # ID registers share, and those went from +60.1 to -35.3 ps of setup
        # at SS once routed. The guard is the SS delay of the largest repair
        # that the top needs: its 16 ps margin and the worst miss before
        # repair, 21.5 ps at FF, are 37.5 ps at FF; the BUFx2 is 1.9 to 2.3
        # times slower at SS than at FF in its Liberty tables, and the late
        # and early derates add 10%, so 37.5 x 2.3 x 1.1 = 95 ps. Every
        # endpoint short of hold in run R24 had a net on its path at or
        # above the guard.
        set guard_file $::env(ECO_GUARD)
        if {"slow" in $corners} {
            report_line guarded_nets [write_setup_guard $guard_file $::env(ECO_SETUP_GUARD)]
            set guarded {}
        } else {
            if {![file exists $guard_file]} {
                error "hold repair at $corners without the slow session's list $guard_file"
            }
            set guarded [read_setup_guard $guard_file]
            report_line guarded_nets [llength $guarded]
        }
        if {[worst_slack -min] < $::env(ECO_HOLD_FLOOR)} {
            if {[llength $guarded]} {
                set_dont_touch $guarded
            }
            repair_timing -hold -hold_margin $hold_margin
            if {[llength $guarded]} {
                unset_dont_touch $guarded
            }
        }
        report_line setup_estimated_ns [in_ns [worst_slack -max]]
        report_line hold_estimated_ns [in_ns [worst_slack -min]]

        set changed 0
        set list [open $::env(ECO_CHANGED) a]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
                puts $list $name
                incr changed
            }
        }
        close $list
        report_line changed_cells $changed
        write_db $::env(ECO_DB_OUT)
    }

    # =========================================================================
    # Legalization and routing of the changed cells
    # =========================================================================

    route {
        set names {}
        set handle [open $::env(ECO_CHANGED)]
        foreach name [split [read $handle] "\n"] {
            if {$name ne "" && [$block findInst $name] ne "NULL"} {
                dict set names $name 1
            }
        }
        close $handle
        set changed [lmap name [dict keys $names] {$block findInst $name}]

        set_routing_layers -signal M2-M7 -clock M4-M7
        set_global_routing_layer_adjustment M2-M7 0.25
        global_route -start_incremental

        # The cells were changed in other sessions, so their pins are
        # connected again here for the incremental router to see their nets
        set nets {}
        foreach inst $changed {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                $iterm disconnect
                $iterm connect $net
                dict set nets [$net getName] $net
            }
        }

        # Only new and resized cells move in legalization
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
                $inst setPlacementStatus LOCKED
            }
        }
        detailed_placement
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
                $inst setPlacementStatus PLACED
            }
        }
        global_connect

        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental

        # A net between two new cells can leave the incremental router
        # without guides (229 of 2,603 in run R13), and the detailed router
        # then leaves it open. Such a net gets guides on M1 to M3 over its
        # pins, widened by 1 um.
        set tech [[ord::get_db] getTech]
        set guided 0
        dict for {name net} $nets {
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
            set die [$block getDieArea]
            set rect [odb::new_Rect [expr {max([$die xMin], int($x0) - 1000)}] [expr {max([$die yMin], int($y0) - 1000)}] \
                [expr {min([$die xMax], int($x1) + 1000)}] [expr {min([$die yMax], int($y1) + 1000)}]]
            foreach layer_name {M1 M2 M3} {
                set layer [$tech findLayer $layer_name]
                odb::dbGuide_create $net $layer $layer $rect 0
            }
            incr guided
        }
        report_line guided_nets $guided

        detailed_route -output_drc $::build_dir/5_2_eco_${label}_drc.rpt -drc_report_iter_step 10 -verbose 1
        write_db $::env(ECO_DB_OUT)

        # Every changed net must come out routed
        set open 0
        dict for {name net} $nets {
            if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                puts "net $name has no wire after routing"
                incr open
            }
        }
        report_line changed_cells [llength $changed]
        report_line rerouted_nets [dict size $nets]
        report_line unrouted_nets $open
        if {$open} {
            error "$open changed nets have no wire after routing"
        }
    }

    # =========================================================================
    # Extracted timing at one corner
    # =========================================================================

    check {
        set corner $::env(ECO_CORNERS)
        load_corners $corner
        set setup [worst_slack -max]
        set hold  [worst_slack -min]
        set electrical [electrical_count]
        report_line setup_ns [in_ns $setup]
        report_line hold_ns [in_ns $hold]
        report_line electrical $electrical
        report_checks -path_delay min -group_path_count 5 > $::build_dir/5_2_eco_${label}_hold.rpt
        set result [open $::env(ECO_RESULT) w]
        puts $result "$setup $hold $electrical"
        close $result
    }

    default {
        error "unknown ECO action $action"
    }
}
