# ============================================================================
# cts_repair.tcl
# Port registers, useful skew and repair after the tree
# ============================================================================

source flow/lib.tcl
source flow/trunk_plan.tcl

# The constraints switch to propagated clocks once the tree is built, so
# they are read again before any timing repair.
set ::clock_tree_built 1
open_stage 9_1_tree

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# Gate enables
# The tree stage puts each region's enable on the gate pins of all its
# clones, up to a few millimetres apart, so those nets are buffered before
# any timing is read.
repair_design -max_wire_length 600
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# The sinks below a net, through clock buffers and inverters. A clock gate
# ends the walk and is returned in the second list.
proc tree_sinks {net} {
    set sinks {}
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "*__clkbuf_*" $master] || [string match "*__clkinv*" $master] ||
                [string match "*__buf_*" $master] || [string match "*__clkdlybuf*" $master] ||
                [string match "*__dlygate*" $master] || [string match "*__inv_*" $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[string match "*__sdlclkp_*" $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend gates $inst
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $gates]
}

proc sta_pin {iterm} {
    return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Mean clock latency (ns) of a list of sinks at the slow corner
proc mean_latency {sinks} {
    if {![llength $sinks]} {
        error "no sinks to measure"
    }
    set total 0.0
    foreach iterm $sinks {
        set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
    }
    return [expr {$total / [llength $sinks]}]
}

# ----------------------------------------------------------------------------
# Delay insertion
# ----------------------------------------------------------------------------
# Delay is added as a chain of clock delay cells ahead of the given loads of
# a net. Each cell's delay is measured after it is placed, and the chain
# stops within a fifth of the tolerance or when the next cell would
# overshoot by more than it saves.
set delay_cells [list \
    ${cell_prefix}__clkdlybuf4s50_2 \
    ${cell_prefix}__clkdlybuf4s25_2 \
    ${cell_prefix}__clkbuf_2]
set delay_estimate [dict create \
    ${cell_prefix}__clkdlybuf4s50_2 0.55 \
    ${cell_prefix}__clkdlybuf4s25_2 0.35 \
    ${cell_prefix}__clkbuf_2        0.20]
set padding 0

proc pin_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    set count [llength $iterms]
    return [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Later clocks for some sinks of a leaf
# ----------------------------------------------------------------------------
# A leaf buffer goes ahead of the given sinks on their leaf, and delay cells
# ahead of that, up to the given delay by the cells' estimated delays, which
# the chain may pass by the given overshoot at most.
# Parasitics are estimated once after all insertions,
# since an estimate after each cell took most of a minute a leaf. The
# planned delay is returned.
set leaf_buffer ${cell_prefix}__clkbuf_8
dict set delay_estimate $leaf_buffer 0.30
set retimed 0

proc delay_sinks {pins delay {overshoot 0.1}} {
    global block leaf_buffer retimed delay_cells delay_estimate
    set net [[lindex $pins 0] getNet]
    set sta_pins {}
    foreach iterm $pins {
        lappend sta_pins [sta_pin $iterm]
    }
    lassign [pin_centre $pins] x y
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $leaf_buffer -net [get_nets [string map {\\ ""} [$net getName]]] \
        -load_pins $sta_pins -location [list $x $y] \
        -buffer_name clock_leaf_$retimed -net_name clock_leaf_net_$retimed
    incr retimed
    set head [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
    set planned [dict get $delay_estimate $leaf_buffer]
    while {$delay - $planned > 0.1} {
        set cell ""
        foreach candidate $delay_cells {
            if {[dict get $delay_estimate $candidate] <= $delay - $planned + $overshoot} {
                set cell $candidate
                break
            }
        }
        if {$cell eq ""} {
            break
        }
        set input [[$head findITerm A] getNet]
        insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ ""} [$input getName]]] \
            -load_pins [list [sta_pin [$head findITerm A]]] -location [list $x $y] \
            -buffer_name clock_leaf_$retimed -net_name clock_leaf_net_$retimed
        set head [[[[$head findITerm A] getNet] getFirstOutput] getInst]
        incr retimed
        set planned [expr {$planned + [dict get $delay_estimate $cell]}]
    }
    $net setDoNotTouch $held
    return $planned
}

# A clock gate has a clock pin too, but delay ahead of it would move every
# register behind it.
proc is_clock_gate {inst} {
    return [string match "*__sdlclkp_*" [[$inst getMaster] getName]]
}

# Sinks grouped by their leaf net: leaf name -> list of clock pins
proc group_by_leaf {pins} {
    set leaves {}
    foreach iterm $pins {
        dict lappend leaves [[$iterm getNet] getName] $iterm
    }
    return $leaves
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
# On run r15 the always-on gates nearest the pin clocked their registers
# from 2.641 ns, 0.31 ns below the trunk plan's band, and those registers
# set the skew of every set of open gates (0.993 ns with every gate open,
# up to 0.855 ns with one region open alone). A clk_core leaf whose earliest
# register lies below the band gets delay toward the plan's mean, by no
# more than keeps its latest register inside the band. Later leaves are
# never padded.
set band_floor   [expr {$trunk_latency - $trunk_tolerance}]
set band_ceiling [expr {$trunk_latency + $trunk_tolerance}]
set early_leaves {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst isBlock] || [is_clock_gate $inst] || [$clock getNet] eq "NULL"} {
        continue
    }
    set clocks [get_property [sta_pin $clock] clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk_core"} {
        continue
    }
    dict lappend early_leaves [[$clock getNet] getName] $clock
}
set trimmed 0
dict for {leaf pins} $early_leaves {
    set first 1e9
    set last  0.0
    foreach iterm $pins {
        set arrival [get_property [sta_pin $iterm] arrival_max_rise]
        set first [expr {min($first, $arrival)}]
        set last  [expr {max($last, $arrival)}]
    }
    if {$first >= $band_floor} {
        continue
    }
    set delay [expr {min($trunk_latency - [mean_latency $pins], $band_ceiling - $last)}]
    if {$delay < [dict get $delay_estimate $leaf_buffer]} {
        puts [format "early leaves: %s from %.3f ns left alone, room %.3f ns" $leaf $first $delay]
        continue
    }
    puts [format "early leaves: %d sinks of %s from %.3f ns delayed by %.3f ns as planned" \
        [llength $pins] $leaf $first [delay_sinks $pins $delay 0.0]]
    incr trimmed
}
estimate_parasitics -placement
puts "early leaves: $trimmed leaves delayed"

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Sign-off holds every register on a port path within 3% of the period or
# 0.5 ns of its clock's mean arrival at them, at every corner. On run r09
# the clk_col capture and stall registers that no gate clocks came up to
# 1.5 ns before the mean of those behind the capture gates. Each register
# more than port_tolerance before its clock's mean gets delay up to the
# mean, leaf by leaf, never taking a register of the leaf past the mean by
# more than port_tolerance. A late register is only reported.
set port_tolerance 0.2
estimate_parasitics -placement
set free_ports {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_col clk_ahb test_mode scan_en} || [string match scan_in* $name]} {
        continue
    }
    lappend free_ports $port
}
set out_ports {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend out_ports $port
    }
}
set port_pins {}
foreach path [find_timing_paths -from $free_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to $out_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [get_property $path startpoint]
}
puts "port registers: [llength $port_pins] pins on port paths"
set port_registers {}
foreach pin $port_pins {
    if {[$pin is_top_level_port]} {
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst isBlock] || [$inst findITerm CLK] eq "NULL" || [is_clock_gate $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set clocks [get_property [sta_pin $clock_pin] clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    dict set port_registers [get_full_name $clocks] [$inst getName] $clock_pin
}
set port_report [open $build/reports/9_cts_ports.rpt w]
puts $port_report [format "%-10s %9s %9s %9s %9s %9s" clock registers mean earliest latest delayed]
dict for {clock registers} $port_registers {
    set pins [dict values $registers]
    set mean [mean_latency $pins]
    set early {}
    set first 1e9
    set last 0.0
    foreach iterm $pins {
        set arrival [get_property [sta_pin $iterm] arrival_max_rise]
        set first [expr {min($first, $arrival)}]
        set last  [expr {max($last, $arrival)}]
        if {$arrival < $mean - $port_tolerance} {
            lappend early $iterm
        }
    }
    set delayed 0
    dict for {leaf sinks} [group_by_leaf $early] {
        set latest 0.0
        foreach iterm $sinks {
            set latest [expr {max($latest, [get_property [sta_pin $iterm] arrival_max_rise])}]
        }
        set delay [expr {min($mean - [mean_latency $sinks], $mean + $port_tolerance - $latest)}]
        if {$delay > $port_tolerance} {
            puts [format "port registers: %d sinks of %s delayed by %.3f ns as planned" [llength $sinks] $leaf \
                [delay_sinks $sinks $delay]]
            incr delayed [llength $sinks]
        }
    }
    estimate_parasitics -placement
    puts $port_report [format "%-10s %9d %9.3f %9.3f %9.3f %9d" $clock [llength $pins] $mean $first $last $delayed]
    set first 1e9
    set last 0.0
    foreach iterm $pins {
        set arrival [get_property [sta_pin $iterm] arrival_max_rise]
        set first [expr {min($first, $arrival)}]
        set last  [expr {max($last, $arrival)}]
    }
    puts $port_report [format "%-10s %9s %9.3f %9.3f %9.3f" after "" [mean_latency $pins] $first $last]
}
close $port_report

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------
# Run r09's detailed route missed setup by up to 0.82 ns on the engine's hit
# input register: the merger's buffer heads that launch those paths sit on
# engine leaves 0.9 ns later than the register's, while the paths that the
# register itself launches had 6 ns or more to spare. A register that misses
# setup here gets its clock later, leaf by leaf. The delay is the worst miss
# of the registers on that leaf plus a margin, but no more than the slack of
# the paths that they launch, less a reserve, allows, and never past the
# latest register of the same clock, so the insertion delay does not grow,
# nor past the trunk plan's mean and tolerance, so the skew stays in reach.
set skew_margin  0.3
set skew_reserve 1.0
set skew_least   0.2
set skew_ceiling [expr {$trunk_latency + $trunk_tolerance}]
estimate_parasitics -placement
set skew_before [worst_slack -max]
# The paths are read out first: a timing query between reads of the path
# list frees it.
set missing {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max -0.05] {
    set end_pin   [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    if {[$end_pin is_top_level_port] || [$start_pin is_top_level_port]} {
        continue
    }
    lappend missing [list [sta::sta_to_db_inst [$end_pin instance]] [sta::sta_to_db_inst [$start_pin instance]] \
        [get_property $path slack]]
}
set latest_sink {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst isBlock] || [is_clock_gate $inst] || [$clock getNet] eq "NULL"} {
        continue
    }
    set clocks [get_property [sta_pin $clock] clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set name [get_full_name $clocks]
    set arrival [get_property [sta_pin $clock] arrival_max_rise]
    if {![dict exists $latest_sink $name] || [dict get $latest_sink $name] < $arrival} {
        dict set latest_sink $name $arrival
    }
}
set skew_registers {}
foreach miss $missing {
    lassign $miss capture start slack
    if {[$capture isBlock] || [$capture findITerm CLK] eq "NULL" || [$start findITerm CLK] eq "NULL" ||
        [is_clock_gate $capture]} {
        continue
    }
    set clocks [get_property [sta_pin [$capture findITerm CLK]] clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set launch [dict get $latest_sink [get_full_name $clocks]]
    set name [$capture getName]
    set need [expr {-$slack + $skew_margin}]
    if {[dict exists $skew_registers $name]} {
        lassign [dict get $skew_registers $name] old_need old_launch
        set need   [expr {max($need, $old_need)}]
        set launch [expr {min($launch, $old_launch)}]
    }
    dict set skew_registers $name [list $need $launch]
}
set skew_leaves {}
dict for {name values} $skew_registers {
    lassign $values need launch
    set inst  [$block findInst $name]
    set clock [$inst findITerm CLK]
    set own   [get_property [sta_pin $clock] arrival_max_rise]
    set paths [find_timing_paths -from [sta_pin $clock] -path_delay max -group_path_count 1]
    # The query returns one path for each path group that the register
    # launches into; the room is the least slack among them.
    set room  1e9
    foreach path $paths {
        set room [expr {min($room, [get_property $path slack] - $skew_reserve)}]
    }
    set room [expr {min($room, $launch - $own, $skew_ceiling - $own)}]
    set leaf [[$clock getNet] getName]
    if {[dict exists $skew_leaves $leaf]} {
        lassign [dict get $skew_leaves $leaf] old_need old_room pins
        set need [expr {max($need, $old_need)}]
        set room [expr {min($room, $old_room)}]
    } else {
        set pins {}
    }
    lappend pins $clock
    dict set skew_leaves $leaf [list $need $room $pins]
}
set skew_report [open $build/reports/9_cts_skew.rpt w]
puts $skew_report [format "setup wns before useful skew %.3f ns" $skew_before]
puts $skew_report [format "%-60s %6s %8s %8s %8s" leaf sinks need room added]
# The room is a bound, not an aim. On run r15 every leaf got at least the
# leaf buffer's 0.30 ns, though some had 0.2 ns of room, and the latest
# clk_core sinks came to 3.634 ns against the ceiling of 3.45 ns. A leaf
# whose room is less than the leaf buffer's delay is left alone, and the
# chain never passes the room.
set skew_count 0
dict for {leaf values} $skew_leaves {
    lassign $values need room pins
    set delay [expr {min($need, $room)}]
    if {$delay < $skew_least || $room < [dict get $delay_estimate $leaf_buffer]} {
        puts $skew_report [format "%-60s %6d %8.3f %8.3f %8s" $leaf [llength $pins] $need $room skipped]
        continue
    }
    set added [delay_sinks $pins $delay 0.0]
    puts [format "useful skew: %d sinks of %s delayed by %.3f ns" [llength $pins] $leaf $added]
    incr skew_count
    puts $skew_report [format "%-60s %6d %8.3f %8.3f %8.3f" $leaf [llength $pins] $need $room $added]
}
estimate_parasitics -placement
puts $skew_report [format "setup wns after useful skew %.3f ns, %d leaves" [worst_slack -max] $skew_count]

# Measured arrivals against the ceiling
dict for {leaf values} $skew_leaves {
    lassign $values need room pins
    foreach iterm $pins {
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set arrival [get_property [sta_pin $iterm] arrival_max_rise]
        if {$arrival > $skew_ceiling} {
            puts $skew_report [format "over ceiling %.3f ns: %s at %.3f ns" $skew_ceiling \
                [[$iterm getInst] getName] $arrival]
        }
    }
}
close $skew_report

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 0
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

set_placement_padding -masters ${cell_prefix}__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

check_constraints 9_2_repair
check_macros
check_supplies
save_stage 9_2_repair
report_stage 9_2_repair
