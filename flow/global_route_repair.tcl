# ============================================================================
# global_route_repair.tcl
# Global route again after the antenna diodes, and electrical repair
# ============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
lappend corners typical tt_025C_1v80 nom
open_stage 10_2_antennas
set_dont_use [get_lib_cells */${cell_prefix}__and2_0]

source flow/route_layers.tcl
source flow/route_repair.tcl
route_layers
set_placement_padding -masters ${cell_prefix}__conb_1 -left 1 -right 1

# Antenna repair's own rerouting leaves nets without global routes in this
# version of the tool. Runs r18 and r22 found none in the session after it
# (EST-0005). Run r23's first two antenna sessions found 1,000 or more pins
# without a route (EST-0026, once with jumpers allowed and once with diodes
# only); the estimate then left their parasitics invalid, and electrical
# repair and a full route both refused to start (EST-0104). The block is
# therefore routed again in full, diodes and all, in this fresh session and
# before any estimate.
global_route -congestion_report_file $build/reports/10_congestion_reroute.rpt \
    -congestion_iterations 50 -allow_congestion

# Diodes load their nets: on run r09's global routes, up to eight diodes on
# one net took its slew to 2.13 ns against 1.5 ns. Slew and capacitance are
# mended once more after them.
estimate_parasitics -global_routing
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_congestion_antennas.rpt

# The full route undoes part of the setup repair that the first session made
# on the old routes: on run r23 it left setup at -3.711 ns at ss_100C_1v60,
# on a net of the engine's entry time that the route took round the engine
# (0.925 pF into an o21ai_0), with eleven more endpoints to -0.725 ns. Setup
# is repaired once more on the new routes.
estimate_parasitics -global_routing
set setup_before [worst_slack -max]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_congestion_repair.rpt
estimate_parasitics -global_routing
puts [format "global route: setup wns %.3f ns after the full route, %.3f ns after its repair" \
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
