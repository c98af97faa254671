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
# are taken off for the repair alone and put back before detailed routing:
# run r10's round, which left the rule off, rerouted a trunk tap net with
# the default spacing beside its wide wires and broke met2 spacing.
# One round is run: each takes about an hour of detailed routing, and a
# second one in run r10 was stopped unfinished. A round that stops leaves
# the block saved before it.
set kept_rules {}
set kept_untouched {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend kept_rules $net [$net getNonDefaultRule]
    }
    if {[$net isDoNotTouch]} {
        lappend kept_untouched $net
    }
}
proc release_clock_nets {} {
    foreach {net rule} $::kept_rules {
        $net setNonDefaultRule NULL
    }
    foreach net $::kept_untouched {
        $net setDoNotTouch 0
    }
}
proc restore_clock_nets {} {
    foreach {net rule} $::kept_rules {
        $net setNonDefaultRule $rule
    }
    foreach net $::kept_untouched {
        $net setDoNotTouch 1
    }
}
puts "route: [expr {[llength $kept_rules] / 2}] nets with a non-default rule, [llength $kept_untouched] dont_touch"
set antennas [check_antennas -report_file $build/reports/10_antennas_route.rpt]
set round 0
while {$antennas && $round < 1} {
    incr round
    if {[catch {
        remove_fillers
        release_clock_nets
        repair_antennas ${cell_prefix}__diode_2 -iterations 1 -ratio_margin 10
        restore_clock_nets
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
