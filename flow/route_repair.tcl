# ============================================================================
# route_repair.tcl
# Slack summary and electrical repair, shared by the global route sessions
# ============================================================================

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

# Repair passes over nets that case analysis holds constant, so the trees of
# test_mode and scan_en, stretched when the clock gates went to their taps,
# kept slews of up to 8.6 ns and their limits went unchecked. The two ports
# are set free while repair mends slew, capacitance and fanout, and held
# again for timing repair.
#
# Repair keeps a fifth of each limit in hand, since run r09's detailed
# routes ended with 347 slew and 67 capacitance misses at sign-off.
proc repair_electrical {} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}
