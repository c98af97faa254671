# ============================================================================
# eco.tcl
# Repair on the routed block, with extracted parasitics
# ============================================================================
# Antenna diodes go in after the last repair at global route, and the
# detailed routes differ from the global ones, so slew, capacitance and
# timing are repaired once more on the routed block. Only the cells that
# repair adds or changes move, and only their nets are routed again.

source flow/lib.tcl

set ::clock_tree_built 1
open_stage 10_route

# Fourteen threads, as in the route stage, fixed so that runs repeat
# exactly.
set_thread_count 14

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

proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The SPEF files come from flow/extract.tcl, since extraction in this
# session would leave the router diagonal wires.
foreach {corner library rules} $corners {
    read_spef -corner $corner $build/10_route_$corner.spef
}
set before [report_slack "before repair"]
set violators_before [electrical_violators]
puts "eco: $violators_before electrical violations before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
global_route -start_incremental

# Each cell's master, place and status before repair, so that the cells that
# repair leaves alone can be held in place and their wires kept.
set block [ord::get_db_block]
set previous [dict create]
foreach inst [$block getInsts] {
    dict set previous [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Each net's pins and wire, so that any net whose pins or wire repair changes
# is routed again, with or without a changed cell on it.
proc net_signature {net} {
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    set wire [$net getWire]
    return [list $pins [expr {$wire eq "NULL" ? 0 : [$wire count]}]]
}
set signatures [dict create]
foreach net [$block getNets] {
    dict set signatures [$net getName] [net_signature $net]
}

# A macro output that drives more loads than its Liberty allows (the SRAM
# views' default_max_fanout of 4) gets one buffer for all of them, which
# repair does not add on a macro's pin.
set macro_fanout 4
set macro_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] - 1 > $macro_fanout} {
            insert_buffer -buffer_cell ${cell_prefix}__buf_4 -net [get_nets [$net getName]] \
                -buffer_name macro_fanout_$macro_buffers -net_name macro_fanout_net_$macro_buffers
            incr macro_buffers
        }
    }
}
puts "eco: $macro_buffers macro outputs buffered for fanout"

# An and2_0 beside most other cells breaks the kit's npc.2 rule, since its
# nitride cut is taller than theirs. Every one becomes an and2_1, which has
# the same outline and pins, and repair may not choose it again.
set swapped 0
set and2_1 [[ord::get_db] findMaster ${cell_prefix}__and2_1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "${cell_prefix}__and2_0"} {
        $inst swapMaster $and2_1
        incr swapped
    }
}
set_dont_use [get_lib_cells */${cell_prefix}__and2_0]
puts "eco: $swapped and2_0 cells swapped for and2_1"

# Case analysis hides the test nets from repair (see global_route.tcl).
# Repair keeps a fifth of each limit in hand, because diodes and longer
# detailed routes have taken up to a third of the slew limit after repair.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Cells that repair left alone are locked while the new and resized ones
# are legalized, so that they keep their wires.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $previous $name]} {
        lassign [dict get $previous $name] master location status
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
}
set_placement_padding -masters ${cell_prefix}__conb_1 -left 1 -right 1
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# Every net on a cell that is new, resized or moved loses its wires and is
# routed again.
set changed 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $previous $name]} {
        lassign [dict get $previous $name] master location status
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        dict set nets $name $net
    }
}
set rerouted 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $changed cells new, resized or moved; [dict size $nets] nets on them, $rerouted unrouted"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/11_congestion.rpt

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
set fillers {}
foreach name {decap_12 decap_8 decap_6 decap_4 decap_3 fill_2 fill_1} {
    lappend fillers ${cell_prefix}__$name
}
filler_placement $fillers
global_connect
check_placement -verbose

set route_options [list \
    -output_drc           $build/reports/11_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose              1]
detailed_route {*}$route_options

# The routed block is saved before antenna repair, so that a repair round
# that stops leaves it to the final stage.
save_stage 11_eco
set handle [open $build/reports/11_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The clock trunks' nets are kept from repair by dont_touch, which also
# stops a diode from joining them (ODB-0373), and their non-default rule
# stopped global routing in a repair round (GRT-0183). Both are taken off,
# since no timing repair follows.
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set antennas [check_antennas -report_file $build/reports/11_antennas.rpt]
set round 0
set stopped ""
while {$antennas && $round < 3} {
    incr round
    if {[catch {
        remove_fillers
        repair_antennas ${cell_prefix}__diode_2 -iterations 1 -ratio_margin 10
        filler_placement $fillers
        global_connect
        detailed_route {*}$route_options
    } message]} {
        set stopped $message
        break
    }
    set antennas [check_antennas -report_file $build/reports/11_antennas.rpt]
    set handle [open $build/reports/11_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
if {$stopped ne ""} {
    puts "WARNING: antenna round $round stopped ($stopped); the block saved before it stands"
    set handle [open $build/reports/11_eco.rpt w]
    puts $handle "before repair, extracted from the detailed routes\n$before"
    puts $handle "electrical violations before repair: $violators_before"
    puts $handle "macro outputs buffered: $macro_buffers"
    puts $handle "and2_0 cells swapped for and2_1: $swapped"
    puts $handle "cells new, resized or moved: $changed; nets routed again: [dict size $nets]"
    puts $handle "antenna round $round stopped: $stopped"
    puts $handle "saved block: routing violations $violations; antenna nets $antennas ([expr {$round - 1}] rounds)"
    close $handle
    exit
}
puts "eco: $antennas antenna nets after $round rounds of repair"
puts "eco: $violations routing violations, $antennas antenna nets"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
check_constraints 11_eco
check_macros
check_supplies
if {$violations || $antennas || ![design_is_routed -verbose]} {
    puts "WARNING: routing is not clean, see $build/reports/11_eco_drc.rpt and 11_antennas.rpt"
}
save_stage 11_eco

set handle [open $build/reports/11_eco.rpt w]
puts $handle "before repair, extracted from the detailed routes\n$before"
puts $handle "electrical violations before repair: $violators_before"
puts $handle "macro outputs buffered: $macro_buffers"
puts $handle "and2_0 cells swapped for and2_1: $swapped"
puts $handle "cells new, resized or moved: $changed; nets routed again: [dict size $nets]"
puts $handle "routing violations after: $violations; antenna nets after: $antennas ($round rounds)"
close $handle
