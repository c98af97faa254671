# ============================================================================
# global_route.tcl
# Global route, and electrical and setup repair on the routed wires
# ============================================================================

source flow/lib.tcl

set ::clock_tree_built 1

# Sign-off times the typical corner too, and run r09's detailed route missed
# hold by most there (-0.109 ns at tt_025C_1v80 against -0.055 ns at
# ff_n40C_1v95), where the slow and fast corners that the earlier stages
# repair showed none. From here on repair sees all three.
lappend corners typical tt_025C_1v80 nom
open_stage 9_cts

# An and2_0 beside most other cells breaks the kit's npc.2 rule, since its
# nitride cut is taller than theirs (nine markers on run r07's GDS). Every
# one becomes an and2_1, which has the same outline and pins, ahead of
# routing, and repair may not choose it again.
set swapped 0
set and2_1 [[ord::get_db] findMaster ${cell_prefix}__and2_1]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "${cell_prefix}__and2_0"} {
        $inst swapMaster $and2_1
        incr swapped
    }
}
set_dont_use [get_lib_cells */${cell_prefix}__and2_0]
puts "global route: $swapped and2_0 cells swapped for and2_1"

# The buffers at the SRAM read data pins are fixed where the floorplan query
# put them, side by side along each macro edge. Repair that sized one up in
# place grew it over its fixed neighbour, which no legalizer can move: run
# r20 stopped on ten such overlaps (DPL-0033). Held from repair by
# dont_touch, they stopped it instead (RSZ-3006, run r21), since repair
# buffers the short net from the SRAM pin to the buffer. They are therefore
# released for the stage's legalizations, which move them by a few sites at
# most, and fixed again where they end at its close.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match macro_out_buf_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "global route: $released SRAM read data buffers released for legalization"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
source flow/route_layers.tcl
source flow/route_repair.tcl
route_layers

set_placement_padding -masters ${cell_prefix}__conb_1 -left 1 -right 1

# The clock trunks' non-default rules come off for global routing and go
# back before the save, as in the antenna session. With them on, run r38's
# first route stopped in its 41st congestion round with GRT-0183 (heap
# underflow) on a trunk net, and its earlier attempt, after 50 rounds with
# overflow left, dropped one trunk's rule (GRT-0273) and began 50 more.
set kept_rules {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend kept_rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
puts "global route: [expr {[llength $kept_rules] / 2}] non-default rules lifted"

# The router stops after 50 rounds of rerouting with what overflow is left,
# so that the detailed router and its report show where it lies, rather
# than stopping the flow here.
global_route -congestion_report_file $build/reports/10_congestion.rpt -verbose \
    -congestion_iterations 50 -allow_congestion

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set before [report_slack "before repair"]

repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_congestion_design.rpt

# Setup repair takes every violating endpoint, not only the worst: run r09
# left 39 endpoints failing on its detailed route. Hold is repaired in a
# session of its own after this stage (flow/global_route_hold.tcl). Here it
# took about 50 minutes on run r15 and then left work for that session,
# which on run r12 mended alone what this stage had left.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_congestion_timing.rpt

# The repaired block is saved ahead of antenna repair, which ended the most
# runs of this stage that failed. Antennas are repaired in a session of
# their own (flow/global_route_antennas.tcl), so that a change there
# restarts from this database rather than from the clock tree.
global_connect
check_placement -verbose
foreach {net rule} $kept_rules {
    $net setNonDefaultRule $rule
}
save_stage 10_1_timing

estimate_parasitics -global_routing
set after [report_slack "after timing repair"]
set handle [open $build/reports/10_1_timing.rpt w]
puts $handle "before repair\n$before\n\nafter timing repair\n$after"
close $handle
