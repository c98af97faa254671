# ============================================================================
# cts.tcl
# Clock trunks, local trees, latency balance and repair
# ============================================================================

source flow/lib.tcl
source flow/trunk_plan.tcl
open_stage 8_legal_repair

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# A clock buffer at a point, snapped to the site grid of the nearest row.
# The legalizer moves it by a few sites at most.
proc place_clock_buffer {name master x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master]
    set inst   [odb::dbInst_create $block $master $name]
    set row    [lindex [$block getRows] 0]
    set site   [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set core   [$block getCoreArea]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $height) * $height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Nets take a suffix, because Verilog gives a buffer and a net one namespace.
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc buffer_input {inst} {
    return [$inst findITerm A]
}

proc buffer_output {inst} {
    return [$inst findITerm X]
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set geometry [$iterm getBBox]
        return [list [expr {([$geometry xMin] + [$geometry xMax]) / 2}] [expr {([$geometry yMin] + [$geometry yMax]) / 2}]]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Trunk builder
# ----------------------------------------------------------------------------
# A trunk runs at height y from the clock pin in both directions. Each side
# starts with a buffer at the pin and has a repeater every trunk spacing.
# At the slow corner a buffer costs about 0.35 ns before any load, so the
# trunk buffers stand only at repeater points, and each tap hangs on the
# trunk wire with a buffer of its own that drives the riser to its far end.
# There the riser feeds the region's gate and one buffer for the always-on
# sinks. Taps within 60 um of the pin hang on the pin's net.
#
# taps: list of {name x y}, in um
# owners: dict of sink instance (plain name) to tap name
proc build_trunk {port y taps owners} {
    global trunk_buffer trunk_spacing trunk_ndr
    set block    [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set sinks    [$port_net getITerms]
    set pin_box  [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x    [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    foreach iterm $sinks {
        $iterm disconnect
    }
    set trunk_nets {}

    # trunk: one chain of repeaters a side, each driving the wire up to the
    # next repeater; a tap is served by the segment that covers its x
    set tap_driver {}
    foreach side {left right} {
        set sign [expr {$side eq "left" ? -1 : 1}]
        set reach 0.0
        set points($side) {}
        foreach tap $taps {
            lassign $tap name x
            set distance [expr {$sign * ($x - $pin_x)}]
            if {abs($x - $pin_x) < 60.0} {
                dict set tap_driver $name $port_net
            } elseif {$distance > 0} {
                set reach [expr {max($reach, $distance)}]
                lappend points($side) [list $distance $name]
            }
        }
        set driver_net $port_net
        for {set count 0} {$count * $trunk_spacing < $reach} {incr count} {
            set start [expr {$count * $trunk_spacing}]
            set repeater [place_clock_buffer ${port}_trunk_${side}_$count $trunk_buffer \
                [expr {$pin_x + $sign * $start}] $y]
            [buffer_input $repeater] connect $driver_net
            set driver_net [clock_net ${port}_trunk_${side}_$count]
            [buffer_output $repeater] connect $driver_net
            lappend trunk_nets $driver_net
            foreach point $points($side) {
                lassign $point distance name
                if {$distance >= $start && $distance < $start + $trunk_spacing} {
                    dict set tap_driver $name $driver_net
                }
            }
        }
    }

    # taps: a buffer on the trunk driving the riser, and at the far end the
    # region's gate and a buffer for the always-on sinks
    set tap_nets {}
    set always_nets {}
    set tap_points {}
    foreach tap $taps {
        lassign $tap name x tap_y
        set riser_buffer [place_clock_buffer ${port}_tap_${name}_0 $trunk_buffer $x [expr {$y + 5.0}]]
        [buffer_input $riser_buffer] connect [dict get $tap_driver $name]
        set tap_net [clock_net ${port}_tap_$name]
        [buffer_output $riser_buffer] connect $tap_net
        lappend trunk_nets $tap_net
        set always [place_clock_buffer ${port}_tap_${name}_1 $trunk_buffer $x $tap_y]
        [buffer_input $always] connect $tap_net
        set always_net [clock_net ${port}_tap_${name}_always]
        [buffer_output $always] connect $always_net
        dict set tap_nets $name $tap_net
        dict set always_nets $name $always_net
        lappend tap_points [list $name [ord::microns_to_dbu $x] [ord::microns_to_dbu $tap_y]]
    }

    # sinks: gates of the plan on their tap net, the rest on the nearest
    # tap's always-on net
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set name [plain_name $inst]
        if {[dict exists $owners $name]} {
            set owner [dict get $owners $name]
            $iterm connect [dict get $tap_nets $owner]
            set point [lsearch -inline -index 0 $tap_points $owner]
            $inst setLocation [lindex $point 1] [lindex $point 2]
            continue
        }
        lassign [pin_location $iterm] sx sy
        set owner ""
        set best 0
        foreach point $tap_points {
            lassign $point tap tx ty
            set distance [expr {abs($sx - $tx) + abs($sy - $ty)}]
            if {$owner eq "" || $distance < $best} {
                set owner $tap
                set best $distance
            }
        }
        $iterm connect [dict get $always_nets $owner]
    }

    # a tap with no always-on sinks keeps only its gate
    dict for {name net} $always_nets {
        if {[llength [$net getITerms]] == 1} {
            set buffer [[$net getFirstOutput] getInst]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            dict unset always_nets $name
        }
    }

    foreach net $trunk_nets {
        if {$port eq "clk_core"} {
            assign_ndr -ndr $trunk_ndr -net [$net getName]
        }
        $net setDoNotTouch 1
    }
    return [dict values $always_nets]
}

# ----------------------------------------------------------------------------
# Floorplan points
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {^g_link\[([0-9]+)\]\.u_bank\.} $name -> k]} {
        dict set banks $k [$inst getBBox]
    } elseif {[string match "u_engine.u_members.*" $name] && [[$inst getMaster] isBlock]} {
        set member_box [$inst getBBox]
    } elseif {[string match "u_engine.u_curve.*" $name] && [[$inst getMaster] isBlock]} {
        set curve_box [$inst getBBox]
    }
}
set bank_top  [um [[dict get $banks 0] yMax]]
set core_x0   [um [$core xMin]]
set core_x1   [um [$core xMax]]
set core_y0   [um [$core yMin]]
set core_y1   [um [$core yMax]]
set pin_box   [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x     [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# Link k rises through the channel beside its bank on the side of the pin,
# in the half of the channel next to its bank, so links 3 and 4 share the
# middle channel. Its gate stands halfway up the bank, between the pipe
# above and the transport registers below.
proc channel_x {banks k pin_x} {
    set box [dict get $banks $k]
    if {[um [$box xMax]] < $pin_x} {
        set next [dict get $banks [expr {$k + 1}]]
        return [expr {([um [$box xMax]] + [um [$next xMin]]) / 2.0 - 25.0}]
    }
    set previous [dict get $banks [expr {$k - 1}]]
    return [expr {([um [$previous xMax]] + [um [$box xMin]]) / 2.0 + 25.0}]
}

# ----------------------------------------------------------------------------
# Non-default rule
# ----------------------------------------------------------------------------
set trunk_ndr trunk_rule
create_ndr -name $trunk_ndr -width $trunk_width -spacing $trunk_gap

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------
set trunk_y  [expr {$core_y0 + $trunk_height}]
set tap_y    [expr {([um [[dict get $banks 0] yMin]] + $bank_top) / 2.0}]
set taps     {}
set owners   {}
foreach {region gate tap} $trunk_regions {
    switch -glob $tap {
        bank* {
            set k [string range $tap 4 end]
            lappend taps [list $region [channel_x $banks $k $pin_x] $tap_y]
        }
        root {
            lappend taps [list $region $pin_x [expr {$trunk_y + 40.0}]]
        }
        left_end {
            lappend taps [list $region [expr {[um [$member_box xMax]] + 20.0}] [expr {[um [$member_box yMax]] - 20.0}]]
        }
        right_end {
            lappend taps [list $region [expr {[um [$curve_box xMin]] - 20.0}] [expr {[um [$curve_box yMax]] - 20.0}]]
        }
        default {
            continue
        }
    }
    dict set owners $gate $region
}
set core_taps [build_trunk clk_core $trunk_y $taps $owners]

# ----------------------------------------------------------------------------
# clk_col trunk
# ----------------------------------------------------------------------------
# One tap over the middle of each link's bank, with the trunk in the upper
# band. Every clk_col sink goes to the nearest tap. The trunk keeps default
# wires, because the router gave up the wider rule there in the crowded
# upper band in any case.
set column_y [expr {$core_y1 - $trunk_height - 6.0}]
set taps {}
dict for {k box} $banks {
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    lappend taps [list link$k $x [expr {$column_y - 20.0}]]
}
set column_taps [build_trunk clk_col $column_y $taps {}]

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------
# Every buffer level costs 0.3 ns or more at the slow corner, so the local
# trees are built here with as few levels as the loads allow: leaves of
# clkbuf_8 with up to 20 sinks each, and above them clkbuf_16 with up to 6
# loads. A tree's sinks are grouped in a snake through 40 um columns. Each
# regional gate first gets one buffer beside it to root its tree, so the
# gate itself sees no long wire.
set leaf_buffer   ${cell_prefix}__clkbuf_8
set branch_buffer ${cell_prefix}__clkbuf_16
set roots {}
foreach {region gate tap} $trunk_regions {
    if {$gate eq ""} {
        continue
    }
    set inst  [$block findInst [string map {[ \\[ ] \\]} $gate]]
    set gated [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] x y
    set root  [place_clock_buffer ${region}_clock_root $branch_buffer [um $x] [um [expr {$y + 2720}]]]
    set local [clock_net ${region}_clock_root]
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $local
        }
    }
    [buffer_input $root] connect $gated
    [buffer_output $root] connect $local
    lappend roots $local
}
foreach net [concat $core_taps $column_taps] {
    lappend roots $net
}
foreach inst [$block getInsts] {
    if {[string match "*__sdlclkp_*" [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {[lsearch -exact $roots $gated] < 0 && [$gated getName] ni [lmap net $roots {$net getName}]} {
            lappend roots $gated
        }
    }
}
lappend roots [[$block findBTerm clk_ahb] getNet]

set buffers 0
foreach net $roots {
    if {[llength [$net getITerms]] > 2} {
        incr buffers [build_fanout_tree $net 20 $leaf_buffer 6 $branch_buffer]
    }
    $net setSigType CLOCK
}
puts "local trees: $buffers buffers on [llength $roots] roots"

# Long leaves
# A leaf whose sinks spread over more than a leaf's span of wire gives them
# slow edges. Its sinks are split across the longer side of their box into
# compact groups, and each group gets a copy of the leaf buffer beside it on
# the same branch, which keeps the number of levels. Sinks count where their
# pins are, so that an SRAM's two clock pins count at their own edges of the
# macro and not both at its origin.
proc split_loads {loads span} {
    if {[llength $loads] <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [split_loads [lrange $sorted $half end] $span]]
}

# The load nearest the middle of a group: {distance x y}
proc nearest_load {group} {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    return [lindex [lsort -integer -index 0 [lmap load $group {
        list [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}] [lindex $load 0] [lindex $load 1]
    }]] 0]
}

set leaf_span [ord::microns_to_dbu 150.0]
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set copies 0
foreach net [$block getNets] {
    if {![string match "*_tree_net_0_*" [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $leaf_buffer} {
        continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_location $iterm] x y
            lappend loads [list $x $y $iterm]
        }
    }
    set groups [split_loads $loads $leaf_span]
    if {[llength $groups] < 2} {
        continue
    }
    # The leaf buffer keeps the first group and moves beside it: left at
    # the middle of the whole leaf, it stood up to 600 um from its sinks on
    # run r09's final database, whose worst clock slews it gave.
    set nearest [nearest_load [lindex $groups 0]]
    [$driver getInst] setLocation [lindex $nearest 1] [lindex $nearest 2]
    foreach group [lrange $groups 1 end] {
        set nearest [nearest_load $group]
        set name "[$net getName]_copy_$copies"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $branch
        foreach load $group {
            [lindex $load 2] disconnect
            [lindex $load 2] connect $branch
        }
        incr copies
    }
}
puts "long leaves: $copies buffer copies"

set_placement_padding -masters ${cell_prefix}__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[string match "clk_co*_t*_\[0-9\]" [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
check_placement -verbose
global_connect
check_supplies
save_stage 9_1_tree
