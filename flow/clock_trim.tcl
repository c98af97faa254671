# ============================================================================
# clock_trim.tcl
# clk_core trims on the routed block, judged on extracted parasitics
# ============================================================================
# The clock tree stage balances the trunk on wire parasitics estimated from
# placement, and the routed trunk departs from that estimate by branch: on
# run r24's final database the gates' clock arrivals spread over 0.940 ns
# against 0.661 ns on the estimate, and the per-gate difference between the
# two had a spread of 0.55 ns that neither pricing the trunk wires at their
# double spacing (0.580 ns of spread on the estimate, difference unchanged)
# nor the global routes' estimate (0.860 ns) took out. The gates' own sinks
# lie within 0.106 ns of each other. So each gate is trimmed where the wires
# are known: a clock delay cell goes in front of the gate's clock pin, chosen
# on the extracted parasitics of the routed block, so that
#   - every region's mean comes up to the plan's band with some margin,
#   - every sink's late arrival comes within the window below the latest
#     sink's,
#   - no gate's latest sink passes the latest sink of the block.
# A gate is only ever delayed, never sped up, and the latest sink stays
# where it was, so the trims move regions toward the plan's latency and pad
# nothing to the latest region. Each trim cell sits beside its gate and
# drives only the gate's clock pin; the tap net that fed the gate feeds the
# trim cell instead and is routed again with the ECO's changed nets.
#
# Parasitics must be the extracted ones of the routed block, read into every
# corner before clock_trim runs.

source flow/clock_skew.tcl

# Clock delay cells, tried from the shortest delay up
set trim_cells {clkbuf_1 clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s15_1 clkdlybuf4s18_2 clkdlybuf4s18_1
    clkdlybuf4s25_2 clkdlybuf4s25_1 clkdlybuf4s50_2 clkdlybuf4s50_1}

# Margins (ns): the window of late arrivals that every sink must reach below
# the latest one, and how far above the band's lower edge each region's mean
# is aimed. The window holds the structural part of the skew limit, and the
# 5% derates take the rest, because skew pairs a late arrival with an early
# one. The shortest trim adds about 0.18 ns at ss_100C_1v60, so a gate is
# lifted toward its region's aim only when it wants 0.09 ns or more.
set trim_window      0.40
set trim_mean_margin 0.10

proc trim_pin_name {iterm} {
    return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# The clk_core gates with their region and the sink clock pins below them
proc trim_gates {} {
    set sinks {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {![string match "*__sdlclkp_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set sinks [get_full_name $pin] 1
        }
    }
    set planned {}
    foreach {region gate tap} $::trunk_regions {
        if {$gate ne ""} {
            dict set planned [string map {\\ ""} $gate] $region
        }
    }
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "*__sdlclkp_*" [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        set below {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set leaf [$iterm getInst]
            if {[string match "*__clkbuf_*" [[$leaf getMaster] getName]]} {
                foreach sink [[[$leaf findITerm X] getNet] getITerms] {
                    if {[$sink isInputSignal] && [dict exists $sinks [trim_pin_name $sink]]} {
                        lappend below [get_pins [trim_pin_name $sink]]
                    }
                }
            } elseif {[dict exists $sinks [trim_pin_name $iterm]]} {
                lappend below [get_pins [trim_pin_name $iterm]]
            }
        }
        if {![llength $below]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        if {[dict exists $planned $name]} {
            set region [dict get $planned $name]
        } elseif {![regexp {^([a-z0-9_]+)_clock_gate_[0-9]+$} $name -> region]} {
            error "clock gate $name belongs to no region of the plan"
        }
        dict set gates $inst [list $region $below]
    }
    if {![dict size $gates]} {
        error "no clk_core gates with sinks"
    }
    return $gates
}

# Late arrival, which places a sink in the window
proc trim_latency {pin} {
    return [lindex [clock_pin_arrivals $pin] 0]
}

# Late arrival range and region means of the gates' sinks, with their skew
# by the early and late arrivals: {min max {region mean ...}}
proc trim_figures {gates label} {
    array unset ::clock_tree_paths
    set all {}
    set sinks {}
    set latencies {}
    dict for {inst info} $gates {
        lassign $info region pins
        foreach pin $pins {
            set sink [clock_sink $pin]
            set latency [lindex $sink 0]
            lappend sinks $sink
            lappend all $latency
            dict lappend latencies $region $latency
        }
    }
    set low  [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    lassign [credited_skew $sinks] skew latest early
    puts [format "trim: %s, %d sinks, latency %.3f to %.3f ns (early from %.3f ns), skew %.3f ns" $label \
        [llength $all] $low $high $early $skew]
    set means {}
    foreach region [lsort [dict keys $latencies]] {
        set values [dict get $latencies $region]
        set total 0.0
        foreach value $values {
            set total [expr {$total + $value}]
        }
        set mean [expr {$total / [llength $values]}]
        dict set means $region $mean
        puts [format "trim: %s, region %-10s %5d sinks, mean %.3f ns, %.3f to %.3f ns" $label $region \
            [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return [list $low $high $means]
}

# Inserts the trims and returns the trim cells
proc clock_trim {} {
    set gates [trim_gates]
    lassign [trim_figures $gates before] low high means
    set top   [expr {min($high, $::trunk_insertion - 0.10)}]
    set floor [expr {$top - $::trim_window}]
    set aim   [expr {$::trunk_latency - $::trunk_tolerance + $::trim_mean_margin}]
    puts [format "trim: latest sink %.3f ns, window from %.3f ns, region means aimed at %.3f ns or more" $top $floor $aim]

    set cells [lmap cell $::trim_cells {format %s__%s $::cell_prefix $cell}]
    set trims {}
    set index 0
    dict for {inst info} $gates {
        lassign $info region pins
        set latencies [lmap pin $pins {trim_latency $pin}]
        set early [tcl::mathfunc::min {*}$latencies]
        set late  [tcl::mathfunc::max {*}$latencies]
        set want  [expr {max($aim - [dict get $means $region], $floor - $early)}]
        set room  [expr {$top - $late}]
        if {$want <= 0 || $room <= 0} {
            continue
        }
        set name  [string map {\\ ""} [$inst getName]]
        set clock [get_pins $name/CLK]
        set net   [[$inst findITerm CLK] getNet]
        set untouched [$net isDoNotTouch]
        $net setDoNotTouch 0
        lassign [$inst getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set start [trim_latency $clock]

        # Each cell is tried in place, from the shortest delay up, until one
        # passes the room or adds more than is wanted. A gate with a sink
        # below the window takes, of the cells that lift that sink into it,
        # the one nearest the wanted delay, or failing any, the longest
        # that the room allows. A gate that is only lifted toward its
        # region's aim takes the cell nearest the wanted delay, if it comes
        # nearer than no cell at all.
        set lift [expr {$floor - $early}]
        set tried_cells {}
        foreach cell $cells {
            set buffer [insert_buffer -buffer_cell $cell -load_pins $clock -location $location \
                -buffer_name clock_trim_try -net_name clock_trim_try_net]
            set added [expr {[trim_latency $clock] - $start}]
            set tried [get_full_name $buffer]
            # remove_buffers with an empty or unmatched name strips every
            # buffer, so the name is checked first.
            if {![string match clock_trim_try* $tried]} {
                error "trim cell named '$tried', not clock_trim_try*"
            }
            remove_buffers $tried
            if {$added > $room} {
                break
            }
            lappend tried_cells [list $cell $added]
            if {$added > $want} {
                break
            }
        }
        set best {}
        if {$lift > 0} {
            set best_error 1e9
            foreach pair $tried_cells {
                lassign $pair cell added
                if {$added >= $lift && abs($added - $want) < $best_error} {
                    set best $pair
                    set best_error [expr {abs($added - $want)}]
                }
            }
            if {$best eq {} && [llength $tried_cells]} {
                set best [lindex $tried_cells end]
            }
        } else {
            set best_error $want
            foreach pair $tried_cells {
                lassign $pair cell added
                if {abs($added - $want) < $best_error} {
                    set best $pair
                    set best_error [expr {abs($added - $want)}]
                }
            }
        }
        if {$best ne {}} {
            incr index
            set buffer [insert_buffer -buffer_cell [lindex $best 0] -load_pins $clock -location $location \
                -buffer_name clock_trim_$index -net_name clock_trim_net_$index]
            # The trim cells stay free of dont_touch, which would keep
            # global_connect from joining their supply pins (588 pins on
            # run r24's trial). Repair leaves clock nets alone.
            lappend trims [sta::sta_to_db_inst $buffer]
            puts [format "trim: %-40s %-10s wanted %.3f ns, room %.3f ns, %s adds %.3f ns" $name $region $want $room \
                [string map [list $::cell_prefix\__ ""] [lindex $best 0]] [expr {[trim_latency $clock] - $start}]]
        }
        $net setDoNotTouch $untouched
    }
    puts "trim: [llength $trims] trim cells"
    trim_figures $gates after
    return $trims
}
