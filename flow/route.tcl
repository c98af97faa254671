# ============================================================================
# route.tcl
# Fill, detailed route and antenna rounds
# ============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
open_stage 10_global_route

# Detailed routing is most of the run time, so it takes fourteen threads
# where the other stages take six. The count is fixed so that runs repeat
# exactly.
set_thread_count 14

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap and filler cells go in ahead of detailed routing, so that the router
# sees them. Decap cells added after routing can break spacing to the wires.
set fillers {}
foreach name {decap_12 decap_8 decap_6 decap_4 decap_3 fill_2 fill_1} {
    lappend fillers ${cell_prefix}__$name
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set route_options [list \
    -output_drc           $build/reports/10_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose              1]
detailed_route {*}$route_options

# The routed block is saved before antenna repair, which took two hours of
# routing with it when it stopped on an error.
save_stage 10_route

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# A net still over its ratio on the detailed wires gets diodes. The fill is
# taken out to make room for them and put back before the next route.
# The clock trunks' nets are kept from repair by dont_touch, which also
# stops a diode from joining them (ODB-0373), and the non-default rules of
# the clock nets stopped global routing in a repair round (GRT-0183). Both
# are taken off, since no timing repair follows. A round that stops leaves
# the block saved before it.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set antennas [check_antennas -report_file $build/reports/10_antennas_route.rpt]
set round 0
while {$antennas && $round < 2} {
    incr round
    if {[catch {
        remove_fillers
        repair_antennas ${cell_prefix}__diode_2 -iterations 1 -ratio_margin 10
        filler_placement $fillers
        global_connect
        detailed_route {*}$route_options
    } message]} {
        puts "WARNING: antenna round $round stopped ($message); the block saved before it stands"
        exit
    }
    save_stage 10_route
    set antennas [check_antennas -report_file $build/reports/10_antennas_route.rpt]
}
puts "antennas: $antennas nets after detailed route and $round rounds of repair"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The router's report lists one block per violation.
set handle [open $build/reports/10_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $violations violations, $antennas antenna nets"

check_placement -verbose
check_constraints 10_route
check_macros
check_supplies
# A block that is not clean is still saved, so that sign-off lists each
# remaining fault.
if {$violations || $antennas || ![design_is_routed -verbose]} {
    puts "WARNING: routing is not clean, see $build/reports/10_route_drc.rpt and 10_antennas_route.rpt"
}
save_stage 10_route
