# ============================================================================
# eco.tcl
# Clock trims and timing ECO on the routed block
# ============================================================================

source flow/lib.tcl
source flow/eco_slack.tcl

# One round for each mode. The functional round trims the clock and mends
# slew, capacitance, setup and hold; the shift round then mends the scan
# chains' hold, which the trims and the detailed routes can break and which
# functional constraints do not time.
set mode   [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set input  [dict get {func 10_route shift 11_1_eco} $mode]
set output [dict get {func 11_1_eco shift 11_eco} $mode]

set ::clock_tree_built 1
lappend corners typical tt_025C_1v80 nom
open_stage $input $mode
set_dont_use [get_lib_cells */${cell_prefix}__and2_0]

# Four threads, fixed so that runs repeat exactly
set_thread_count 4

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Pins over their slew or capacitance limit at any corner
proc electrical_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set misses {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} {
            lappend misses $pin
        }
    }
    return $misses
}

proc antenna_nets {report} {
    check_antennas -report_file $report
    set handle [open $report]
    set names [regexp -all -inline -line {^Net: (\S+)} [read $handle]]
    close $handle
    return [lmap {line name} $names {set name}]
}

proc routing_violations {} {
    set handle [open $::build/reports/${::output}_drc.rpt]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Distance in um by which a net's guides reach beyond the box of its pins
proc guide_reach {net} {
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    if {![llength $boxes]} {
        return 0
    }
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set reach 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set reach [expr {max($reach, $x_min - [$box xMin], [$box xMax] - $x_max, $y_min - [$box yMin], [$box yMax] - $y_max)}]
    }
    return [expr {$reach / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Routed length in um of a net's wire, vias left out
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set length 0
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia]} {
                incr length [expr {max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY])}]
            }
        }
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Trunk nets that lost more than a tenth of their wire. The 20 um floor
# keeps out the short clock pad nets, whose wires of 1 to 15 um change by
# more than a tenth whenever they are routed again.
proc cut_trunks {} {
    set cut {}
    dict for {name length} $::trunk_lengths {
        set net  [[ord::get_db_block] findNet $name]
        set lost [expr {$length - [wire_length $net]}]
        if {$lost > 0.1 * $length && $lost > 20} {
            lappend cut $net
        }
    }
    return $cut
}

# detailed_route cut the long runs of 12 clk_core trunk nets, the nets with
# the trunk's non-default rule, when it ran on run r12's routed block, even
# with nothing changed, and it still ended with no markers. A trunk net that
# comes out short is routed again from its guides. Cuts of a few um escape
# this test: the router's connectivity check (DRT-0206) found two such nets
# when it next ran on the block.
proc route_block {} {
    route_with_access
    set cut [cut_trunks]
    if {[llength $cut]} {
        puts "eco: [llength $cut] trunk nets cut by the router are routed again"
        foreach net $cut {
            odb::dbWire_destroy [$net getWire]
            lappend ::trunks_rerouted [$net getName]
        }
        route_with_access
    }
}

# On run r24's routed block, with 128 cells added, detailed_route stopped at
# the end of its first pass with DRT-1231 on a flop's reset pin that no
# change had touched: the pin had lost its access point beside a new cell.
# The nets on such pins lose their wires and the route runs again, up to
# three times.
proc route_with_access {} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$::route_options} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {![llength $pins] || $attempt >= 3} {
            error "detailed_route stopped: $message"
        }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "DRT-1231 names $pin, whose cell is not in the block"
            }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "DRT-1231 names $pin, which is on no net"
            }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend ::access_rerouted [$net getName]
            puts "eco: $pin has no access point (DRT-1231), [$net getName] is routed again"
        }
    }
}
set access_rerouted {}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------
# The routed block's SPEF files come from flow/extract.tcl, since extraction
# in this session would leave the router diagonal wires (DRT-1010), and the
# shift round reads those of the functional round. The reader drops a few
# nodes of the record port nets whose registers carry the port's name
# (STA-1652), which the final stage renames.
foreach {corner library rules} $corners {
    read_spef -corner $corner $build/${input}_$corner.spef
}

set before          [corner_slack]
set misses_before   [electrical_misses]
set antennas_before [antenna_nets $build/reports/${output}_antennas_before.rpt]
write_slack $input $mode $before
puts "eco: $mode mode before\n[format_slack $before]"
puts "eco: [llength $misses_before] slew and capacitance misses, [llength $antennas_before] antenna nets"

# A shift round with no hold miss passes the block on unchanged.
if {$mode eq "shift" && [worst_slack -min] >= 0} {
    file copy -force $build/$input.odb $build/$output.odb
    foreach {corner library rules} $corners {
        file copy -force $build/${input}_$corner.spef $build/${output}_$corner.spef
    }
    write_slack $output $mode $before
    puts "eco: shift hold met, $input passed on as $output"
    exit 0
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
remove_fillers

# Cells, nets and pins before the edits
set block [ord::get_db_block]
set previous [dict create]
foreach inst [$block getInsts] {
    dict set previous [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set pins_before  [dict create]
set reach_before [dict create]
set trunk_lengths [dict create]
foreach net [$block getNets] {
    dict set pins_before  [$net getName] [net_pins $net]
    dict set reach_before [$net getName] [guide_reach $net]
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set trunk_lengths [$net getName] [wire_length $net]
    }
}
set trunks_rerouted {}

source flow/route_layers.tcl
route_layers
global_route -start_incremental

# The legalizer builds its grid when it first runs, and insert_buffer, which
# asks it for a legal site, stopped with a floating point exception before
# that. The placement is legal here, so this run moves nothing.
detailed_placement

# Functional edits
set trims {}
set macro_buffers 0
if {$mode eq "func"} {
    # Clock trims
    # Delay cells in front of the clk_core gates whose sinks the routed trunk
    # brings early, chosen on the extracted parasitics (flow/clock_trim.tcl).
    source flow/trunk_plan.tcl
    source flow/clock_trim.tcl
    set trims [clock_trim]

    # Macro outputs
    # A macro's pin cannot be resized, so a pin over its limit gets a buffer
    # 4 um outside the macro edge nearest to it, which then drives the old wire.
    set macro_pins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set name [string map {\\[ [ \\] ]} [$inst getName]]/[[$iterm getMTerm] getName]
                    dict set macro_pins $name $iterm
                }
            }
        }
    }
    set gap [ord::microns_to_dbu 4.0]
    foreach pin [lsort -unique $misses_before] {
        if {![dict exists $macro_pins $pin]} {
            continue
        }
        set iterm [dict get $macro_pins $pin]
        set net   [sta::find_net [[$iterm getNet] getName]]
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell ${cell_prefix}__buf_4 -net $net \
            -buffer_name eco_macro_buf -net_name eco_macro_net]]
        set pin_box   [$iterm getBBox]
        set macro_box [[$iterm getInst] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set best {}
        foreach {distance point} [list \
            [expr {$x - [$macro_box xMin]}] [list [expr {[$macro_box xMin] - $gap}] $y] \
            [expr {[$macro_box xMax] - $x}] [list [expr {[$macro_box xMax] + $gap}] $y] \
            [expr {$y - [$macro_box yMin]}] [list $x [expr {[$macro_box yMin] - $gap}]] \
            [expr {[$macro_box yMax] - $y}] [list $x [expr {[$macro_box yMax] + $gap}]]] {
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $point]
            }
        }
        $buffer setLocation {*}[lindex $best 1]
        $buffer setPlacementStatus PLACED
        puts "eco: $pin buffered by [$buffer getName]"
        incr macro_buffers
    }

    # Slew and capacitance
    # repair_design warns that it has no estimated parasitics (EST-0027) and
    # times the extracted ones. With the source that repair_timing sets on a
    # routed block, it stopped on a net whose global route it could not rebuild
    # (RSZ-0074).
    repair_design

    # Setup
    # Cells are resized in place first, with a margin for the change of the
    # rerouted nets' wires. Buffers go in only where resizing leaves an endpoint
    # failing, because repair sees no wire on the nets that a buffer makes
    # (EST-0027): a buffer that split loads off a net on run r12's routes drove
    # 100 fF against its 80 fF limit once routed.
    set eco_setup_margin 0.05
    repair_timing -setup -sequence sizeup -setup_margin $eco_setup_margin -repair_tns 100
    puts [format "eco: setup wns %.3f ns after resizing" [worst_slack -max]]
    if {[worst_slack -max] < 0} {
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
            -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
        puts [format "eco: setup wns %.3f ns after buffering" [worst_slack -max]]
    }
}

# Hold
# Hold repair runs only when an endpoint of the round's mode misses. It then
# takes every endpoint under its margin.
if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 0.02
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Only new and resized cells move: the others are locked meanwhile and so
# keep their wires.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $previous $name] &&
        [dict get $previous $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
set_placement_padding -masters ${cell_prefix}__conb_1 -left 1 -right 1
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
# The route stage's antenna rounds legalize their diodes without the tie
# cells' padding, and on run r23 two tie cells had a diode beside them, which
# the router had routed with no marker. The padding is a placement margin and
# not a rule, and this stage moves neither cell, so the closing check takes
# the placement without it.
set_placement_padding -masters ${cell_prefix}__conb_1 -left 0 -right 0
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# A net is routed again when a cell on it is new, resized or moved, or when
# its pins changed.
set resized 0
set added   0
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $previous $name]} {
        lassign [dict get $previous $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
        incr resized
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
set removed [expr {[dict size $previous] - ([llength [$block getInsts]] - $added)}]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
# A trunk net that feeds a trim cell in place of a gate is routed again on
# purpose, so its wire length is no longer compared.
foreach name [dict keys $changed] {
    if {[dict exists $trunk_lengths $name]} {
        dict unset trunk_lengths $name
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build/reports/${output}_congestion.rpt

# The global router reroutes every net that it marked as changed too, so
# the count is taken from the nets left without wires.
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}
set rerouted [unrouted_nets]
puts "eco: $resized cells resized or moved, $added added, $removed removed; [llength $rerouted] nets to route"

# Detours
# Run r08's incremental global route detoured about 120 nets. A rerouted
# net whose guides reach more than 50 um further beyond its pins than its
# old guides did is listed. Long nets of the lower band had old guides up to
# 360 um beyond their pins.
set detours {}
foreach name $rerouted {
    set reach     [guide_reach [$block findNet $name]]
    set old_reach [expr {[dict exists $reach_before $name] ? [dict get $reach_before $name] : 0}]
    if {$reach - $old_reach > 50} {
        lappend detours [list $name $reach $old_reach]
    }
}
foreach detour $detours {
    puts [format "WARNING: eco: %s reaches %.1f um beyond its pins, its old guides %.1f um" {*}$detour]
}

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
    -output_drc           $build/reports/${output}_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose              1]
route_block

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Every net that breaks an antenna rule gets diodes, up to three rounds at
# a 10% margin, as in the route stage: the nets that the route stage left,
# and new ones, since the router also reroutes nets beside the changed
# ones. The clock nets lose
# their non-default rule and dont_touch for the repair alone, as in the
# route stage (ODB-0373, GRT-0183).
set kept_rules {}
set kept_untouched {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend kept_rules $net [$net getNonDefaultRule]
    }
    if {[$net isDoNotTouch]} {
        lappend kept_untouched $net
    }
}
set antennas [antenna_nets $build/reports/${output}_antennas.rpt]
set diodes   0
set round    0
while {$round < 3 && [llength $antennas]} {
    set new_antennas [lmap name $antennas {
        if {$name in $antennas_before} continue
        set name
    }]
    incr round
    puts "eco: antenna round $round for [llength $antennas] antenna nets, [llength $new_antennas] of them new"
    remove_fillers
    foreach {net rule} $kept_rules {
        $net setNonDefaultRule NULL
    }
    foreach net $kept_untouched {
        $net setDoNotTouch 0
    }

    # repair_antennas returns the diodes of the whole session.
    set total [repair_antennas ${cell_prefix}__diode_2 -diode_only -iterations 1 -ratio_margin 10]
    foreach {net rule} $kept_rules {
        $net setNonDefaultRule $rule
    }
    foreach net $kept_untouched {
        $net setDoNotTouch 1
    }
    set rerouted [lsort -unique [concat $rerouted [unrouted_nets]]]
    filler_placement $fillers
    global_connect
    if {$total == $diodes} {
        puts "eco: antenna round $round placed no diode"
        break
    }
    set diodes $total
    route_block
    set antennas [antenna_nets $build/reports/${output}_antennas.rpt]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_placement -verbose
check_constraints $output
check_macros
check_supplies
set violations [routing_violations]
set routed     [design_is_routed -verbose]
set cut        [cut_trunks]
save_stage $output

# ----------------------------------------------------------------------------
# After
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so it follows the save.
foreach {corner library rules} $corners {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [format $rc_rules $rules]
    write_spef $build/${output}_$corner.spef
}
foreach {corner library rules} $corners {
    read_spef -corner $corner $build/${output}_$corner.spef
}
set after        [corner_slack]
set misses_after [electrical_misses]
write_slack $output $mode $after
puts "eco: $mode mode after\n[format_slack $after]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Slack in the round's mode follows the rule of flow/eco_slack.tcl. More
# slew or capacitance misses, or a routing or antenna fault that was not
# there before, also make the round worse. The other mode is judged on the
# stage's input and output by flow/eco_check.tcl.
check_slack_rule
set worse [slack_worse $mode $before $after]
if {[llength $misses_after] > [llength $misses_before]} {
    lappend worse "slew and capacitance misses [llength $misses_after], was [llength $misses_before]"
}
if {$violations || !$routed} {
    lappend worse "routing violations $violations, design routed $routed"
}
foreach net $cut {
    lappend worse "trunk net [$net getName] cut by the router"
}
if {[llength $antennas] > [llength $antennas_before]} {
    lappend worse "antenna nets [llength $antennas], was [llength $antennas_before]"
}

set handle [open $build/reports/$output.rpt w]
puts $handle "$mode mode before, extracted from $input\n[format_slack $before]\n"
puts $handle "$mode mode after, extracted from $output\n[format_slack $after]\n"
puts $handle [format "%-36s %8s %8s" "" before after]
puts $handle [format "%-36s %8d %8d" "slew and capacitance misses" [llength $misses_before] [llength $misses_after]]
puts $handle [format "%-36s %8d %8d" "antenna nets" [llength $antennas_before] [llength $antennas]]
puts $handle [format "%-36s %8s %8d" "routing violations" "" $violations]
puts $handle ""
puts $handle [format "%-36s %8d" "clock trim cells" [llength $trims]]
puts $handle [format "%-36s %8d" "macro outputs buffered" $macro_buffers]
puts $handle [format "%-36s %8d" "cells resized or moved" $resized]
puts $handle [format "%-36s %8d" "cells added" $added]
puts $handle [format "%-36s %8d" "cells removed" $removed]
puts $handle [format "%-36s %8d" "nets rerouted" [llength $rerouted]]
puts $handle [format "%-36s %8d" "nets with detours over 50 um" [llength $detours]]
puts $handle [format "%-36s %8d" "trunk nets routed again" [llength $trunks_rerouted]]
puts $handle [format "%-36s %8d" "nets routed again for pin access" [llength $access_rerouted]]
puts $handle [format "%-36s %8d" "antenna rounds" $round]
puts $handle [format "%-36s %8d" "antenna diodes" $diodes]
puts $handle ""
foreach pin $misses_after {
    puts $handle "slew or capacitance miss after: $pin"
}
foreach detour $detours {
    puts $handle [format "detour: %s reaches %.1f um beyond its pins, its old guides %.1f um" {*}$detour]
}
foreach line $worse {
    puts $handle "WORSE: $line"
}
foreach name $trunks_rerouted {
    puts $handle "trunk net routed again: $name"
}
puts $handle "\nrerouted nets\n[join $rerouted \n]"
close $handle
puts "eco: [llength $rerouted] nets rerouted, $violations routing violations, [llength $antennas] antenna nets"

# A worse block is kept aside for inspection, so that no later stage reads it.
if {[llength $worse]} {
    file rename -force $build/$output.odb $build/${output}_rejected.odb
    foreach line $worse {
        puts "ERROR: eco: worse after the round: $line"
    }
    puts "ERROR: eco: the block is kept as ${output}_rejected.odb, see $build/reports/$output.rpt"
    exit 1
}
