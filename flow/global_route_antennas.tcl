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
# The trunk nets keep their dont_touch here, so repair leaves them alone
# (ODB-0373 where it tries). Runs r18 and r22 took dont_touch off for this
# repair, and both ended it with no global routes left in the session
# (EST-0005); the full route that followed ended with overflow on r22. The
# trunks carry non-default rules, which stopped global routing in the same
# repair on the detailed routes (GRT-0183) until the rules came off there.
# Their diodes are placed by the route stage's rounds
# (flow/route_antennas.tcl), which lift both the rule and dont_touch.
estimate_parasitics -global_routing
set antennas_before [check_antennas -report_file $build/reports/10_antennas_before.rpt]
set start [clock seconds]
set diodes [repair_antennas ${cell_prefix}__diode_2 -iterations 5 -ratio_margin 30]
puts [format "antennas: %d nets before repair, %d diodes, %.1f min" \
    $antennas_before $diodes [expr {([clock seconds] - $start) / 60.0}]]

# Should the session still hold no global routes, the block is routed again,
# diodes and all, and the report says so.
set rerouted 0
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "WARNING: antennas: no global routes after repair ($message), routed again"
    set rerouted 1
    global_route -congestion_report_file $build/reports/10_congestion_reroute.rpt \
        -congestion_iterations 50 -allow_congestion
}

# Diodes load their nets: on run r09's global routes, up to eight diodes on
# one net took its slew to 2.13 ns against 1.5 ns. Slew and capacitance are
# mended once more after them.
estimate_parasitics -global_routing
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_congestion_antennas.rpt
set antennas_after [check_antennas -report_file $build/reports/10_antennas_after.rpt]
puts "antennas: $antennas_before nets before repair, $antennas_after after"
check_placement -verbose
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match macro_out_buf_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
puts "global route: $fixed SRAM read data buffers fixed again"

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
file copy -force $build/reports/10_1_timing.rpt $build/reports/10_global_route.rpt
set handle [open $build/reports/10_global_route.rpt a]
puts $handle "\nafter antenna repair\n$after\n"
puts $handle "antennas: $antennas_before nets before repair, $diodes diodes, $antennas_after after"
puts $handle "full route again after the diodes: [expr {$rerouted ? {yes} : {no}}]"
close $handle
sta::redirect_file_append_begin $build/reports/10_global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
