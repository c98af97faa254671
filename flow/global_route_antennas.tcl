# ============================================================================
# global_route_antennas.tcl
# Antenna diodes on the global routes, then electrical and setup repair
# ============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
lappend corners typical tt_025C_1v80 nom
open_stage 10_1_timing
set_dont_use [get_lib_cells */${cell_prefix}__and2_0]

source flow/route_layers.tcl
source flow/route_repair.tcl
route_layers
set_placement_padding -masters ${cell_prefix}__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes go in against a ratio 30% below the limit, because the detailed
# routes run longer than the global ones.
#
# Repair joins diodes to every net over its ratio, the trunks' too, and stops
# on a dont_touch net (ODB-0373), so dont_touch comes off for the repair alone.
# The trunks also carry non-default rules, which stopped global routing in
# the same repair on the detailed routes (GRT-0183) until the rules came off
# there (flow/route_antennas.tcl); they come off here in the same way and go
# back after it.
set antennas_before [check_antennas -report_file $build/reports/10_antennas_before.rpt]
set kept_rules     {}
set kept_untouched {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend kept_rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
    if {[$net isDoNotTouch]} {
        lappend kept_untouched $net
        $net setDoNotTouch 0
    }
}
puts "antennas: [expr {[llength $kept_rules] / 2}] nets with a non-default rule, [llength $kept_untouched] dont_touch, both lifted for the repair"
set start [clock seconds]
set diodes [repair_antennas ${cell_prefix}__diode_2 -iterations 5 -ratio_margin 30 -diode_only]
foreach {net rule} $kept_rules {
    $net setNonDefaultRule $rule
}
foreach net $kept_untouched {
    $net setDoNotTouch 1
}
puts [format "antennas: %d nets before repair, %d diodes, %.1f min" \
    $antennas_before $diodes [expr {([clock seconds] - $start) / 60.0}]]

save_stage 10_2_antennas
set handle [open $build/reports/10_2_antennas.rpt w]
puts $handle "antennas: $antennas_before nets before repair, $diodes diodes"
close $handle

# ----------------------------------------------------------------------------
# Repair after the diodes
# ----------------------------------------------------------------------------
# The repair runs in the antenna session, on the routes that the antenna
# repair left in memory. Run r23's antenna rerouting left pins without a
# route (EST-0026), so the flow once saved the block here and routed it
# again in full in a session of its own. On runs r35 and r37 that full route
# did not end: after 50 congestion rounds with overflow left, the router
# dropped one clock net's non-default rule and began 50 more, for more than
# two and a half hours. In a fresh session on the saved routes, the first
# incremental round after electrical repair stopped with GRT-0183 (heap
# underflow). Here, on r37's database, the estimate found every net routed
# and the same round took under a minute. The clock trunks' non-default
# rules stay off for the incremental rounds and go back before the save.
set kept_rules {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend kept_rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}

# Diodes load their nets: on run r09's global routes, up to eight diodes on
# one net took its slew to 2.13 ns against 1.5 ns. Slew and capacitance are
# mended once more after them.
estimate_parasitics -global_routing
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_congestion_antennas.rpt

# Diodes and the electrical repair after them move and load nets that the
# first session's setup repair had met, so setup is repaired once more.
estimate_parasitics -global_routing
set setup_before [worst_slack -max]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_congestion_repair.rpt
estimate_parasitics -global_routing
puts [format "global route: setup wns %.3f ns after the diodes, %.3f ns after its repair" \
    $setup_before [worst_slack -max]]
set antennas_after [check_antennas -report_file $build/reports/10_antennas_after.rpt]
puts "antennas: $antennas_after nets on the new routes"
check_placement -verbose
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match macro_out_buf_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
puts "global route: $fixed SRAM read data buffers fixed again"

foreach {net rule} $kept_rules {
    $net setNonDefaultRule $rule
}
puts "global route: [expr {[llength $kept_rules] / 2}] non-default rules restored"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_constraints 10_global_route
check_macros
check_supplies
save_stage 10_global_route

estimate_parasitics -global_routing
set after [report_slack "after antenna repair"]
exec cat $build/reports/10_1_timing.rpt $build/reports/10_2_antennas.rpt > $build/reports/10_global_route.rpt
set handle [open $build/reports/10_global_route.rpt a]
puts $handle "\nafter antenna repair\n$after\n"
puts $handle "antennas: $antennas_after antenna nets after the route"
close $handle
sta::redirect_file_append_begin $build/reports/10_global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
