# ============================================================================
# global_route_antennas.tcl
# Antenna diodes on the global routes, in a session of their own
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

# The repair's own rerouting leaves nets without global routes in this
# version of the tool, and an estimate on such routes leaves parasitics that
# the next repair or route refuses (EST-0104), so the block is saved here and
# routed again in full in a session of its own (flow/global_route_repair.tcl).
save_stage 10_2_antennas
set handle [open $build/reports/10_2_antennas.rpt w]
puts $handle "antennas: $antennas_before nets before repair, $diodes diodes"
close $handle
