# ============================================================================
# clock_skew.tcl
# Clock sink arrivals and skew with the common path credited
# ============================================================================

# Tree pins above a clock net, from the top of the tree down to the net's
# driver, as {pin credit} pairs. A pin's credit is its late minus its early
# arrival for the edge that reaches the sinks as a rise, which the sinks
# below it share. The port has no arrival of its own and is given no credit.
proc clock_tree_path {net {transition rise}} {
    global clock_tree_paths
    set walked {}
    set path {}
    while {1} {
        set key "[get_full_name $net] $transition"
        if {[info exists clock_tree_paths($key)]} {
            set path $clock_tree_paths($key)
            break
        }
        set driver {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            }
        }
        if {$driver eq {}} {
            set path [list [list port:[get_full_name $net] 0.0]]
            set clock_tree_paths($key) $path
            break
        }
        lassign [clock_pin_arrivals $driver $transition] late early
        lappend walked [list $key [list [get_full_name $driver] [expr {$late - $early}]]]

        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match "*__sdlclkp_*" $master]} {
            set input CLK
        } elseif {[regexp {__(clk)?(inv|buf|dlybuf)} $master]} {
            set input A
        } else {
            error "clock net [get_full_name $net] is driven by [get_full_name $cell] ($master), which is no clock cell"
        }
        if {[regexp {__(clk)?inv} $master]} {
            set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
        }
        set next {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq $input} {
                set next [get_nets -quiet -of_objects $pin]
            }
        }
        if {$next eq {}} {
            error "no clock net on [get_full_name $cell]/$input"
        }
        set net $next
    }

    # Nets walked are filled in from the top down
    foreach step [lreverse $walked] {
        lassign $step key node
        lappend path $node
        set clock_tree_paths($key) $path
    }
    return $path
}

# With several corners loaded, the early arrival property is that of the
# fastest corner. The early arrival of the slowest is then taken from its
# late one by the constraints' 5% derates, which every clock cell and wire
# carries, since one corner's early and late slews are the same.
set clock_early_ratio [expr {0.95 / 1.05}]

proc clock_pin_arrivals {pin {transition rise}} {
    set late [get_property $pin arrival_max_$transition]
    if {[llength [get_scenes *]] == 1} {
        set early [get_property $pin arrival_min_$transition]
    } else {
        set early [expr {$late * $::clock_early_ratio}]
    }
    foreach value [list $late $early] {
        if {![string is double -strict $value] || abs($value) > 1e3} {
            error "no clock arrival at [get_full_name $pin]"
        }
    }
    return [list $late $early]
}

# Late and early arrival of a sink clock pin, with its tree path
proc clock_sink {pin} {
    return [list {*}[clock_pin_arrivals $pin] [clock_tree_path [get_nets -of_objects $pin]]]
}

# Skew over a set of sinks (a list of {late early path} values): the largest
# late arrival of one sink minus the early arrival of another, less the
# credit of the last tree pin that the two share, as a setup skew report
# counts a pair. Each tree pin pairs the latest late arrival below one of
# its branches with the earliest early arrival below another. Returns the
# skew, the latest late and the earliest early arrival.
proc credited_skew {sinks} {
    set below  [dict create]
    set credit [dict create]
    set parent [dict create]
    set depth  [dict create]
    set index 0
    foreach sink $sinks {
        lassign $sink late early path
        set child "sink $index"
        incr index
        for {set level [expr {[llength $path] - 1}]} {$level >= 0} {incr level -1} {
            lassign [lindex $path $level] node node_credit
            dict set credit $node $node_credit
            dict set depth $node $level
            if {$level > 0} {
                dict set parent $node [lindex $path $level-1 0]
            }
            if {[dict exists $below $node $child]} {
                lassign [dict get $below $node $child] child_late child_early
                set late  [expr {max($late, $child_late)}]
                set early [expr {min($early, $child_early)}]
            }
            dict set below $node $child [list $late $early]
            set child $node
        }
    }
    if {$index == 0} {
        error "no sinks to take the skew of"
    }

    set skew 0.0
    dict for {node children} $below {
        if {[dict size $children] < 2} {
            continue
        }
        set first  {1e9 {}}
        set second {1e9 {}}
        dict for {child values} $children {
            lassign $values late early
            if {$early < [lindex $first 0]} {
                set second $first
                set first [list $early $child]
            } elseif {$early < [lindex $second 0]} {
                set second [list $early $child]
            }
        }
        dict for {child values} $children {
            set other [expr {$child eq [lindex $first 1] ? [lindex $second 0] : [lindex $first 0]}]
            set skew [expr {max($skew, [lindex $values 0] - $other - [dict get $credit $node])}]
        }
    }
    set top [lindex [lindex $sinks 0 2] 0 0]
    set latest   -1e9
    set earliest 1e9
    dict for {child values} [dict get $below $top] {
        set latest   [expr {max($latest, [lindex $values 0])}]
        set earliest [expr {min($earliest, [lindex $values 1])}]
    }
    return [list $skew $latest $earliest]
}
