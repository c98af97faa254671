# ============================================================================
# eco_check.tcl
# Slack of one ECO stage and mode, and the stage verdict
# ============================================================================

source flow/lib.tcl
source flow/eco_slack.tcl

# Each round times only its own mode, so this session times the mode that
# a round leaves out: shift on the routed block before the rounds, func on
# the block after them. With ECO_VERDICT set it then judges the whole stage
# in both modes, from the routed block to the ECO's block.
set stage $::env(ECO_STAGE)
set mode  $::env(ECO_MODE)

set ::clock_tree_built 1
lappend corners typical tt_025C_1v80 nom
set_thread_count 4
open_stage $stage $mode

foreach {corner library rules} $corners {
    read_spef -corner $corner $build/${stage}_$corner.spef
}
set figures [corner_slack]
write_slack $stage $mode $figures
puts "eco: $mode mode on $stage\n[format_slack $figures]"

if {![info exists ::env(ECO_VERDICT)]} {
    exit 0
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
check_slack_rule
set worse {}
set handle [open $build/reports/11_eco_modes.rpt w]
foreach checked {func shift} {
    set before [read_slack 10_route $checked]
    set after  [read_slack 11_eco $checked]
    puts $handle "$checked mode, 10_route\n[format_slack $before]\n"
    puts $handle "$checked mode, 11_eco\n[format_slack $after]\n"
    lappend worse {*}[slack_worse $checked $before $after]
}
foreach line $worse {
    puts $handle "WORSE: $line"
}
close $handle

if {[llength $worse]} {
    file rename -force $build/11_eco.odb $build/11_eco_rejected.odb
    foreach line $worse {
        puts "ERROR: eco: worse after the stage: $line"
    }
    puts "ERROR: eco: the block is kept as 11_eco_rejected.odb, see $build/reports/11_eco_modes.rpt"
    exit 1
}
puts "eco: func and shift mode no worse than on 10_route, hold met in both"
