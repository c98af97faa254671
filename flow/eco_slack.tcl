# ============================================================================
# eco_slack.tcl
# ECO slack figures and their before-and-after rule
# ============================================================================

# Worst slack, total negative slack and failing endpoints of each corner
proc corner_slack {} {
    set figures {}
    foreach {corner library rules} $::corners {
        set row [list $corner $library]
        foreach limit {max min} {
            set failing [find_timing_paths -path_delay $limit -corner $corner -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            lappend row [worst_slack -corner $corner -$limit] [total_negative_slack -corner $corner -$limit] \
                [llength $failing]
        }
        lappend figures $row
    }
    return $figures
}

proc format_slack {figures} {
    set lines [list [format "%-8s %-14s %10s %10s %9s %10s %10s %9s" \
        corner library "setup wns" "setup tns" endpoints "hold wns" "hold tns" endpoints]]
    foreach row $figures {
        lassign $row corner library setup_wns setup_tns setup_count hold_wns hold_tns hold_count
        lappend lines [format "%-8s %-14s %10.3f %10.3f %9d %10.3f %10.3f %9d" \
            $corner $library $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
    }
    return [join $lines \n]
}

# Figures of one stage and mode, kept between sessions
proc slack_file {stage mode} {
    return $::build/reports/${stage}_$mode.slack
}

proc write_slack {stage mode figures} {
    set handle [open [slack_file $stage $mode] w]
    puts $handle $figures
    close $handle
}

proc read_slack {stage mode} {
    set file [slack_file $stage $mode]
    if {![file readable $file]} {
        error "no slack figures $file"
    }
    set handle [open $file]
    set figures [string trim [read $handle]]
    close $handle
    return $figures
}

# What the round made worse in one mode. A miss that grows, a new miss,
# more failing endpoints or more total negative slack is worse; a met slack
# that shrinks but stays met is not. Hold must also end met at every corner
# in every mode, because no later stage repairs it.
proc slack_worse {mode before after} {
    if {[lmap row $before {lindex $row 0}] ne [lmap row $after {lindex $row 0}] || ![llength $before]} {
        error "$mode: slack figures before and after cover different corners"
    }
    set worse {}
    foreach row_before $before row_after $after {
        set corner [lindex $row_before 0]
        foreach {check index} {setup 2 hold 5} {
            lassign [lrange $row_before $index end] wns_before tns_before count_before
            lassign [lrange $row_after  $index end] wns_after  tns_after  count_after
            foreach value [list $wns_before $tns_before $count_before $wns_after $tns_after $count_after] {
                if {![string is double -strict $value]} {
                    error "$mode $corner $check: '$value' is no slack figure"
                }
            }
            if {round($wns_after * 1000) < round(min($wns_before, 0) * 1000)} {
                lappend worse [format "%s %s %s wns %.3f ns, was %.3f ns" $mode $corner $check $wns_after $wns_before]
            } elseif {$check eq "hold" && round($wns_after * 1000) < 0} {
                lappend worse [format "%s %s hold wns %.3f ns, still negative" $mode $corner $wns_after]
            }
            if {round($tns_after * 1000) < round($tns_before * 1000)} {
                lappend worse [format "%s %s %s tns %.3f ns, was %.3f ns" $mode $corner $check $tns_after $tns_before]
            }
            if {$count_after > $count_before} {
                lappend worse "$mode $corner $check failing endpoints $count_after, was $count_before"
            }
        }
    }
    return $worse
}

# The rule must flag a hold miss that a round brings in, or it judges
# nothing.
proc check_slack_rule {} {
    set before {{slow ss_100C_1v60 0.100 0.0 0 0.010 0.0 0}}
    set after  {{slow ss_100C_1v60 0.100 0.0 0 -0.005 -0.005 1}}
    if {[llength [slack_worse test $before $after]] != 3} {
        error "the before-and-after rule does not flag a crafted hold miss"
    }
}
