# ============================================================================
# merger_output.tcl
# Merger pair gates beside the engine input register
# ============================================================================

# The merger's select is late and its head words are early, but global
# placement puts each AND-OR gate of a link pair next to that pair's buffers.
# The select then crossed the strip to a far pair and the pair's result
# crossed it back (run r37, -0.910 ns on the global routes). Each pair gate,
# and the OR gates between it and the output register, are moved onto that
# register here, ahead of repair and legalization, so that the early head
# words make the long run instead.
proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    return [lindex $loads 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc move_merger_output {} {
    set block [ord::get_db_block]
    set pair_gates 0
    set or_gates   0
    foreach net [$block getNets] {
        if {![string match "u_merger.g_byte*pair_hit*" [$net getName]]} {
            continue
        }
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }

        # pair gate, OR gates, register
        set path [list $gate]
        set load [single_load $net]
        while {$load ne "" && ![string match "*df*" [[$load getMaster] getName]] && [llength $path] < 4} {
            lappend path $load
            set next [output_net $load]
            set load [expr {$next eq "NULL" ? "" : [single_load $next]}]
        }
        if {$gate eq "" || $load eq "" || ![string match "*df*" [[$load getMaster] getName]]} {
            error "merger output: no register found behind [$net getName]"
        }

        set location [$load getLocation]
        foreach inst $path {
            $inst setLocation {*}$location
        }
        incr pair_gates
        incr or_gates [expr {[llength $path] - 1}]
    }
    puts "merger output: $pair_gates pair gates and $or_gates gates behind them moved onto the output register"
    if {$pair_gates != 256} {
        error "merger output: expected 256 pair gates, found $pair_gates"
    }
}

move_merger_output
