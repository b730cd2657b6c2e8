# =============================================================================
# common.tcl    Views, corners and grid pitches shared by stages
# =============================================================================

set_thread_count 4

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set build_root $::env(BUILD_ROOT)

set partition_levels {mcc_bank mcc_arb}

# Partition straps as {width spacing pitch offset} in um. The bank's lane
# pins stand between the M6 pairs, so the floorplan reads these as well.
set partition_m5 {0.120 0.072 5.400 0.300}
set partition_m6 {0.288 0.096 5.400 0.513}

# =============================================================================
# Views
# =============================================================================

proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(RAM_LEFS)] {
        read_lef $lef
    }
    if {$::level eq "mcc_top"} {
        foreach partition $::partition_levels {
            read_lef $::build_root/$partition/$partition.lef
        }
    }
}

# One corner per session (slow, typical or fast)
proc read_timing_views {corner} {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach lib [concat $::env(LIBS_$tag) $::env(RAM_LIBS)] {
        read_liberty $lib
    }
    if {$::level eq "mcc_top"} {
        foreach partition $::partition_levels {
            read_liberty $::build_root/$partition/${partition}_$corner.lib
        }
    }
}
