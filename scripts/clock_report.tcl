# ============================================================================
# clock_report.tcl
# Clock insertion, skew and region latency at ss
# ============================================================================

source flow/lib.tcl
source flow/trunk_plan.tcl
set_thread_count 3

set failures 0
proc figure {name value relation limit} {
    set ok [switch $relation {
        max     {expr {$value <= $limit}}
        within  {expr {abs($value - [lindex $limit 0]) <= [lindex $limit 1]}}
    }]
    if {!$ok} {
        incr ::failures
    }
    puts [format "FIGURE %-38s %7.3f  %-6s %-10s %s" $name $value $relation [join [lmap x $limit {format %.2f $x}] +-] \
        [expr {$ok ? "pass" : "FAIL"}]]
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/9_cts.odb"}]
if {![file readable $database]} {
    error "no readable database $database"
}

# Slow corner alone, so that every figure is an ss figure
set corners [list slow ss_100C_1v60 max]
set clock_tree_built 1
read_timing_views
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$database holds no block"
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed in $database"
    }
}
read_constraints func
set_corner_rc

set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "[file rootname $database]_slow.spef"}]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[file readable $spef]} {
    read_spef -corner slow $spef
    puts "INFO parasitics from $spef"
} elseif {[info exists ::env(CLOCK_SPEF)]} {
    error "no readable SPEF $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file [format $rc_rules max]
    puts "INFO parasitics extracted from the routed wires with the max rules"
} else {
    estimate_parasitics -placement
    puts "INFO parasitics estimated from placement"
}
puts "INFO database $database at ss_100C_1v60, func mode, propagated clocks"

# ----------------------------------------------------------------------------
# Sinks and latencies
# ----------------------------------------------------------------------------
# A sink's latency is its late rise arrival at a register or macro clock
# pin, with the SDC's derates. It includes the delay of the clkbuf_8 that
# the SDC drives the port with, which is printed beside it. Skew pairs one
# sink's late arrival with another's early arrival and credits the path
# they share (flow/clock_skew.tcl).
source flow/clock_skew.tcl

proc sink_latencies {clock} {
    set result {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match "*__sdlclkp_*" [get_property $cell ref_name]]} {
            continue
        }
        dict set result [sta::sta_to_db_pin $pin] [clock_sink $pin]
    }
    if {[dict size $result] == 0} {
        error "no sinks of $clock"
    }
    return $result
}

# Latest late arrival, skew, mean late arrival, earliest late and earliest
# early arrival
proc spread {sinks} {
    set values [dict values $sinks]
    set lates [lmap value $values {lindex $value 0}]
    set total 0.0
    foreach late $lates {
        set total [expr {$total + $late}]
    }
    lassign [credited_skew $values] skew high early
    return [list $high $skew [expr {$total / [llength $lates]}] [tcl::mathfunc::min {*}$lates] $early]
}

# ----------------------------------------------------------------------------
# clk_core regions
# ----------------------------------------------------------------------------
set gate_region {}
set region_names {}
foreach {region gate tap} $trunk_regions {
    dict set region_names $region 1
    if {$gate eq ""} {
        continue
    }
    set cell [get_cells -quiet $gate]
    if {[llength $cell] != 1} {
        error "no gate $gate of region $region"
    }
    dict set gate_region [sta::sta_to_db_inst $cell] $region
}

# A sink's region is the planned gate behind it, found by following its
# clock net back through buffers and inverters. Any other cell on the way
# stops the script, because its sinks could not be given a region.
set net_region {}
proc net_region {net} {
    if {[dict exists $::net_region $net]} {
        return [dict get $::net_region $net]
    }
    set path {}
    set region ""
    while {$region eq ""} {
        if {$net eq "NULL"} {
            error "a clk_core sink hangs on an undriven net"
        }
        if {[dict exists $::net_region $net]} {
            set region [dict get $::net_region $net]
            break
        }
        lappend path $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] ne "clk_core"} {
                error "clk_core sink reached from port [$bterm getName]"
            }
            set region always_on
        }
        if {$region ne ""} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "no driver on clock net [$net getName]"
        }
        if {[dict exists $::gate_region $driver]} {
            set region [dict get $::gate_region $driver]
            break
        }

        # Clones of a region's gate, and the gates with their enable tied
        # high, are named after their region.
        if {[string match "*__sdlclkp_*" [[$driver getMaster] getName]]} {
            if {![regexp {^([a-z0-9_]+)_clock_gate_[0-9]+$} [$driver getName] -> region] ||
                ![dict exists $::region_names $region]} {
                error "clk_core passes through gate [$driver getName], which belongs to no region of the plan"
            }
            break
        }
        set inputs {}
        set outputs 0
        foreach iterm [$driver getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            } elseif {[$iterm isOutputSignal]} {
                incr outputs
            }
        }
        if {[llength $inputs] != 1 || $outputs != 1} {
            error "clk_core passes through [$driver getName] ([[$driver getMaster] getName]), which is no planned gate or buffer"
        }
        set net [[lindex $inputs 0] getNet]
    }
    foreach visited $path {
        dict set ::net_region $visited $region
    }
    return $region
}

proc port_load_arrival {port} {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [get_nets $port]] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        error "no loads on port $port"
    }
    return [tcl::mathfunc::min {*}$arrivals]
}

set core_latency [sink_latencies clk_core]
set region_latency {}
dict for {iterm latency} $core_latency {
    dict set region_latency [net_region [$iterm getNet]] $iterm $latency
}

# ----------------------------------------------------------------------------
# clk_core figures
# ----------------------------------------------------------------------------
lassign [spread $core_latency] insertion skew mean low early
puts [format "INFO clk_core sinks %d, latency %.3f to %.3f ns (early from %.3f ns), %.3f ns of it to the port's first load" \
    [dict size $core_latency] $low $insertion $early [port_load_arrival clk_core]]
figure clk_core_insertion_ns $insertion max $trunk_insertion
figure clk_core_skew_ns $skew max $trunk_skew

# A sink's arrivals do not depend on which gates are open, so a set of open
# gates only chooses the sinks. Every set holds the always-on sinks, so all
# gates open bounds every set. Each region is also reported open alone, with
# the always-on sinks, and always_on alone stands for every gate closed.
if {![dict exists $region_latency always_on]} {
    error "no always-on clk_core sinks"
}
set always_on [dict get $region_latency always_on]
foreach {region gate tap} $trunk_regions {
    if {![dict exists $region_latency $region]} {
        error "region $region has no sinks"
    }
    set own [dict get $region_latency $region]
    lassign [spread $own] high width mean low early
    puts [format "INFO region %-10s sinks %5d, latency %.3f to %.3f ns (early from %.3f ns), skew %.3f ns" $region \
        [dict size $own] $low $high $early $width]
    figure clk_core_${region}_mean_ns $mean within [list $trunk_latency $trunk_tolerance]

    lassign [spread [dict merge $always_on $own]] insertion skew
    figure clk_core_${region}_alone_insertion_ns $insertion max $trunk_insertion
    figure clk_core_${region}_alone_skew_ns $skew max $trunk_skew
}

# ----------------------------------------------------------------------------
# clk_col
# ----------------------------------------------------------------------------
# Limits of the specification's clock targets; the word and capture gates
# are taken as open.
set column_insertion 3.0
set column_skew      0.6

set column_latency [sink_latencies clk_col]
lassign [spread $column_latency] insertion skew mean low early
puts [format "INFO clk_col sinks %d, latency %.3f to %.3f ns (early from %.3f ns), %.3f ns of it to the port's first load" \
    [dict size $column_latency] $low $insertion $early [port_load_arrival clk_col]]
figure clk_col_insertion_ns $insertion max $column_insertion
figure clk_col_skew_ns $skew max $column_skew

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "RESULT FAIL $failures clock targets missed"
    exit 1
}
puts "RESULT PASS"
