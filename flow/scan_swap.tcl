# =============================================================================
# scan_swap.tcl    Replace plain flops by their scan twins
# =============================================================================

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same threshold flavour. SE
# joins scan_en, and SI stays open until the chains are stitched after
# global placement. Reset synchronizer flops match the level's scan_exclude
# patterns and stay as they are.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net in $level"
}
set db [ord::get_db]

set scan_flop_count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} {
            set excluded 1
        }
    }
    if {$excluded} {
        continue
    }

    # swapMaster refuses masters with more pins, so the twin is a new
    # instance of the same name on the old nets
    set twin_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst_name   [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $twin_master $inst_name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr scan_flop_count
}
puts "scan flops: $scan_flop_count"
