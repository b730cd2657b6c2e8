# =============================================================================
# eco_top.tcl    Top timing ECO on the routed database
# =============================================================================

source [file dirname [info script]]/common.tcl

set start [clock seconds]
set report_file $build_dir/5_2_eco.rpt
if {![info exists ::env(ECO_RESUME_ROUND)] || $::env(ECO_RESUME_ROUND) <= 1} {
    file delete $report_file
}
set session_script [file dirname [info script]]/eco_top_session.tcl
set extract_script [file dirname [info script]]/extract.tcl

# Each step runs in a session of its own: extraction, because it drops the
# router's patches from the database that it reads, and every timing
# session, because sign-off times one corner at a time and the port
# budgets then refer to another register than with several corners loaded
proc run_session {log settings} {
    dict for {name value} $settings {
        set ::env($name) $value
    }
    if {[catch {exec openroad -no_init -no_splash -exit $::session_script >& $::build_dir/logs/$log.log}]} {
        error "ECO session $log failed, see $::build_dir/logs/$log.log"
    }
}

proc extract_routed {database spef} {
    set ::env(EXTRACT_DATABASE) $database
    set ::env(EXTRACT_SPEF)     $spef
    if {[catch {exec openroad -no_init -no_splash -exit $::extract_script >& $::build_dir/logs/5_2_eco_extract.log}]} {
        error "extraction of $database failed, see $::build_dir/logs/5_2_eco_extract.log"
    }
}

proc count_lines {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [llength [lsearch -all -inline -not [split [read $handle] "\n"] ""]]
    close $handle
    return $count
}

# =============================================================================
# Rounds
# =============================================================================

# A round repairs with the slow, fast and typical corners each alone,
# routes every changed cell once, extracts, and times each corner alone. A session repairs only on a miss of its extracted
# timing. The hold margin then covers only the routed wire of the new hold
# buffers, whose nets are estimated in repair: the worst endpoint of run
# R09 lost 15.5 ps once they were routed. A further round, up to three,
# follows only on a miss after routing.
#
# A later round repairs at each corner alone, the slow corner first, so
# that a buffer which it adds for slew is in place before the fast
# corner's hold repair.
#
# ECO_RESUME_ROUND = N resumes an interrupted stage at round N from the
# routed database and extraction of round N-1 in the build folder; the run
# record states when a result was made so.
#
# Hold is repaired wherever a session's timing reads less than the top's
# hold margin of 5 ps (hold_floor), up to 16 ps (hold_margin), and a round
# is met only when every corner's extracted hold reaches the margin, so
# that the margin carries to sign-off as the partitions' 8 ps does. With a
# floor of 0, release 2.0's fast session found +0.0035 ns, repaired
# nothing, and sign-off read +0.0017 ns.
set hold_margin 16
set hold_floor  5
# No hold buffer on a net whose setup slack at SS is below 100 ps (see
# eco_top_session.tcl)
set setup_guard 100
# Every round repairs at each corner alone. A first pass with the slow and
# fast corners loaded together read release 3.0's routed top 27.2 ps short
# of hold at 620 endpoints, where the fast corner alone reads 21.5 ps short
# (with two corners loaded, the port budgets refer to the register nearest
# the mean clock arrival at both, not the one that sign-off, timing one
# corner at a time, takes); it added 1,092 hold buffers, setup at SS fell to
# -16.6 ps once they were routed, and the second round's setup repair
# stopped on a segmentation fault (runs R24 and R26). Repairing each corner
# alone, without the setup guard, lost the same way: -35.3 ps at SS after
# routing (run R24's rebuild of its top).
set passes_first {slow slow fast fast typical typical}
set passes_later {slow slow fast fast typical typical}
set first_round 1
set changed_total 0
if {[info exists ::env(ECO_RESUME_ROUND)] && $::env(ECO_RESUME_ROUND) > 1} {
    set first_round $::env(ECO_RESUME_ROUND)
    set previous [expr {$first_round - 1}]
    set database $build_dir/5_2_eco_round$previous.odb
    set spef $build_dir/5_2_eco_round$previous.spef
    foreach file [list $database $spef $build_dir/5_2_eco_round$previous.changed] {
        if {![file exists $file]} {
            error "cannot resume at round $first_round: $file is missing"
        }
    }
    set changed_total [count_lines $build_dir/5_2_eco_round$previous.changed]
    set report [open $report_file a]
    puts $report [format "%-40s %d" resumed_at_round $first_round]
    close $report
} else {
    set database $build_dir/5_route.odb
    set spef $build_dir/5_2_eco_round0.spef
    extract_routed $database $spef
}
set met 0

for {set round $first_round} {$round <= 3 && !$met} {incr round} {
    set passes [expr {$round == 1 ? $passes_first : $passes_later}]
    set work $build_dir/5_2_eco_work.odb
    set changed_file $build_dir/5_2_eco_round$round.changed
    file copy -force $database $work
    file delete $changed_file
    foreach {pass corners} $passes {
        run_session 5_2_eco_r${round}_$pass [dict create \
            ECO_ACTION repair ECO_LABEL r${round}_$pass ECO_CORNERS $corners \
            ECO_DB_IN $work ECO_DB_OUT $work ECO_SPEF $spef ECO_CHANGED $changed_file \
            ECO_HOLD_MARGIN $hold_margin ECO_HOLD_FLOOR $hold_floor ECO_SETUP_FLOOR 0 \
            ECO_SETUP_GUARD $setup_guard ECO_GUARD $build_dir/5_2_eco_r${round}_guard.txt]
    }
    set changed [count_lines $changed_file]
    incr changed_total $changed
    if {$changed == 0} {
        break
    }

    set routed $build_dir/5_2_eco_round$round.odb
    run_session 5_2_eco_r${round}_route [dict create \
        ECO_ACTION route ECO_LABEL r${round}_route ECO_DB_IN $work ECO_DB_OUT $routed \
        ECO_CHANGED $changed_file]
    set spef $build_dir/5_2_eco_round$round.spef
    extract_routed $routed $spef
    set database $routed

    set met 1
    foreach corner {slow typical fast} {
        set result_file $build_dir/5_2_eco_r${round}_$corner.result
        run_session 5_2_eco_r${round}_check_$corner [dict create \
            ECO_ACTION check ECO_LABEL r${round}_check_$corner ECO_CORNERS $corner \
            ECO_DB_IN $routed ECO_SPEF $spef ECO_RESULT $result_file]
        set handle [open $result_file]
        lassign [read $handle] setup hold electrical
        close $handle
        if {$setup < 0 || $hold < $hold_floor || $electrical} {
            set met 0
        }
    }
}
file delete $build_dir/5_2_eco_work.odb

# =============================================================================
# Result
# =============================================================================

set report [open $report_file a]
puts $report [format "%-40s %d" changed_cells $changed_total]
puts $report [format "%-40s %s" met_after_routing [expr {$changed_total ? $met : "no change"}]]
puts $report [format "%-40s %d" run_seconds [expr {[clock seconds] - $start}]]
close $report

# A database that needed no repair is passed on as the router wrote it
file copy -force $database $build_dir/5_2_eco.odb
