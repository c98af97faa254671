# ============================================================================
# trunk_parasitics.tcl
# Clock trunk wire capacitance and gate arrival, estimated against extracted
# ============================================================================
# The clock tree stage balances the trunks on wire parasitics estimated from
# placement. This script reads a routed database once with that estimate and
# once with its extracted SPEF, or a globally routed database with the
# estimate from its global routes, and prints for each trunk net its
# half-perimeter and wire capacitance, and for each clock gate its clock
# arrival at ss_100C_1v60, so that the two can be set side by side.
#
#   TRUNK_DB     routed database (default build/boerne_hpu/6_final.odb)
#   TRUNK_SPEF   its slow-corner SPEF (default: the database's _slow.spef)
#   TRUNK_MODE   estimate (placement), global (global routes) or extracted
#
# Output lines:
#   NET  <driver> <net> <loads> <hpwl um> <wire fF>
#   GATE <gate> <clock arrival ns>
# and a SUM line for each group of trunk nets named by its driver's prefix.

source flow/lib.tcl
set_thread_count 3

set database [expr {[info exists ::env(TRUNK_DB)] ? $::env(TRUNK_DB) : "$build/6_final.odb"}]
set spef     [expr {[info exists ::env(TRUNK_SPEF)] ? $::env(TRUNK_SPEF) : "[file rootname $database]_slow.spef"}]
set mode     [expr {[info exists ::env(TRUNK_MODE)] ? $::env(TRUNK_MODE) : ""}]
if {$mode ni {estimate global extracted}} {
    error "TRUNK_MODE must be estimate, global or extracted, not '$mode'"
}
if {![file readable $database]} {
    error "no readable database $database"
}

set corners [list slow ss_100C_1v60 max]
set clock_tree_built 1
read_timing_views
read_db $database
read_constraints func
set_corner_rc
if {$mode eq "extracted"} {
    if {![file readable $spef]} {
        error "no readable SPEF $spef"
    }
    read_spef -corner slow $spef
} elseif {$mode eq "global"} {
    source flow/route_layers.tcl
    route_layers
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Wire capacitance of a net in fF, from report_net
proc wire_cap {name} {
    sta::redirect_string_begin
    report_net -digits 6 $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance:\s*([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?} $text -> low high]} {
        error "no wire capacitance for $name in:\n$text"
    }
    set value [expr {$high ne "" ? $high : $low}]
    return [expr {$value * 1000.0}]
}

set groups {core_first core_second core_upper core_up core_lower core_row core_pipe core_engine core_walk
    core_member column_}
set sums {}
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "*__clkinv_*" [[$inst getMaster] getName]]} {
        continue
    }
    if {![string match core_* $name] && ![string match column_* $name]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set box [$net getTermBBox]
    set hpwl [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
    set cap [wire_cap [$net getName]]
    puts [format "NET  %-28s %-32s %3d %9.1f %9.2f" $name [$net getName] [expr {[llength [$net getITerms]] - 1}] \
        $hpwl $cap]
    incr count
    foreach group $groups {
        if {[string match ${group}* $name]} {
            foreach {key value} [list "$group hpwl" $hpwl "$group cap" $cap] {
                if {![dict exists $sums $key]} {
                    dict set sums $key 0.0
                }
                dict set sums $key [expr {[dict get $sums $key] + $value}]
            }
            break
        }
    }
}
if {$count == 0} {
    error "no trunk inverters in $database"
}
foreach group $groups {
    if {[dict exists $sums "$group hpwl"]} {
        set hpwl [dict get $sums "$group hpwl"]
        set cap  [dict get $sums "$group cap"]
        puts [format "SUM  %-12s hpwl %9.1f um  wire %9.2f fF  %.3f fF/um" $group $hpwl $cap [expr {$cap / $hpwl}]]
    }
}

foreach inst [$block getInsts] {
    if {![string match "*__sdlclkp_*" [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    set pin [get_pins [string map {\\ ""} [$inst getName]]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
        error "no clock arrival at [$inst getName]/CLK"
    }
    puts [format "GATE %-44s %7.3f" [$inst getName] $arrival]
}
puts "INFO $mode parasitics, $count trunk nets, $database"
