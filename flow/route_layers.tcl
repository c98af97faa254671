# ============================================================================
# route_layers.tcl
# Routing layers, global route shares and hold margin
# ============================================================================

# Share of each layer that global routing holds back for pin access and
# vias. With 0.2 on every layer, met1 took 41% of run r12's detailed wire
# (3.0 of 7.3 m) and iteration 0 of its detailed route left 57,000 met1
# shorts of 105,000 markers, most of the route stage's 2 h 48 min. These
# shares took met1's global demand down by a quarter on run r15's clock
# tree database, with no overflow and 6% more wire (run r17). Shares of
# 0.6, 0.45, 0.2 and 0.15 still overflowed after 20 rounds there. They are
# set only for routing, because the placer would read them too and spread
# the cells.
set route_adjustment {
    met1          0.45
    met2          0.35
    met3          0.10
    met4          0.10
}

# Clock nets keep to met3 and met4. Given met1 to met4, the router put the
# trunk's long horizontal runs on met1, whose resistance made the branches to
# the bank channels up to 1 ns slower than the engine's, and hold repair
# found 2,470 endpoints (run r14).
proc route_layers {} {
    set_routing_layers -signal $::min_layer-$::max_layer -clock met3-$::max_layer
    foreach {layer share} $::route_adjustment {
        set_global_routing_layer_adjustment $layer $share
    }
}

# Hold margin of the repair sessions on the global routes. Run r10's detailed
# route lost up to 0.12 ns of hold against the global routes' estimate, with
# the trunk on met1 and met2, so the sessions used 0.15 ns. On run r15, with
# the trunk on met3 and met4, 1,071 endpoints lay within 0.15 ns and the
# repair spent 50 minutes on one core. The margin is now 0.10 ns. Hold that
# the detailed routes lose beyond it is repaired by the ECO stage, in the
# functional and the shift mode.
set route_hold_margin 0.10
