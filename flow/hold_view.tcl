# =============================================================================
# hold_view.tcl    Hold view of a partition at one corner
# =============================================================================

# write_timing_model gives each arc of a timing view one delay, that of the
# longest path (the clock-to-output arc of lane W1 bit 29 of mcc_bank at FF:
# 231.1 ps falling, from the lane's select registers, where line_q[29]
# reaches the pin in 175.1 ps). The top's hold then reads the partitions'
# outputs late: run R31's top timed the path u_bank0/line_q[29]_reg to
# pipe1_rsp_data[29]_reg 20.4 ps above hold at FF, and the flat timing check
# read it 12.4 ps short.
#
# The hold view is the timing view with each output arc's delay table
# moved so that, with no load on the pin, it gives the arc's shortest path:
# from the registers for a clock-to-output arc, from the related input for a
# combinational one. The view's session puts no load on the partition's
# outputs, so the shortest path is timed as the view's arcs are; the table
# keeps the driver's slope with load, and its value at no load is drawn out
# from its first two points. The shortest path has the mode file's early
# derate undone, because the top derates the partition's arcs again. The
# top's timing ECO reads the hold view for min analysis (read_liberty -min)
# beside the timing view for max; sign-off reads only the timing views.
#
# On run R31's views, the hold view gives lane W1 bit 29 of u_bank0 at FF
# 0.8 ps earlier than flat timing (-13.2 against -12.4 ps of slack).
# Moving the table by the difference of the longest and shortest paths
# instead (write_timing_model's own model) read it 12 ps early, because
# that model counts the partition's own wire out of the driver's load.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set view $::env(VIEW)
set source $::env(ABSTRACT_SOURCE)
if {$source in {3_place 4_cts}} {
    error "hold views need a routed source, not $source"
}

# The same timing as abstract.tcl's session, with its extraction
read_db $build_dir/$source.odb
set ::clock_tree_built 1
read_timing_views $view
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set spef $build_dir/abstract_$view.spef
if {![file exists $spef]} {
    error "$spef is missing: the timing view's session writes it"
}
read_spef $spef
set_clock_latency -source 0 [all_clocks]

# The early cell derate of the mode files, which the top's mode files put
# on the partition's arcs as well
set early_derate 0.95

# =============================================================================
# Arcs of the timing view
# =============================================================================

set view_file $build_dir/${level}_$view.lib
set channel [open $view_file]
set lines [split [read $channel] "\n"]
close $channel

# Each timing group: {line of its opening, output pin, related pin, type}
set groups {}
set pin ""
set group_pin ""
set related ""
set type ""
set opening -1
set index 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        if {$opening >= 0} {
            lappend groups [list $opening $group_pin $related $type]
        }
        set opening $index
        set group_pin $pin
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
        set related $name
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> name]} {
        set type $name
    }
    incr index
}
if {$opening >= 0} {
    lappend groups [list $opening $group_pin $related $type]
}

# =============================================================================
# Longest and shortest path of each output arc
# =============================================================================

# Arrivals at a pin by edge and side, in ps, from the timer's tags: a path
# launched by a register carries its clock pin for pessimism removal, one
# from an input port none ("crpr_pin null")
proc pin_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {![regexp { crpr_pin (\S+)} $tag -> crpr]} {
                    error "unparsed timer tag at [get_full_name $pin]: $tag"
                }
                set kind [expr {$crpr eq "null" ? "input" : "register"}]
                set arrival [expr {[$path arrival] * 1e12}]
                set key "$kind $rf $side"
                if {![dict exists $found $key]} {
                    dict set found $key $arrival
                } elseif {$side eq "max"} {
                    dict set found $key [expr {max([dict get $found $key], $arrival)}]
                } else {
                    dict set found $key [expr {min([dict get $found $key], $arrival)}]
                }
            }
            $paths finish
        }
    }
    return $found
}

proc arrival {arrivals key what} {
    if {![dict exists $arrivals $key]} {
        error "$::level $::view: no $key arrival at $what"
    }
    return [dict get $arrivals $key]
}

# The partition's own ports, as pins of the top instance
worst_slack -max
worst_slack -min
set ports {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
    set pin [$iterator next]
    dict set ports [get_full_name $pin] $pin
}
$iterator finish

# Inputs seen by each output's combinational arcs: an input-launched
# arrival at the output is the related input's only where that is the one
# input with an arc to it
set related_inputs {}
foreach group $groups {
    lassign $group opening pin related type
    if {$type eq "combinational"} {
        dict lappend related_inputs $pin $related
    }
}
dict for {pin inputs} $related_inputs {
    if {[llength [lsort -unique $inputs]] != 1} {
        error "$level $view: $pin has combinational arcs from [llength $inputs] inputs"
    }
}

set shifts {}
set arcs 0
set clocked 0
set combinational 0
set reported {}
foreach group $groups {
    lassign $group opening pin related type
    if {$type ni {rising_edge combinational}} {
        continue
    }
    if {![dict exists $ports $pin]} {
        error "$level $view: the view's pin $pin is not a port"
    }
    set at_output [pin_arrivals [dict get $ports $pin]]
    if {$type eq "combinational"} {
        if {![dict exists $ports $related]} {
            error "$level $view: the view's pin $related is not a port"
        }
        set at_input [pin_arrivals [dict get $ports $related]]
        incr combinational
    } else {
        incr clocked
    }
    foreach rf {rise fall} {
        if {$type eq "rising_edge"} {
            set longest  [arrival $at_output "register $rf max" $pin]
            set shortest [arrival $at_output "register $rf min" $pin]
        } else {
            # The input's two edges arrive alike (set_input_delay)
            set longest  [expr {[arrival $at_output "input $rf max" $pin] - [arrival $at_input "input $rf max" $related]}]
            set shortest [expr {[arrival $at_output "input $rf min" $pin] - [arrival $at_input "input $rf min" $related]}]
        }
        set shortest [expr {$shortest / $early_derate}]
        if {$shortest > $longest} {
            error "$level $view: the shortest path to $pin ($rf) exceeds the longest"
        }
        dict set shifts "$opening $rf" $shortest
        dict set reported "$opening $rf" [list $pin $related $rf $longest $shortest]
    }
    incr arcs
}
if {$clocked == 0} {
    error "$level $view: no clock-to-output arc found in $view_file"
}

# =============================================================================
# Hold view
# =============================================================================

# cell_rise and cell_fall tables of each arc are moved; transitions and
# constraint arcs stay as the timing view has them
proc at_no_load {axis values what} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    lassign $axis x1 x2
    lassign $values v1 v2
    if {[llength $axis] != [llength $values] || $x2 <= $x1} {
        error "unparsed delay table of $what"
    }
    return [expr {$v1 - ($v2 - $v1) * $x1 / ($x2 - $x1)}]
}

set report [open $build_dir/${level}_${view}_hold.rpt w]
puts $report "# $level $view: output arcs, timing view and hold view at no load, in ps"
puts $report "# longest: longest path, as the timing view; shortest: shortest path, early derate undone"
puts $report [format "%-28s %-20s %-4s %9s %9s %9s %9s" pin related edge longest shortest view_0 lowered]
set output {}
set current -1
set table ""
set axis {}
set index 0
set lowered_tables 0
foreach line $lines {
    if {[dict exists $shifts "$index rise"]} {
        set current $index
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set current -1
    }
    if {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> kind]} {
        set table [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
        set axis {}
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
        set table ""
    }
    if {$current >= 0 && $table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
        set axis [lmap value [split $numbers ,] {string trim $value}]
    }
    if {$current >= 0 && $table ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
        set values [lmap value [split $numbers ,] {string trim $value}]
        lassign [dict get $reported "$current $table"] pin related rf longest shortest
        set zero [at_no_load $axis $values "$pin $rf"]
        set shift [expr {$zero - $shortest}]
        if {$shift < 0} {
            error "$level $view: the timing view's arc to $pin ($rf) is shorter than its shortest path"
        }
        set line "$head[join [lmap value $values {format %.5f [expr {$value - $shift}]}] ,]$tail"
        puts $report [format "%-28s %-20s %-4s %9.2f %9.2f %9.2f %9.2f" $pin $related $rf $longest $shortest $zero $shift]
        set table ""
        incr lowered_tables
    }
    if {[regexp {^(\s*library\s*\()([^)]+)(\).*)$} $line -> head name tail]} {
        set line "$head${name}_hold$tail"
    }
    lappend output $line
    incr index
}
close $report
if {$lowered_tables != 2 * $arcs} {
    error "$level $view: lowered $lowered_tables delay tables for $arcs arcs"
}
set channel [open $build_dir/${level}_${view}_hold.lib w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "hold view: $clocked clock-to-output and $combinational combinational arcs lowered"
