# ============================================================================
# global_route_hold.tcl
# Functional hold repair on the global routes, in a session of its own
# ============================================================================

source flow/lib.tcl

# Within the global route stage, hold repair came after setup repair had
# taken out buffers, and on run r10 it inserted one buffer and left hold at
# -1.097 ns at ss_100C_1v60 on the link capture registers' input paths
# (RSZ-0064). The same repair in a session of its own, on the saved global
# routes, mended every endpoint. It runs last, after the shift mode's, at
# all three corners, with the margin set in flow/route_layers.tcl.
set ::clock_tree_built 1
lappend corners typical tt_025C_1v80 nom
open_stage 10_global_route
set_dont_use [get_lib_cells */${cell_prefix}__and2_0]

source flow/route_layers.tcl
route_layers
estimate_parasitics -global_routing
set before [worst_slack -min]
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
set_placement_padding -masters ${cell_prefix}__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_congestion_hold.rpt
estimate_parasitics -global_routing
set after [worst_slack -min]
set setup [worst_slack -max]
check_placement -verbose

global_connect
check_constraints 10_global_route_hold
check_macros
check_supplies
save_stage 10_global_route

set handle [open $build/reports/10_global_route_hold.rpt w]
puts $handle [format "func hold wns before repair %.3f ns, after %.3f ns; setup wns %.3f ns" $before $after $setup]
close $handle
puts [format "func hold wns before repair %.3f ns, after %.3f ns; setup wns %.3f ns" $before $after $setup]
