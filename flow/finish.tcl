# =============================================================================
# finish.tcl    Fill, final database, DEF, netlist and parasitics
# =============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_db $build_dir/5_2_eco.odb
read_corner_views
set ::clock_tree_built 1
read_constraints
set_wire_estimates

set start [clock seconds]
file delete $build_dir/final.rpt

# =============================================================================
# Fill
# =============================================================================

# Plain fillers only, because decap cells placed after routing can break
# the spacing to wires. Each threshold flavour has its own implant, so each
# gets its own fillers.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# =============================================================================
# Supply via pads over the SRAMs
# =============================================================================

# The tag SRAMs' M4 supply pins are 96 nm bars, and the M4 pads of the grid's
# vias onto them take the bar's height. The layout rules forbid an M4 shape
# whose height is an even multiple of the layer's width. Inside the SRAM the
# pad merges with its bar, but the SRAM cell is empty in the GDS, so in the
# top's layout the pad stands alone. Each such pad is trimmed by half a width
# at top and bottom, which keeps it inside the bar and legal on its own.
set block    [ord::get_db_block]
set m4_width [[[ord::get_db_tech] findLayer M4] getWidth]
set trimmed  {}
foreach via [$block getVias] {
    if {![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M4"} {
        continue
    }
    set rows      [$params getNumCutRows]
    set enclosure [$params getYBottomEnclosure]
    set height    [expr {2 * $enclosure + $rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
    if {$height % (2 * $m4_width) != 0 || $height > 20 * $m4_width} {
        continue
    }
    if {2 * $enclosure < $m4_width} {
        error "[$via getName]: its M4 pad of $height is too narrow to trim"
    }
    $params setYBottomEnclosure [expr {$enclosure - $m4_width / 2}]
    $via setViaParams $params
    lappend trimmed $via
    puts "M4 pad of [$via getName] trimmed from $height to [expr {$height - $m4_width}]"
}

# Every trimmed pad must stand on an SRAM's supply pin
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_boxes [$inst getBBox]
    }
}
set pads 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] ni $trimmed} {
                continue
            }
            lassign [$box getViaXY] x y
            set inside 0
            foreach outline $sram_boxes {
                if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                error "a trimmed M4 pad of [[$box getBlockVia] getName] at $x $y lies outside every SRAM"
            }
            incr pads
        }
    }
}
puts "M4 pads trimmed: $pads, of [llength $trimmed] via definitions"

# =============================================================================
# Views
# =============================================================================

# The router's patches live only in the database and the DEF, so both are
# written before extraction
source [file dirname [info script]]/spares.tcl
write_spare_list $build_dir/spares.txt
write_db  $build_dir/final.odb
write_def $build_dir/final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# =============================================================================
# Parasitics
# =============================================================================

# ASAP7 has one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

# =============================================================================
# Reports
# =============================================================================

report_insertion $build_dir/final.rpt "insertion with extracted parasitics"

set report [open $build_dir/final.rpt a]
puts $report [format "worst_setup_slack_ns %.4f" [expr {[worst_slack -max] / 1000.0}]]
puts $report [format "setup_tns_ns %.4f" [expr {[total_negative_slack -max] / 1000.0}]]
puts $report [format "worst_hold_slack_ns %.4f" [expr {[worst_slack -min] / 1000.0}]]
puts $report [format "hold_tns_ns %.4f" [expr {[total_negative_slack -min] / 1000.0}]]
puts $report [format "run_seconds %d" [expr {[clock seconds] - $start}]]
close $report
report_checks -path_delay max -group_path_count 5 > $build_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt
report_design_area
