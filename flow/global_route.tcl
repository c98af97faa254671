# ============================================================================
# global_route.tcl
# Global route, repair on routed wires and antennas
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

proc report_slack {name} {
    set summary {}
    foreach {corner library rules} $::corners {
        lappend summary [format "%-6s %-14s setup wns %9.3f ns  tns %11.3f ns  hold wns %9.3f ns" \
            $corner $library [worst_slack -corner $corner -max] \
            [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
    puts "$name:\n[join $summary \n]"
    return [join $summary \n]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
source flow/route_layers.tcl
route_layers

set_placement_padding -masters ${cell_prefix}__conb_1 -left 1 -right 1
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

# Repair passes over nets that case analysis holds constant, so the trees of
# test_mode and scan_en, stretched when the clock gates went to their taps,
# kept slews of up to 8.6 ns and their limits went unchecked. The two ports
# are set free while repair mends slew, capacitance and fanout, and held
# again for timing repair.
#
# Repair keeps a fifth of each limit in hand, since run r09's detailed
# routes ended with 347 slew and 67 capacitance misses at sign-off.
proc repair_electrical {} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}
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

# The repaired block is saved ahead of antenna repair, which ends the most
# runs of this stage that fail.
save_stage 10_1_timing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes go in against a ratio 30% below the limit, because the detailed
# routes run longer than the global ones.
# The trunk nets are dont_touch, which stops a diode from joining them
# (ODB-0373). On met3 and met4 their long runs break the ratio too (run r15),
# so dont_touch is taken off for the repair alone.
set antennas_before [check_antennas -report_file $build/reports/10_antennas_before.rpt]
set untouched {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        lappend untouched $net
        $net setDoNotTouch 0
    }
}
repair_antennas ${cell_prefix}__diode_2 -iterations 5 -ratio_margin 30
foreach net $untouched {
    $net setDoNotTouch 1
}

# On run r18 the session held no global routes after the repair's last
# round, which placed one diode, and the next estimate stopped the stage
# (EST-0005). The block is then routed again, diodes and all.
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "antennas: no global routes after repair ($message), routed again"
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
set after [report_slack "after repair"]
set handle [open $build/reports/10_global_route.rpt w]
puts $handle "before repair\n$before\n\nafter repair\n$after\n"
puts $handle "antennas: $antennas_before nets before repair, $antennas_after after"
close $handle
sta::redirect_file_append_begin $build/reports/10_global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
