# ============================================================================
# global_route_repair.tcl
# Electrical and setup repair after the antenna diodes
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

# The routes that antenna repair left are kept. In run r23's sessions its
# own rerouting left pins without a route (EST-0026), so this session once
# routed the block again in full. On the databases of runs r35 and r37 that
# full route with its congestion rounds had not ended after two and a half
# hours, while a fresh session on r37's antenna database estimated every net
# from the saved routes without a warning. An empty incremental round loads
# the saved routes into the router, so that the later rounds can update them.
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_congestion_reroute.rpt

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
