# ============================================================================
# global_route_shift.tcl
# Hold repair of the scan shift mode on the global routes
# ============================================================================

source flow/lib.tcl

# Shift mode gives the ports budgets that follow the tree, so an output
# register that the tree clocks early misses hold there only: run r09's
# detailed route missed it on link_stall[1] and [2] by up to 0.055 ns at
# tt_025C_1v80, which functional repair does not see. The shift paths get
# their hold repair in a session of their own, on the global routes, at all
# three corners and with the margin of the functional repair.
set ::clock_tree_built 1
lappend corners typical tt_025C_1v80 nom
open_stage 10_global_route shift
set_dont_use [get_lib_cells */${cell_prefix}__and2_0]

source flow/route_layers.tcl
route_layers
estimate_parasitics -global_routing
set before [worst_slack -min]
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
set_placement_padding -masters ${cell_prefix}__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_congestion_shift.rpt
estimate_parasitics -global_routing
set after [worst_slack -min]
check_placement -verbose

global_connect
check_constraints 10_global_route_shift
check_macros
check_supplies
save_stage 10_global_route

set handle [open $build/reports/10_global_route_shift.rpt w]
puts $handle [format "shift hold wns before repair %.3f ns, after %.3f ns" $before $after]
close $handle
puts [format "shift hold wns before repair %.3f ns, after %.3f ns" $before $after]
