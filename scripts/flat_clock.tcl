# =============================================================================
# flat_clock.tcl    Clock insertion delay and skew of the flat design
# =============================================================================

set check "FLAT CLOCK"
source [file join [file dirname [info script]] flat_design.tcl]

# =============================================================================
# Constraints
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Latency is judged without the OCV derates, which are a margin on paths
unset_timing_derate

# =============================================================================
# Arrivals at every sink
# =============================================================================

# Early and late clock arrival at a pin in ps
proc arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {$value eq "" || ![string is double $value] || abs($value) > 1e9} {
            fail "no clock arrival at [get_full_name $pin]"
            return ""
        }
    }
    return [list $early $late]
}

# Early and late arrivals still differ by the pin capacitance ranges of the
# Liberty views, so a sink's arrival is taken midway, as in the flow's
# latency reports that the top's tree is balanced with
proc arrival {pin} {
    set pair [arrivals $pin]
    if {$pair eq ""} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$pair] / 2.0}]
}

# Every sink lies in the top or in one partition instance
proc group_of {name} {
    foreach {inst level} $::instances {
        if {[string match $inst/* $name]} {
            return $inst
        }
    }
    return top
}

# A spare flip-flop's clock is tied low and is no sink
proc tied_spare {pin} {
    set cell [get_cells -of_objects $pin]
    if {![string match spare_g* [get_property $cell name]]} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return 0
    }
    return [string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]]
}

set sinks {}
set spread 0.0
set spare_flops 0
set listing [open $out_dir/sinks_$corner.txt w]
puts $listing [format "# %-3s %-8s %-9s %8s %8s %8s %s" clock group kind mid_ps early_ps late_ps pin]
foreach pin [all_registers -clock_pins] {
    set name   [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {$clocks eq "" && [tied_spare $pin]} {
        incr spare_flops
        continue
    }
    if {[llength $clocks] != 1} {
        fail "$name is clocked by '[lmap clock $clocks {get_full_name $clock}]'"
        continue
    }
    set pair [arrivals $pin]
    if {$pair eq ""} {
        continue
    }
    lassign $pair early late
    set value  [expr {($early + $late) / 2.0}]
    set spread [expr {max($spread, $late - $early)}]
    set clock [get_full_name $clocks]
    set group [group_of $name]
    set kind  [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "register"}]
    lappend sinks [list $clock $group $kind $value $name]
    puts $listing [format "%-5s %-8s %-9s %8.1f %8.1f %8.1f %s" $clock $group $kind $value $early $late $name]
}
close $listing

# Every SRAM macro must have been counted through its clock pin
set macros [llength [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]]
set measured [llength [lsearch -all -index 2 $sinks sram]]
if {$macros == 0 || $measured != $macros} {
    fail "$measured SRAM clock pins measured, $macros SRAMs in the design"
}

# =============================================================================
# Report
# =============================================================================

puts [format "flat clock at %s (%s), parasitics of every level, source latency 0" $corner $tag]
puts ""
puts "spare flip-flops with a tied clock, not counted as sinks: $spare_flops"
puts [format "%-5s %-12s %6s %8s %8s %8s %8s %8s %8s" clock sinks count root_ps slew_ps min_ps mean_ps max_ps skew_ps]

# A partition's clock pin is hierarchical and has no arrival of its own, so
# its row gives the arrival and slew at the first gate behind the pin
proc partition_root {inst} {
    set roots [get_pins -quiet -of_objects [get_nets -quiet $inst/clk] -filter "direction == input"]
    if {[llength $roots] != 1} {
        fail "$inst/clk reaches [llength $roots] gates, one expected"
        return ""
    }
    return $roots
}

# One row of the table, returned as {min max}
proc summary {clock label rows {root ""}} {
    set values [lmap row $rows {lindex $row 3}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set at   -
    set slew -
    if {$root ne "" && [arrival $root] ne ""} {
        set at   [format %.1f [arrival $root]]
        set slew [format %.1f [get_property $root slew_max_rise]]
    }
    puts [format "%-5s %-12s %6d %8s %8s %8.1f %8.1f %8.1f %8.1f" \
        $clock $label [llength $values] $at $slew $low $mean $high [expr {$high - $low}]]
    return [list $low $high]
}

# Earliest and latest sink of a set
proc extremes {rows} {
    set sorted [lsort -real -index 3 $rows]
    return [list [lindex $sorted 0] [lindex $sorted end]]
}

set clocks [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
if {[lsearch -exact $clocks clk] < 0} {
    fail "no sink on clk"
}
set limits {}
foreach clock $clocks {
    set rows [lsearch -all -inline -index 0 $sinks $clock]
    set groups [lsort -unique [lmap row $rows {lindex $row 1}]]
    if {$clock eq "clk" && [llength $groups] != [llength $instances] / 2 + 1} {
        fail "clk reaches sinks in [join $groups {, }] only"
    }
    foreach group $groups {
        set root [expr {$group eq "top" ? "" : [partition_root $group]}]
        summary $clock $group [lsearch -all -inline -index 1 $rows $group] $root
    }
    set srams [lsearch -all -inline -index 2 $rows sram]
    if {[llength $srams]} {
        summary $clock SRAMs $srams
    }
    dict set limits $clock [summary $clock all $rows]
    puts ""
}

puts "earliest and latest sinks"
foreach clock $clocks {
    set rows [lsearch -all -inline -index 0 $sinks $clock]
    foreach group [concat [lsort -unique [lmap row $rows {lindex $row 1}]] all] {
        set members [expr {$group eq "all" ? $rows : [lsearch -all -inline -index 1 $rows $group]}]
        foreach row [extremes $members] side {early late} {
            puts [format "%-5s %-8s %-6s %8.1f %s" $clock $group $side [lindex $row 3] [lindex $row 4]]
        }
    }
}
puts ""

set port_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
puts [format "clk port driver and net %.1f ps, early to late spread at most %.1f ps" \
    [tcl::mathfunc::min {*}[lmap pin $port_loads {arrival $pin}]] $spread]

# =============================================================================
# Limits
# =============================================================================

set limit_insertion 600.0
set limit_skew      100.0

dict for {clock range} $limits {
    lassign $range low high
    set skew [expr {$high - $low}]
    puts [format "%s insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
        $clock $high $limit_insertion $skew $limit_skew]
    if {$high > $limit_insertion} {
        fail [format "flat %s insertion %.1f ps, over %.0f" $clock $high $limit_insertion]
    }
    if {$skew > $limit_skew} {
        fail [format "flat %s skew %.1f ps, over %.0f" $clock $skew $limit_skew]
    }
}

finish
