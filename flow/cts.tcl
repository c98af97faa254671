# ============================================================================
# cts.tcl
# Equal-path clock trunks, gate clones and leaves
# ============================================================================

source flow/lib.tcl
source flow/trunk_plan.tcl
open_stage 8_legal_repair

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc um {dbu} {
    return [expr {double($dbu) / $::dbu}]
}

proc dbu {um} {
    return [expr {round($um * $::dbu)}]
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc new_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Loads {x y ...} are halved across the longer side of their box until each
# part has at most count loads and spans at most span in x plus y.
proc bisect {loads count span} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= 1 || ([llength $loads] <= $count && $width + $height <= $span)} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                   [bisect [lrange $sorted $half end] $count $span]]
}

# Halving leaves small remainders, whose light loads run early. A group of
# fewer than low loads joins the nearest group that stays within high loads
# and span.
proc span_of {loads} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc merge_small {groups low high span} {
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            set group [lindex $groups $i]
            if {[llength $group] >= $low} {
                continue
            }
            lassign [centre $group] x y
            set best -1
            set best_distance 1e18
            for {set j 0} {$j < [llength $groups]} {incr j} {
                set other [lindex $groups $j]
                if {$j == $i || [llength $group] + [llength $other] > $high ||
                    [span_of [concat $group $other]] > $span} {
                    continue
                }
                lassign [centre $other] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$distance < $best_distance} {
                    set best $j
                    set best_distance $distance
                }
            }
            if {$best >= 0} {
                lset groups $best [concat [lindex $groups $best] $group]
                set groups [lreplace $groups $i $i]
                set changed 1
                break
            }
        }
    }
    return $groups
}

# The load of a group nearest its centre, which keeps a new cell out of the
# macros that a group straddles
proc nearest_point {group} {
    lassign [centre $group] x y
    set best {}
    foreach load $group {
        set distance [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $load 0] [lindex $load 1]]
        }
    }
    return [lrange $best 1 2]
}

# ----------------------------------------------------------------------------
# Leaves and gate clones
# ----------------------------------------------------------------------------
# Every register or macro clock pin sits one clkbuf_8 below a clock gate.
# A leaf holds up to 20 sinks within 150 um, and an SRAM clock pin has a
# leaf of its own. A gate drives up to 4 leaves within 200 um, so a region
# with more leaves gets clones of its gate, each with the gate's own enable
# and test enable. Sinks that no gate clocks get gates with the enable tied
# high, so that every sink sees the same gate delay at ss and at ff.
set leaf_master  ${cell_prefix}__clkbuf_8
set gate_master  ${cell_prefix}__sdlclkp_4
set leaf_sinks   20
set leaf_span    [dbu 150.0]
set gate_leaves  4
set gate_span    [dbu 200.0]

proc build_leaves {sinks prefix} {
    set loads {}
    set macro_loads {}
    foreach iterm $sinks {
        lassign [pin_location $iterm] x y
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_loads [list [list $x $y $iterm]]
        } else {
            lappend loads [list $x $y $iterm]
        }
    }
    set groups $macro_loads
    if {[llength $loads]} {
        set groups [concat $groups [merge_small [bisect $loads $::leaf_sinks $::leaf_span] 8 24 [dbu 200.0]]]
    }
    set leaves {}
    set count 0
    foreach group $groups {
        lassign [nearest_point $group] x y
        set leaf [new_cell ${prefix}_leaf_$count $::leaf_master $x $y]
        set net [new_net ${prefix}_leaf_${count}_net]
        [$leaf findITerm X] connect $net
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend leaves [list $x $y [$leaf findITerm A]]
        incr count
    }
    return $leaves
}

# A gate and its clones over the leaves: returns a list of {x y clock_pin}
proc build_gates {gate leaves prefix} {
    set groups [merge_small [bisect $leaves $::gate_leaves $::gate_span] 2 4 [dbu 250.0]]
    set enable [[$gate findITerm GATE] getNet]
    set test   [[$gate findITerm SCE] getNet]
    set result {}
    set count 0
    foreach group $groups {
        lassign [nearest_point $group] x y
        if {$count == 0} {
            set cell $gate
            set old [[$gate findITerm GCLK] getNet]
            [$gate findITerm GCLK] disconnect
            if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        } else {
            set cell [new_cell ${prefix}_gate_$count $::gate_master $x $y]
            [$cell findITerm GATE] connect $enable
            [$cell findITerm SCE] connect $test
        }
        set net [new_net ${prefix}_gate_${count}_net]
        [$cell findITerm GCLK] connect $net
        foreach leaf $group {
            [lindex $leaf 2] connect $net
        }
        lappend result [list $x $y [$cell findITerm CLK]]
        incr count
    }
    return $result
}

# Gates with the enable tied high for the sinks that no gate clocks. Each
# gets a tie cell of its own beside it.
proc build_open_gates {leaves prefix} {
    set groups [merge_small [bisect $leaves $::gate_leaves $::gate_span] 2 4 [dbu 250.0]]
    set result {}
    set count 0
    foreach group $groups {
        lassign [nearest_point $group] x y
        set cell [new_cell ${prefix}_gate_$count $::gate_master $x $y]
        set tie  [new_cell ${prefix}_tie_$count $::tie_cell $x $y]
        set high [odb::dbNet_create [ord::get_db_block] ${prefix}_high_$count]
        [$tie findITerm HI] connect $high
        [$cell findITerm GATE] connect $high
        [$cell findITerm SCE] connect $high
        set net [new_net ${prefix}_gate_${count}_net]
        [$cell findITerm GCLK] connect $net
        foreach leaf $group {
            [lindex $leaf 2] connect $net
        }
        lappend result [list $x $y [$cell findITerm CLK]]
        incr count
    }
    return $result
}

# The sinks of a clock port, split into gates and ungated sinks. Every sink
# is taken off the port's net.
proc port_sinks {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set gates {}
    set direct {}
    foreach iterm [$net getITerms] {
        if {[string match "*__sdlclkp_*" [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        } else {
            lappend direct $iterm
        }
        $iterm disconnect
    }
    return [list $gates $direct]
}

proc gated_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# ----------------------------------------------------------------------------
# Trunk builder
# ----------------------------------------------------------------------------
# A trunk node is {name x y children}, in um. Each node is one inverter at
# its point, driving the wire to its children. A node without children is a
# tap, which drives the gates assigned to it. The master is chosen from the
# load: the children's inputs and the wire to them.
set trunk_nets {}
set trunk_cells {}
proc inverter_for {load} {
    if {$load < 0.060} {
        return ${::cell_prefix}__clkinv_4
    } elseif {$load < 0.160} {
        return ${::cell_prefix}__clkinv_8
    }
    return ${::cell_prefix}__clkinv_16
}
set input_cap [dict create \
    ${cell_prefix}__clkinv_4  0.0085 \
    ${cell_prefix}__clkinv_8  0.0204 \
    ${cell_prefix}__clkinv_16 0.0383 \
    ${cell_prefix}__sdlclkp_4 0.0040]
set wire_cap 0.17e-3

# Returns the input pin of the node's inverter
proc build_node {node taps} {
    lassign $node name x y children
    set loads {}
    set load 0.0
    set wire 0.0
    if {[llength $children]} {
        foreach child $children {
            lappend loads [build_node $child $taps]
            set wire [expr {$wire + abs([lindex $child 1] - $x) + abs([lindex $child 2] - $y)}]
        }
    } else {
        foreach gate [dict get $taps $name] {
            lappend loads [lindex $gate 2]
            set wire [expr {$wire + abs([um [lindex $gate 0]] - $x) + abs([um [lindex $gate 1]] - $y)}]
        }
    }
    foreach pin $loads {
        set master [[[$pin getInst] getMaster] getName]
        set load [expr {$load + [dict get $::input_cap $master]}]
    }
    set load [expr {$load + $wire * $::wire_cap}]
    set master [inverter_for $load]
    set cell [new_cell $name $master [dbu $x] [dbu $y]]
    set net [new_net ${name}_net]
    [$cell findITerm Y] connect $net
    foreach pin $loads {
        $pin connect $net
    }
    lappend ::trunk_nets $net
    lappend ::trunk_cells $cell
    puts [format "trunk: %-28s %-26s %8.1f %7.1f  load %6.1f fF  wire %6.0f um  %d loads" \
        $name $master $x $y [expr {$load * 1e3}] $wire [llength $loads]]
    return [$cell findITerm A]
}

# Tap drivers: the gates at a tap point are split into groups of up to four
# within 400 um, and each group gets an inverter beside its gates.
proc tap_drivers {name x y gates} {
    set nodes {}
    set drivers {}
    set count 0
    foreach group [bisect $gates 4 [dbu 400.0]] {
        lassign [nearest_point $group] gate_x gate_y
        set node ${name}_$count
        lappend nodes [list $node [um $gate_x] [um $gate_y] {}]
        dict set drivers $node $group
        incr count
    }
    return [list $nodes $drivers]
}

# Nearest tap to a gate, by distance in um: taps is a list of {name x y}
proc nearest_tap {gate taps} {
    set best ""
    set best_distance 1e18
    foreach tap $taps {
        lassign $tap name x y
        set distance [expr {abs([um [lindex $gate 0]] - $x) + abs([um [lindex $gate 1]] - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Floorplan points
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {^g_link\[([0-9]+)\]\.u_bank\.} $name -> k] && [[$inst getMaster] isBlock]} {
        dict set banks $k [$inst getBBox]
    }
}
set core_x0     [um [$core xMin]]
set core_width  [expr {[um [$core xMax]] - $core_x0}]
set core_y0     [um [$core yMin]]
set core_y1     [um [$core yMax]]
set bank_bottom [um [[dict get $banks 0] yMin]]
set bank_top    [um [[dict get $banks 0] yMax]]
set bank_middle [expr {($bank_bottom + $bank_top) / 2.0}]

proc strip_x {fraction} {
    return [expr {$::core_x0 + $fraction * $::core_width}]
}

proc bank_x {k} {
    set box [dict get $::banks $k]
    return [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
}

# Trunk heights: the upper row runs just above the banks and their halo,
# the lower row just below them, where the channels open into the lower
# band.
set upper_y [expr {$bank_top + 24.0}]
set lower_y [expr {$bank_bottom - 24.0}]
set split_y [expr {$bank_bottom - 150.0}]

# ----------------------------------------------------------------------------
# clk_core sinks
# ----------------------------------------------------------------------------
# Each region's gate is known from the trunk plan. The gate of a link
# region clocks its pipe above the bank, its bank and the registers below
# it, so it is cloned on both sides.
set region_of {}
foreach {region gate tap} $trunk_regions {
    if {$gate ne ""} {
        dict set region_of [string map {\\ ""} $gate] $region
    }
}
lassign [port_sinks clk_core] core_gates core_direct
set core_clones {}
foreach gate $core_gates {
    set name [plain_name $gate]
    if {![dict exists $region_of $name]} {
        error "clock gate $name on clk_core is not in the trunk plan"
    }
    set region [dict get $region_of $name]
    set leaves [build_leaves [gated_sinks $gate] ${region}_clock]
    foreach clone [build_gates $gate $leaves ${region}_clock] {
        lappend core_clones [list {*}$clone $region]
    }
}
foreach clone [build_open_gates [build_leaves $core_direct always_on_clock] always_on_clock] {
    lappend core_clones [list {*}$clone always_on]
}
puts "clk_core: [llength $core_clones] gates over [llength $core_gates] planned gates and the ungated sinks"

# ----------------------------------------------------------------------------
# clk_core taps
# ----------------------------------------------------------------------------
# Gates above the bank row go to the pipe tap over their bank, gates just
# below it to the row tap under their bank, the engine macros' gates to
# their own taps, and the rest of the lower band to the engine taps if they
# lie within 800 um of the engine's middle along x, else to the nearest row
# tap, so that the engine branch stays compact.
set pipe_taps {}
set row_taps {}
dict for {k box} $banks {
    lappend pipe_taps [list core_pipe_$k [bank_x $k] $upper_y]
    lappend row_taps  [list core_row_$k [bank_x $k] $lower_y]
}
set assigned {}
set engine_gates {}
set member_gates {}
set walk_gates {}
set low_x {}
foreach clone $core_clones {
    if {[um [lindex $clone 1]] <= $split_y} {
        lappend low_x [lindex $clone 0]
    }
}
set engine_x [lindex [lsort -integer $low_x] [expr {[llength $low_x] / 2}]]
foreach clone $core_clones {
    lassign $clone x y pin region
    if {$region eq "member"} {
        lappend member_gates $clone
    } elseif {$region eq "walk"} {
        lappend walk_gates $clone
    } elseif {[um $y] > $bank_middle} {
        dict lappend assigned [nearest_tap $clone $pipe_taps] $clone
    } elseif {[um $y] > $split_y || abs([um $x] - [um $engine_x]) > 800.0} {
        dict lappend assigned [nearest_tap $clone $row_taps] $clone
    } else {
        lappend engine_gates $clone
    }
}

# Engine taps: the engine's gates are split into four runs along x, each
# run into runs of up to 16 gates, and each of those into the groups of its
# tap drivers. The branch's inverters stand at the centres of their gates,
# so that it has as many stages as the long branches and no stage drives
# more than about five loads.
proc engine_branch {name gates} {
    lassign [centre $gates] x y
    set quarters {}
    set quarter_count 0
    foreach quarter [runs $gates [expr {([llength $gates] + 3) / 4}]] {
        lassign [centre $quarter] quarter_x quarter_y
        set quarter_name ${name}_$quarter_count
        set run_nodes {}
        set run_count 0
        foreach part [runs $quarter 16] {
            lassign [centre $part] part_x part_y
            lassign [tap_drivers ${quarter_name}_$run_count [um $part_x] [um $part_y] $part] nodes drivers
            dict for {node list} $drivers {
                dict set ::assigned $node $list
            }
            lappend run_nodes [list ${quarter_name}_$run_count [um $part_x] [um $part_y] $nodes]
            incr run_count
        }
        lappend quarters [list $quarter_name [um $quarter_x] [um $quarter_y] $run_nodes]
        incr quarter_count
    }
    return [list $name [um $x] [um $y] $quarters]
}

# Tap points hold tap drivers for the gates assigned to them.
proc tap_point {name x y} {
    if {![dict exists $::assigned $name]} {
        return {}
    }
    lassign [tap_drivers $name $x $y [dict get $::assigned $name]] nodes drivers
    dict for {node list} $drivers {
        dict set ::assigned $node $list
    }
    return $nodes
}

# Gates in runs of at most size along x
proc runs {gates size} {
    set gates [lsort -integer -index 0 $gates]
    set count [expr {([llength $gates] + $size - 1) / $size}]
    set length [expr {([llength $gates] + $count - 1) / $count}]
    set result {}
    for {set i 0} {$i < [llength $gates]} {incr i $length} {
        lappend result [lrange $gates $i [expr {$i + $length - 1}]]
    }
    return $result
}

# A tap is fed by one inverter for each run of up to 12 of its gates, which
# stands at the centre of its run.
proc split_tap {name tap y} {
    if {![dict exists $::assigned $tap]} {
        return {}
    }
    set nodes {}
    set count 0
    foreach part [runs [dict get $::assigned $tap] 12] {
        lassign [centre $part] x
        dict set ::assigned ${tap}_$count $part
        lappend nodes [list ${name}_$count [um $x] $y [tap_point ${tap}_$count [um $x] $y]]
        incr count
    }
    return $nodes
}

proc macro_tap {name gates} {
    lassign [centre $gates] x y
    dict set ::assigned $name $gates
    return [list $name [um $x] [um $y] [tap_point $name [um $x] [um $y]]]
}

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------
# Stages from the pin: the root, the first level to W/4 and 3W/4, the
# second level to the four odd bank channels, then up each channel and
# along the upper row to the pipes of its two banks, or along the lower row
# to the row taps under them, and the tap drivers. The engine branch and
# the engine macros' branches have the same number of stages.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x   [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y   [expr {$core_y0 + 2.0}]

proc channel_branch {clock c} {
    set x [strip_x [expr {$c / 8.0}]]
    set left  [expr {$c - 1}]
    set right $c
    set up [list ${clock}_up_$c $x $::lower_y [list \
        [list ${clock}_upper_$left  $x $::upper_y [tap_point core_pipe_$left  [bank_x $left]  $::upper_y]] \
        [list ${clock}_upper_$right $x $::upper_y [tap_point core_pipe_$right [bank_x $right] $::upper_y]]]]
    set children [list $up]
    foreach k [list $left $right] {
        lappend children [list ${clock}_lower_$k $x $::lower_y [split_tap ${clock}_row_$k core_row_$k $::lower_y]]
    }
    return $children
}

set first_left  [strip_x 0.25]
set first_right [strip_x 0.75]
# The first level runs along the lower edge and the second rises to the
# channel mouths, which shares the wire between the two long stages.
set first_y [expr {$pin_y + 8.0}]
set left_children [list \
    [list core_second_1 $first_left $first_y [channel_branch core 1]] \
    [list core_second_3 $first_left $first_y [channel_branch core 3]]]
set right_children [list \
    [list core_second_5 $first_right $first_y [channel_branch core 5]] \
    [list core_second_7 $first_right $first_y [channel_branch core 7]]]

# The engine macros hang on the outer channels' branch points.
set member_node [list core_member [strip_x 0.125] $lower_y [list [macro_tap core_member_tap $member_gates]]]
set walk_node   [list core_walk   [strip_x 0.875] $lower_y [list [macro_tap core_walk_tap $walk_gates]]]
lset left_children 0 3 [concat [lindex $left_children 0 3] [list $member_node]]
lset right_children 1 3 [concat [lindex $right_children 1 3] [list $walk_node]]

set engine_node [list core_engine $pin_x $pin_y [list [engine_branch core_engine_tap $engine_gates]]]
set root [list core_root $pin_x $pin_y [list \
    [list core_first_left  $pin_x $pin_y $left_children] \
    [list core_first_right $pin_x $pin_y $right_children] \
    $engine_node]]
[build_node $root $assigned] connect [[$block findBTerm clk_core] getNet]

# ----------------------------------------------------------------------------
# clk_col
# ----------------------------------------------------------------------------
# The FIFO word gates and the capture gate of each link keep their own
# enables. The trunk runs along the upper band from the pin in the middle
# of the upper edge, with the same levels as clk_core's to the odd
# channels, and then to the two links on either side.
lassign [port_sinks clk_col] column_gates column_direct
set column_clones {}
set count 0
foreach gate $column_gates {
    set leaves [build_leaves [gated_sinks $gate] column_$count]
    lappend column_clones {*}[build_gates $gate $leaves column_$count]
    incr count
}
lappend column_clones {*}[build_open_gates [build_leaves $column_direct column_open] column_open]
puts "clk_col: [llength $column_clones] gates over [llength $column_gates] word and capture gates and the ungated sinks"

set column_y [expr {$core_y1 - 40.0}]
set column_taps {}
dict for {k box} $banks {
    lappend column_taps [list column_link_$k [bank_x $k] $column_y]
}
foreach clone $column_clones {
    dict lappend assigned [nearest_tap $clone $column_taps] $clone
}

# clk_col has two stages fewer than clk_core, to meet its lower insertion
# limit: no root inverter at the pin, and the link's last inverters drive
# its gates themselves, up to twelve each, in runs along x.
proc column_halves {name tap} {
    set nodes {}
    set count 0
    foreach part [runs [dict get $::assigned $tap] 12] {
        lassign [centre $part] x
        dict set ::assigned ${name}_$count $part
        lappend nodes [list ${name}_$count [um $x] $::column_y {}]
        incr count
    }
    return $nodes
}

proc column_branch {c} {
    set x [strip_x [expr {$c / 8.0}]]
    set children {}
    foreach k [list [expr {$c - 1}] $c] {
        lappend children [list column_third_$k $x $::column_y [column_halves column_tap_$k column_link_$k]]
    }
    return $children
}

set pin_box [[lindex [[$block findBTerm clk_col] getBPins] 0] getBBox]
set pin_x   [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y   [expr {$core_y1 - 4.0}]
set column_net [[$block findBTerm clk_col] getNet]
[build_node [list column_first_left $pin_x $pin_y [list \
    [list column_second_1 $first_left $column_y [column_branch 1]] \
    [list column_second_3 $first_left $column_y [column_branch 3]]]] $assigned] connect $column_net
[build_node [list column_first_right $pin_x $pin_y [list \
    [list column_second_5 $first_right $column_y [column_branch 5]] \
    [list column_second_7 $first_right $column_y [column_branch 7]]]] $assigned] connect $column_net

# ----------------------------------------------------------------------------
# clk_ahb
# ----------------------------------------------------------------------------
# The AHB slave's 110 registers sit beside their pins, so their clock gets
# a small tree of leaves under one branch level. Its leaves are clkbuf_16:
# with clkbuf_8 leaves, run r23's final database had 20 register clock pins
# at up to 153.4 ps at tt_025C_1v80 against 150 ps, the worst of them on a
# clk_ahb leaf of 20 sinks (request_wdata[20]). The stronger leaf keeps the
# single branch level, and with it the latency that the AHB port budgets
# were closed with.
set ahb_net [[$block findBTerm clk_ahb] getNet]
$ahb_net setSigType CLOCK
puts "clk_ahb: [build_fanout_tree $ahb_net 20 ${cell_prefix}__clkbuf_16 6 ${cell_prefix}__clkbuf_16] buffers"

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------
# Trunk wires keep the default width on double spacing: their delay is set
# by the driver charging the wire, and width would add capacitance.
set trunk_ndr trunk_rule
create_ndr -name $trunk_ndr -spacing {*2}
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_ndr -net [$net getName]
    $net setDoNotTouch 1
}
puts "trunk: [llength $trunk_cells] inverters, [llength $trunk_nets] nets"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
set_placement_padding -masters ${cell_prefix}__conb_1 -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# Balance by sizing
# ----------------------------------------------------------------------------
# Loads differ from tap to tap and from leaf to leaf, and the engine's branch
# is shorter than the branches to the bank channels. The trunk is sized from
# the pin down, one level at a time, and then the leaves: each cell takes
# the size that brings the mean arrival below it nearest the median of its
# clock's cells at that level, among the sizes whose output edge stays
# within 0.30 ns. Nothing is added: a cell only changes its drive. Every
# size of a level is tried on all its cells at once, with parasitics
# estimated again after each change, since a resized cell's nets lose
# their estimate.
proc arrival {iterm} {
    set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc output_slew {inst} {
    foreach output {Y X GCLK} {
        if {[$inst findITerm $output] ne "NULL"} {
            break
        }
    }
    set pin [get_pins [string map {\\ ""} [$inst getName]]/$output]
    return [get_property $pin slew_max_rise]
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc clock_of {inst} {
    if {[$inst findITerm CLK] ne "NULL"} {
        return [clock_port $inst]
    }
    return [expr {[string match "column_*" [$inst getName]] ? "clk_col" : "clk_core"}]
}

# The input pin of a clock cell
proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "no clock input on [$inst getName]"
}

# cells: dict of cell -> pins whose mean arrival judges it. A cell's own
# delay to those pins is measured at each size with every cell of the level
# at that size, and added to its input's arrival with the level as it was,
# because cells that share a driver load it alike in each trial. A cell in
# the list economical takes the smallest size whose arrival lies within
# tolerance (ns) of the best size's, rather than the best size itself.
proc size_level {name cells sizes {slew_limit 0.30} {economical {}} {tolerance 0.0}} {
    set measured {}
    set original {}
    dict for {cell pins} $cells {
        dict set original $cell [$cell getMaster]
    }
    foreach size $sizes {
        set master [[ord::get_db] findMaster $size]
        dict for {cell pins} $cells {
            $cell swapMaster $master
        }
        estimate_parasitics -placement
        dict for {cell pins} $cells {
            set own [expr {[mean_arrival $pins] - [arrival [clock_input $cell]]}]
            dict set measured $cell $size [list $own [output_slew $cell]]
        }
    }
    dict for {cell master} $original {
        $cell swapMaster $master
    }
    estimate_parasitics -placement
    set base {}
    dict for {cell pins} $cells {
        dict set base $cell [arrival [clock_input $cell]]
    }
    foreach clock {clk_core clk_col} {
        set values {}
        dict for {cell pins} $cells {
            if {[clock_of $cell] eq $clock && ![string match "core_engine*" [$cell getName]]} {
                set fastest [lindex $sizes end]
                lappend values [expr {[dict get $base $cell] + [lindex [dict get $measured $cell $fastest] 0]}]
            }
        }
        if {[llength $values]} {
            set target($clock) [median $values]
        }
    }
    set counts {}
    set economical_moves 0
    dict for {cell pins} $cells {
        set clock [clock_of $cell]
        set best [lindex $sizes end]
        set best_error 1e9
        foreach size $sizes {
            lassign [dict get $measured $cell $size] own slew
            set error [expr {abs([dict get $base $cell] + $own - $target($clock))}]
            if {$slew <= $slew_limit && $error < $best_error} {
                set best $size
                set best_error $error
            }
        }
        if {$cell in $economical} {
            foreach size $sizes {
                lassign [dict get $measured $cell $size] own slew
                set error [expr {abs([dict get $base $cell] + $own - $target($clock))}]
                if {$slew <= $slew_limit && $error <= $best_error + $tolerance} {
                    if {$size ne $best} {
                        incr economical_moves
                    }
                    set best $size
                    break
                }
            }
        }
        $cell swapMaster [[ord::get_db] findMaster $best]
        dict incr counts [string map [list ${::cell_prefix}__ ""] $best]
    }
    estimate_parasitics -placement
    set summary [join [lmap clock [array names target] {format "%s %.3f ns" $clock $target($clock)}] ", "]
    puts "balance: $name, median $summary, sizes $counts"
    if {[llength $economical]} {
        puts [format "balance: %s, %d of %d cells within %.3f ns of their best size took a smaller one" \
            $name $economical_moves [llength $economical] $tolerance]
    }
}

# An engine cell of the upper levels against the median of the other cells
# of its level, each size tried in place, with an edge of up to 0.60 ns
proc size_engine {name cells reference sizes} {
    set values {}
    dict for {cell pins} $reference {
        if {![string match "core_engine*" [$cell getName]] && [clock_of $cell] eq "clk_core"} {
            lappend values [mean_arrival $pins]
        }
    }
    set target [median $values]
    dict for {cell pins} $cells {
        set best [[$cell getMaster] getName]
        set best_error 1e9
        foreach size $sizes {
            $cell swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set error [expr {abs([mean_arrival $pins] - $target)}]
            if {[output_slew $cell] <= 0.60 && $error < $best_error} {
                set best $size
                set best_error $error
            }
        }
        $cell swapMaster [[ord::get_db] findMaster $best]
        estimate_parasitics -placement
        puts [format "balance: %s, %s %s, median %.3f ns, engine %.3f ns" $name [$cell getName] \
            [string map [list ${::cell_prefix}__ ""] $best] $target [mean_arrival $pins]]
    }
}

set leaf_cells {}
foreach inst [$block getInsts] {
    if {[string match "*_leaf_*" [$inst getName]] && [string match "*__clkbuf_*" [[$inst getMaster] getName]]} {
        lappend leaf_cells $inst
    }
}

# The leaf inputs below every trunk cell, by walking down to the gates
proc leaf_inputs {cell} {
    set result {}
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match "*__sdlclkp_*" [[$load getMaster] getName]]} {
            foreach input [[[$load findITerm GCLK] getNet] getITerms] {
                if {[$input isInputSignal]} {
                    lappend result $input
                }
            }
        } else {
            lappend result {*}[leaf_inputs $load]
        }
    }
    return $result
}

# Trunk levels counted up from the gates: tap drivers are level 1
proc trunk_level {cell} {
    set level 1
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match "*__sdlclkp_*" [[[$iterm getInst] getMaster] getName]]} {
            set level [expr {max($level, [trunk_level [$iterm getInst]] + 1)}]
        }
    }
    return $level
}

set levels {}
foreach cell $trunk_cells {
    dict set levels [trunk_level $cell] $cell [leaf_inputs $cell]
}

# The engine branch's two upper cells drive one load each over short
# wires, so they may take a clkinv_2 with a slow edge, which the strong
# inverter after each of them restores.
set_propagated_clock [all_clocks]
set inverters [lmap size {4 8 16} {format %s__clkinv_%s $cell_prefix $size}]
foreach level [lsort -integer -decreasing [dict keys $levels]] {
    if {$level > 5} {
        continue
    }
    set cells {}
    set upper_engine {}
    dict for {cell pins} [dict get $levels $level] {
        if {$level >= 4 && [string match "core_engine*" [$cell getName]]} {
            dict set upper_engine $cell $pins
        } else {
            dict set cells $cell $pins
        }
    }
    size_level "trunk level $level" $cells $inverters
    if {[dict size $upper_engine]} {
        set reference [dict merge $cells $upper_engine]
        size_engine "engine level $level" $upper_engine $reference \
            [lmap size {2 4 8 16} {format %s__clkinv_%s $cell_prefix $size}]
    }
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match "*__sdlclkp_*" [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        set inputs {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        dict set gates $inst $inputs
    }
}
size_level gates $gates [lmap size {2 4} {format %s__sdlclkp_%s $cell_prefix $size}] 0.25

set leaves {}
foreach leaf $leaf_cells {
    set sinks {}
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    dict set leaves $leaf $sinks
}
# The leaves below the gates with tied enables clock in every cycle, the
# idle ones too, and a clkbuf_16 takes about twice the internal energy of a
# clkbuf_8 for each edge at these loads. On run r28's clock tree they were
# all clkbuf_16 and drew 2.19 mW of the idle window. Each of them takes the
# smallest size that balances within 0.10 ns of its best size.
set always_on_leaves [lmap leaf $leaf_cells {
    if {![string match "always_on_clock_leaf_*" [$leaf getName]] &&
        ![string match "column_open_leaf_*" [$leaf getName]]} continue
    set leaf
}]
size_level leaves $leaves [lmap size {1 2 4 8 16} {format %s__clkbuf_%s $cell_prefix $size}] 0.18 \
    $always_on_leaves 0.10

detailed_placement
foreach cell $trunk_cells {
    $cell setPlacementStatus FIRM
}
check_placement -verbose
global_connect
check_supplies
save_stage 9_1_tree
