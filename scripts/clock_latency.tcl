# =============================================================================
# clock_latency.tcl    Clock insertion delay and skew across both levels
# =============================================================================

set level     $::env(LEVEL)
set corner    $::env(CORNER)
set database  $::env(DATABASE)
set out_dir   $::env(OUT_DIR)
set limit_insertion 600.0
set limit_skew      100.0

set partition_masters {mcc_bank mcc_arb}

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
set failures 0

# =============================================================================
# Design and views
# =============================================================================

read_db $database

set tag [dict get {slow SS fast FF} $corner]
foreach lib [concat $::env(LIBS_$tag) $::env(RAM_LIBS)] {
    read_liberty $lib
}
if {$level eq "mcc_top"} {
    foreach partition $partition_masters {
        read_liberty $::env(VIEW_DIR)/$partition/${partition}_$corner.lib
    }
}
# A partition's port file gives its clock pin the slew of a buffer, as the
# top's tree will
if {[file exists constraints/$level.ports.sdc]} {
    read_sdc constraints/$level.ports.sdc
}
read_sdc constraints/$level.func.sdc

# Latency is judged without the OCV derates, which are a margin on paths
unset_timing_derate

# Routed databases come with their SPEF, others take the flow's estimate
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
} else {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# =============================================================================
# Arrivals at every sink
# =============================================================================

# Register and SRAM clock pins, and the clock pins of partition instances
set sinks [get_pins -hierarchical * -filter "is_register_clock"]
set partition_pins {}
foreach inst [get_cells -hierarchical *] {
    if {[lsearch -exact $partition_masters [get_property $inst ref_name]] >= 0} {
        lappend partition_pins [get_pins [get_full_name $inst]/clk]
    }
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e9} {
        fail "no clock arrival at [get_full_name $pin]"
        return ""
    }
    return $value
}

set listing [open $out_dir/${level}_$corner.sinks w]
set own {}
set srams {}
foreach pin $sinks {
    if {[lsearch -exact $partition_pins $pin] >= 0} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        fail "[get_full_name $pin] is clocked by '[get_full_name $clocks]'"
        continue
    }
    set value [arrival $pin]
    if {$value ne ""} {
        set clock [get_full_name $clocks]
        dict lappend own $clock $value
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend srams $value
        }
        puts $listing "[get_full_name $pin] $clock [format %.1f $value]"
    }
}
close $listing

if {[dict size $own] == 0} {
    fail "no clock sinks in $database"
}

puts [format "%s at %s, %s, parasitics %s" $level $corner [file tail $database] $parasitics]
puts ""
puts [format "%-28s %8s %10s %10s %10s" "sinks" "count" "min ps" "max ps" "skew ps"]

proc summary {label values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-28s %8d %10.1f %10.1f %10.1f" $label [llength $values] $low $high [expr {$high - $low}]]
    return [list $low $high]
}

if {[llength $srams]} {
    summary "$level SRAMs" $srams
}
dict for {clock values} $own {
    lassign [summary "$level $clock" $values] low high
    if {$high > $limit_insertion} {
        fail [format "%s %s insertion %.1f ps over %.0f" $level $clock $high $limit_insertion]
    }
    if {$high - $low > $limit_skew} {
        fail [format "%s %s skew %.1f ps over %.0f" $level $clock [expr {$high - $low}] $limit_skew]
    }
}

# =============================================================================
# Both levels
# =============================================================================

# Each partition sink adds its own internal latency, measured in the
# partition's own database at this corner, to the top's arrival at the
# instance's clock pin.
if {$level eq "mcc_top"} {
    if {[llength $partition_pins] != 5} {
        fail "[llength $partition_pins] partition clock pins at the top, 5 expected"
    }
    if {![dict exists $own clk]} {
        fail "no top register on clk"
        dict set own clk {}
    }
    set combined [dict get $own clk]
    set internal {}
    foreach pin $partition_pins {
        set inst   [get_property $pin full_name]
        set master [get_property [get_cells [file dirname $inst]] ref_name]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} {
            fail "no clk reaches $inst"
            continue
        }
        set top_arrival [arrival $pin]
        if {$top_arrival eq ""} {
            continue
        }
        if {![dict exists $internal $master]} {
            set file $out_dir/${master}_$corner.sinks
            if {![file exists $file]} {
                fail "no sink list $file from the partition's own run"
                continue
            }
            set values {}
            set handle [open $file]
            while {[gets $handle line] >= 0} {
                if {[llength $line] != 3 || ![string is double [lindex $line 2]]} {
                    fail "unparsed line in $file: $line"
                    continue
                }
                if {[lindex $line 1] eq "clk"} {
                    lappend values [lindex $line 2]
                }
            }
            close $handle
            if {[llength $values] == 0} {
                fail "no clk sinks in $file"
                continue
            }
            dict set internal $master $values
        }
        set values [lmap value [dict get $internal $master] {expr {$value + $top_arrival}}]
        puts [format "%-28s %8s %10.1f" "$inst (top arrival)" 1 $top_arrival]
        summary "[file dirname $inst] sinks" $values
        lappend combined {*}$values
    }

    puts ""
    lassign [summary "both levels, clk" $combined] low high
    set skew [expr {$high - $low}]
    puts [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $high $limit_insertion $skew $limit_skew]
    if {$high > $limit_insertion} {
        fail [format "insertion %.1f ps across both levels, over %.0f" $high $limit_insertion]
    }
    if {$skew > $limit_skew} {
        fail [format "skew %.1f ps across both levels, over %.0f" $skew $limit_skew]
    }
}

puts ""
if {$failures} {
    puts "CLOCK $level $corner FAIL"
    exit 1
}
puts "CLOCK $level $corner PASS"
