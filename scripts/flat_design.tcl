# =============================================================================
# flat_design.tcl    Top linked with its partitions' netlists and parasitics
# =============================================================================

set corner  $::env(CORNER)
set tag     [dict get {slow SS fast FF} $corner]
set out_dir $::env(OUT_DIR)
set views   [dict create mcc_top $::env(TOP_VIEW) mcc_bank $::env(BANK_VIEW) mcc_arb $::env(ARB_VIEW)]

set instances {u_bank0 mcc_bank u_bank1 mcc_bank u_bank2 mcc_bank u_bank3 mcc_bank u_arb mcc_arb}

# Reports of a session carry its mode, where the script has one
set run_name $corner
if {[info exists ::env(MODE)]} {
    set run_name $::env(MODE)_$corner
}

# The script that sources this file names its verdict line in check
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc finish {} {
    puts ""
    if {$::failures} {
        puts "$::check [string map {_ " "} $::run_name] FAIL"
        exit 1
    }
    puts "$::check [string map {_ " "} $::run_name] PASS"
    exit 0
}

# Nets of a pin or top-level port, by name
proc nets_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return [get_nets -quiet -of_objects $pin]
    }
    if {[get_ports -quiet $name] ne ""} {
        return [get_nets -quiet $name]
    }
    return ""
}

# =============================================================================
# Netlists and parasitics
# =============================================================================

foreach lib [concat $::env(LIBS_$tag) $::env(RAM_LIBS)] {
    read_liberty $lib
}

# A sign-off run keeps layout/final.v and parasitics/CORNER.spef, the
# flow's last stage final.v and final.spef, the latter for both corners
proc view_file {level kind} {
    set folder [dict get $::views $level]
    if {$::env(VIEW_STYLE) eq "signoff"} {
        return [dict get [list netlist $folder/layout/final.v spef $folder/parasitics/$::tag.spef] $kind]
    }
    return [dict get [list netlist $folder/final.v spef $folder/final.spef] $kind]
}

foreach level {mcc_bank mcc_arb mcc_top} {
    set netlist [view_file $level netlist]
    if {![file exists $netlist]} {
        fail "no netlist $netlist"
        finish
    }
    read_verilog $netlist
}
link_design mcc_top

# Each partition instance must be its netlist, not a cell from a Liberty view
foreach {inst level} $instances {
    set cell [get_cells -quiet $inst]
    if {$cell eq "" || [get_property $cell ref_name] ne $level || [get_property $cell is_hierarchical] != 1} {
        fail "$inst is not linked to the $level netlist"
    }
}
if {$failures} {
    finish
}

set spef [view_file mcc_top spef]
if {![file exists $spef]} {
    fail "no SPEF $spef"
    finish
}
read_spef $spef
foreach {inst level} $instances {
    set spef [view_file $level spef]
    if {![file exists $spef]} {
        fail "no SPEF $spef"
        finish
    }
    read_spef -path $inst $spef
}

# Every driver with a load must carry parasitics. Unused inputs and SRAM
# output bits drive nothing and are listed as unannotated too.
report_parasitic_annotation -report_unannotated > $out_dir/annotation_$run_name.rpt
set handle [open $out_dir/annotation_$run_name.rpt]
set section ""
set unannotated 0
while {[gets $handle line] >= 0} {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
        continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
        fail "unparsed line in $out_dir/annotation_$run_name.rpt: $line"
        break
    }
    set loads {}
    foreach net [nets_of $name] {
        lappend loads {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads] || $section ne "unannotated"} {
        incr unannotated
        puts "no parasitics: $name"
    }
}
close $handle
if {$unannotated} {
    fail "$unannotated loaded drivers without parasitics, see $out_dir/annotation_$run_name.rpt"
}
