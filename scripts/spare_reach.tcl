# =============================================================================
# spare_reach.tcl    What a metal-only ECO's added wire costs, and the slack
#                    that a level's paths have to pay for it, at SS
# =============================================================================
#
# Run in OpenSTA (sta -no_init -exit scripts/spare_reach.tcl) with
#   LEVEL     mcc_bank, mcc_arb or mcc_top
#   VIEW      folder with the level's final.v and final.spef (the flow's)
#   SDC_FILES the level's constraint files of mode func
#   PARTITION_LIBS  the partitions' slow timing views (top only)
#   OUT       report file
#
# Part 1 prices the wire. A metal-only ECO that puts a spare into a path
# runs a wire from the path to the spare's group and back: 2 x the reach
# at most, on the signal layers. The spare, a X1 gate of the group, drives
# that wire into one input; the table gives the delay from the spare's
# input to the far gate's output, less the same with no wire, for an RC
# ladder of the flow's signal wire estimate (32.3 ohm and 0.173 fF per um,
# the platform's set_wire_rc -signal), at SS and 30 ps input slew.
#
# Part 2 reads the slack that the level's paths have: the setup slack at SS
# of every register and output endpoint in the final layout, the flow's
# extraction, with its share at or under each figure.

set level     $::env(LEVEL)
set view      $::env(VIEW)
set out_file  $::env(OUT)
set failures  0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

set libs [concat $::env(LIBS_SS) $::env(RAM_LIBS)]
foreach lib $libs {
    read_liberty $lib
}

# Spare masters of each level that the table prices, the level's X1 gates
set priced {
    mcc_bank {INVx1 NAND2x1 NOR2x1 AO21x1 OAI21x1 AO22x1}
    mcc_arb  {INVx1 NAND2x1 NOR2x1 AO21x1 AOI21x1 AO22x1}
    mcc_top  {INVx1 NAND2x1 NOR2x1 AO21x1 AO32x1 AO22x1}
}
set lengths {0 10 20 30 40 60 80 100 120 140 160 200 240}
# The Liberty views' max_transition, which sign-off's slew check applies
set slew_limit 320.0
# Share of the level's endpoints whose slack must pay for the wire: a
# metal-only ECO is taken on a path with at least the lower quartile's slack
set paying_share 0.25
set wire_r 0.0323151
set wire_c 0.173323
set segments 10

set report [open $out_file w]
puts $report "spare reach of $level, written by scripts/spare_reach.tcl"
puts $report ""
puts $report "1 added wire (2 x reach), X1 spare into INVx1 at SS, delay over no wire in ps"
puts $report [format "%-10s %s" wire_um [join [lmap l $lengths {format %7d $l}] ""]]

# =============================================================================
# Part 1: the wire
# =============================================================================

set toy /tmp/spare_reach_[pid]
file mkdir $toy
set slews {}
foreach master [dict get $priced $level] {
    set cell [lindex [get_lib_cells */${master}_ASAP7_75t_R] 0]
    if {$cell eq ""} {
        fail "no Liberty cell ${master}_ASAP7_75t_R"
        continue
    }
    set inputs {}
    set output ""
    foreach port [get_lib_pins -of_objects $cell] {
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            lappend inputs [get_property $port name]
        } elseif {$direction eq "output"} {
            set output [get_property $port name]
        }
    }
    set row {}
    foreach length $lengths {
        # Every input of the spare but the first is held by a port
        set v [open $toy/toy.v w]
        puts $v "module toy(input a, [join [lmap p [lrange $inputs 1 end] {string cat "input s_$p"}] ", "][expr {[llength $inputs] > 1 ? "," : ""}] output y);"
        puts $v "  wire w;"
        set pins [list ".[lindex $inputs 0](a)"]
        foreach p [lrange $inputs 1 end] {
            lappend pins ".$p\(s_$p\)"
        }
        lappend pins ".$output\(w\)"
        puts $v "  ${master}_ASAP7_75t_R spare ([join $pins {, }]);"
        puts $v "  INVx1_ASAP7_75t_R sink (.A(w), .Y(y));"
        puts $v "endmodule"
        close $v
        set s [open $toy/toy.spef w]
        puts $s "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"toy\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
        set total_c [expr {$wire_c * $length}]
        puts $s "*D_NET w $total_c\n*CONN\n*I spare:$output O\n*I sink:A I\n*CAP"
        set n 1
        if {$length > 0} {
            for {set k 1} {$k <= $segments} {incr k} {
                puts $s "[incr n] w:$k [expr {$total_c / $segments}]"
            }
            puts $s "*RES"
            set n 1
            puts $s "[incr n] spare:$output w:1 [expr {$wire_r * $length / $segments}]"
            for {set k 2} {$k <= $segments} {incr k} {
                puts $s "[incr n] w:[expr {$k - 1}] w:$k [expr {$wire_r * $length / $segments}]"
            }
            puts $s "[incr n] w:$segments sink:A 0.0001"
        } else {
            puts $s "*RES\n2 spare:$output sink:A 0.0001"
        }
        puts $s "*END"
        close $s
        read_verilog $toy/toy.v
        link_design toy
        create_clock -name c -period 1000
        set_input_delay 0 -clock c [all_inputs]
        set_input_transition 30 [all_inputs]
        set_output_delay 0 -clock c [get_ports y]
        read_spef $toy/toy.spef
        set path [find_timing_paths -from [get_ports a] -to [get_ports y] -path_delay max]
        # Output delay 0: the arrival is the period less the slack
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            fail "no path through $master at $length um"
            set slack 1000
        }
        set arrival [expr {1000.0 - $slack}]
        set slew [get_property [get_pins sink/A] slew_max]
        if {![string is double -strict $slew]} {
            fail "no slew at the sink through $master at $length um"
            set slew Inf
        }
        if {$length == 0} {
            set base $arrival
        }
        lappend row [expr {$arrival - $base}]
        lappend slews $slew
    }
    puts $report [format "%-10s %s" $master [join [lmap d $row {format %7.1f $d}] ""]]
    puts $report [format "%-10s %s" "  slew" [join [lmap d $slews {format %7.1f $d}] ""]]
    dict set wire_cost $master $row
    dict set wire_slew $master $slews
    set slews {}
}
file delete -force $toy

# =============================================================================
# Part 2: the slack of the level's paths
# =============================================================================

if {$level eq "mcc_top"} {
    foreach lib $::env(PARTITION_LIBS) {
        read_liberty $lib
    }
}
read_verilog $view/final.v
link_design $level
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $view/final.spef

set slacks {}
foreach pin [concat [all_registers -data_pins] [get_ports -quiet [all_outputs]]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
    }
    lappend slacks $slack
}
set slacks [lsort -real $slacks]
set count [llength $slacks]
puts $report ""
puts $report "2 setup slack at SS of $count timed endpoints (registers and outputs), final layout, in ps"
if {$count == 0} {
    fail "no timed endpoint"
} else {
    puts $report [format "%-12s %8.1f" worst [lindex $slacks 0]]
    foreach share {0.01 0.05 0.10 0.25 0.50} {
        set index [expr {min($count - 1, int(floor($share * $count)))}]
        puts $report [format "%-12s %8.1f" "[expr {round($share * 100)}]% under" [lindex $slacks $index]]
    }
}

# =============================================================================
# Reach
# =============================================================================

# The longest wire, interpolated in the table, whose delay the paying
# slack covers and whose slew at the sink stays within the limit, for the
# weakest spare; the reach is half of it
proc longest {lengths values limit} {
    set previous_length 0
    set previous_value [lindex $values 0]
    foreach length [lrange $lengths 1 end] value [lrange $values 1 end] {
        if {$value > $limit} {
            return [expr {$previous_length + ($length - $previous_length) \
                * ($limit - $previous_value) / ($value - $previous_value)}]
        }
        set previous_length $length
        set previous_value $value
    }
    return Inf
}
if {$count > 0} {
    set paying [lindex $slacks [expr {min($count - 1, int(floor($paying_share * $count)))}]]
    set wire Inf
    set bound ""
    dict for {master costs} $wire_cost {
        set by_slack [longest $lengths $costs $paying]
        set by_slew  [longest $lengths [dict get $wire_slew $master] $slew_limit]
        if {$by_slack < $wire} {
            set wire $by_slack
            set bound "$master, delay against the slack"
        }
        if {$by_slew < $wire} {
            set wire $by_slew
            set bound "$master, slew against $slew_limit ps"
        }
    }
    puts $report ""
    puts $report [format "3 paying slack (%d%% of endpoints under it) %.1f ps; longest added wire %.1f um (%s)" \
        [expr {round($paying_share * 100)}] $paying $wire $bound]
    if {$wire eq "Inf"} {
        fail "no bound on the wire within the table's lengths"
    } else {
        puts $report [format "reach_um %.1f" [expr {$wire / 2.0}]]
    }
}
close $report

set handle [open $out_file]
puts [read $handle]
close $handle
if {$failures} {
    puts "SPARE REACH $level FAIL"
    exit 1
}
puts "SPARE REACH $level DONE"
exit 0
